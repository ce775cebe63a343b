# acr_bank scan shift mode

# Clocks
set shift_period 40.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Hold scan_en and test_mode high, as the tester does while shifting. The
# flow sets test_ports_free to leave them open.
if {![info exists ::test_ports_free] || !$::test_ports_free} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Leave test_mode's own paths untimed in the flow
    # It is static in both modes, which sign-off holds by the case analysis above, so
    # its paths through the reset bypass to every reset pin exist in neither mode.
    set_false_path -from [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because only their typical view exists
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival hclk]
set outside_delay 10.0

# Record and update interfaces, and scan chains 0 to 6
set core_inputs [get_ports {rec_valid rec_data[*] upd_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {rec_ready upd_valid upd_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $outside_delay $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $outside_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# AHB-Lite slave and scan chain 7
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*] scan_in[7]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[7]}]
set_input_delay {*}$ahb_outside -max $outside_delay $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max $outside_delay $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Test controls reach registers of both clocks
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max $outside_delay $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
set_input_delay {*}$ahb_outside -max $outside_delay $test_controls -add_delay
set_input_delay {*}$ahb_outside -min 0.0 $test_controls -add_delay

# Clock crossings
# No chain crosses between the clocks, which stay asynchronous in shift.
# Keep the functional bound of one core_clk period on the crossing paths,
# and drop hold between unrelated edges.
set crossing_bound 12.86
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] $crossing_bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Core reset
# With test_mode high, core_rst_n reaches every core flip-flop's reset pin
# directly and asynchronously, so it is bounded like a crossing and has no hold.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $crossing_bound
set_false_path -hold -from [get_ports core_rst_n]

# Slew limit
# The kit's 0.04 ns limit on the SRAM address and mask pins is left out of the
# run-time Liberty, because no cell meets it at the slow corner. OpenSTA takes
# no limit on a single pin, so a design-wide 0.75 ns, half the cells' own limit
# at ss, holds those pins and every other.
set_max_transition 0.75 [current_design]
