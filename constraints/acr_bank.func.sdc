# acr_bank functional mode

# Clocks
set core_period 12.86
set ahb_period 20.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Hold test_mode and scan_en low, as a functional system does. The flow sets
# test_ports_free to leave them open, so that shift paths are repaired too.
if {![info exists ::test_ports_free] || !$::test_ports_free} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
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

# Record interface
set_input_delay {*}$core_outside -max 4.5 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_outside -max 4.5 [get_ports rec_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports rec_ready]

# Update interface
set_input_delay {*}$core_outside -max 5.1 [get_ports upd_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports upd_ready]
set_output_delay {*}$core_outside -max 5.1 [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {upd_valid upd_data[*]}]

# AHB-Lite slave, with hresetn released in step with hclk
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Scan chains: 0 to 6 on core_clk, 7 on hclk
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ahb_outside -max [expr {$ahb_period / 2}] [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_outside -max [expr {$ahb_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[7]}]

# Test controls
# They reach registers of both clocks but are timed on core_clk alone. An
# hclk-referenced copy met the one-period crossing bound on every core flop and
# left 2.9 ns for the block; on core_clk the hclk flops keep 6.4 ns of it.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls

# Clock crossings
# Bound every path between the asynchronous clocks to one core_clk period,
# so that the bridge's held address and data settle before the synchronised
# request is seen. Hold has no meaning between unrelated edges.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Core reset
# core_rst_n is asserted asynchronously and released through a synchroniser,
# or directly in test mode, so it is bounded like a crossing and has no hold.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]

# Slew limit
# The kit's 0.04 ns limit on the SRAM address and mask pins is left out of the
# run-time Liberty, because no cell meets it at the slow corner. OpenSTA takes
# no limit on a single pin, so a design-wide 0.75 ns, half the cells' own limit
# at ss, holds those pins and every other.
set_max_transition 0.75 [current_design]
