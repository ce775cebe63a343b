# acr_bank clock tree stage

# Build the tree on the scan-stitched placement
set ::clock_stage final
source flow/acr_bank/clock.tcl
source scripts/endpoint_slacks.tcl

# Read the functional constraints again with the tree built, so that the port budgets follow it
set ::clock_tree_built 1
read_sdc $::func_sdc
estimate_parasitics -placement

# Repair slew and capacitance, above all on the enables of the new gate copies
repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin

# Repair setup with the stage margin
set start [clock seconds]
# Buffer removal is left out, so that the SRAM input buffers stay beside their pins
repair_timing -setup -setup_margin $::stage_margin(cts) -skip_buffer_removal
puts [format "cts: setup repair took %d s" [expr {[clock seconds] - $start}]]

# Repair hold at both corners with delay gates and buffers only
set start [clock seconds]
repair_hold $::hold_margin
puts [format "cts: hold repair took %d s" [expr {[clock seconds] - $start}]]

# Legalize the repairs
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::conb_padding -right $::conb_padding
detailed_placement
optimize_mirroring
check_placement
global_connect
write_db $::block_dir/4_cts.odb

# Keep the endpoint slacks for the margin check
estimate_parasitics -placement
write_endpoint_slacks $::block_dir/cts.endpoints.tsv

# Report setup at the slow corner and hold at both corners
report_design_area
foreach clock {core_clk hclk} {
  set worst 1e9
  set total 0.0
  foreach pin [sta::endpoints] {
    set slack [sta::endpoint_slack $pin $clock max]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts [format "cts: %s setup WNS %.3f ns, TNS %.3f ns, WNS after the %.2f ns margin %.3f ns" \
    $clock $worst $total $::stage_margin(cts) [expr {$worst - $::stage_margin(cts)}]]
}
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
foreach scene {slow fast} {
  set path [lindex [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "cts: no hold path at the $scene corner"
  }
  puts [format "cts: hold WNS at the %s corner %.3f ns" $scene [get_property $path slack]]
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
