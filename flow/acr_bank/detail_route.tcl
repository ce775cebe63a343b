# acr_bank detailed route

source flow/acr_bank/setup.tcl
if {[info exists ::env(BLOCK_DIR)]} {
  set ::block_dir $::env(BLOCK_DIR)
}
read_kit
read_db $::block_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::func_sdc
apply_kit
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
  -clock [lindex $::clock_layers 0]-[lindex $::clock_layers end]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::conb_padding -right $::conb_padding

# Report setup at the slow corner and hold over both corners
proc report_stage {stage} {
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
    puts [format "route: %-10s %-8s setup WNS %.3f ns, TNS %.3f ns" $stage $clock $worst $total]
  }
  puts [format "route: %-10s hold WNS %.3f ns" $stage [sta::worst_slack -min]]
  report_tns -max
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}

# Route in detail
# The router stops after a fixed number of iterations, so that a route that does not
# converge still reaches the GDS and sign-off, whose routing and drc checks then report
# every marker left. On this design the last markers took 10 to 13 minutes an iteration
# (run runA). A marker report is written after every iteration.
set route_end_iteration 12
set_thread_count 8
set start [clock seconds]
detailed_route -output_drc $::block_dir/5_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_end_iteration -save_guide_updates -verbose 1
set violations [drt::detailed_route_num_drvs]
puts [format "route: detailed route took %d s, %d violations" [expr {[clock seconds] - $start}] $violations]

# Antennas left on the detailed routes are reported, not repaired here
# A repair round after the detailed route reruns the router from its first iteration: on
# F4 the first route took 45 minutes to no marker, and after repair_antennas (5,950 diodes
# with a 30% ratio margin) the router began again with 78,980 markers and still held
# 12,940 after its sixth iteration, 70 minutes later. The diode rounds of the global-route
# stage do the repair; what they leave stands in the sign-off antenna check.
set remaining [check_antennas]
puts "route: antenna nets after detailed route: $remaining"
set_thread_count $::threads

report_wire_length -detailed_route -summary
write_db $::block_dir/5_route.odb

# Report timing on the routes extracted with the slow rules
# Extraction drops the router's patches from the database, so it comes after the write.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $::block_dir/5_route.slow.spef
read_spef -corner slow $::block_dir/5_route.slow.spef
report_stage extracted

# Leave the judgement of what remains to sign-off
if {$violations > 0 || $remaining > 0} {
  puts "route: warning: $violations router violations and $remaining antenna nets remain"
}
