# acr_bank routing

source flow/acr_bank/setup.tcl
source flow/lib/physical.tcl
source scripts/endpoint_slacks.tcl
if {[info exists ::env(BLOCK_DIR)]} {
  set ::block_dir $::env(BLOCK_DIR)
}
set input $::block_dir/4_cts.odb
if {[info exists ::env(ROUTE_INPUT)]} {
  set input $::env(ROUTE_INPUT)
}
read_kit
read_db $input
set ::clock_tree_built 1
read_sdc $::func_sdc
apply_kit
puts "route: routing $input into $::block_dir"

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

# Set the routing layers and the capacity kept free on each
# met1 and met2 lose most to pin access and to the SRAM pin rows, while met3 and met4
# carry the long nets between the macro channels. These apply to routing alone: the
# placer never reads them.
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
  -clock [lindex $::clock_layers 0]-[lindex $::clock_layers end]
# With 0.45, 0.35, 0.10 and 0.10 the first placement with honest wire loads still overflowed
# after 33 extra iterations near the middle-row macros' pin faces; these settings cleared it
# in 20 at 23% usage of met1 and met2.
set layer_adjustment {met1 0.30 met2 0.25 met3 0.05 met4 0.05}
dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::conb_padding -right $::conb_padding

# Take the non-default rule off the clock trunks
# Global routing charges a net with that rule 200 tracks on every gcell edge that it
# crosses, so its overflow never clears. The trunks are routed at the default width.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "route: non-default rule taken off $ruled nets"

# Return the number of congested gcells in a global-route congestion report, 0 if none
proc congested_gcells {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report r]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Route globally
# A route that keeps overflow after 40 extra iterations goes on, with a warning, to detailed
# routing and sign-off, whose routing and drc checks then judge what is left; the run table
# records the overflow. Routes that converged here did so within 30 (runA, runB, runF); F2's
# stood at 3,000 to 4,700 congested gcells from iteration 25 to 35, about a minute each.
proc route_globally {congestion label} {
  file delete -force $congestion
  set start [clock seconds]
  global_route -congestion_iterations 40 -congestion_report_file $congestion \
    -congestion_report_iter_step 5 -allow_congestion -verbose
  set left [congested_gcells $congestion]
  puts [format "route: %s took %d s, %d congested gcells left" $label [expr {[clock seconds] - $start}] $left]
  if {$left > 0} {
    puts "route: warning: $label ends with $left congested gcells (report $congestion)"
  }
}
set congestion $::block_dir/5_1_congestion.rpt
route_globally $congestion "global route"
estimate_parasitics -global_routing
report_stage global
report_checks -path_delay max -scenes slow -fields {slew cap input_pin fanout} -format full_clock_expanded
report_wire_length -global_route -summary

# Annotate the global-route parasitics and repair on them
# With global-route parasitics as the source, the resizer reroutes globally after every
# repaired net, which ran for over 20 minutes without a progress line. The routes' parasitics
# are read back as SPEF instead, so that only the nets a repair changes get placement
# estimates, and the incremental router routes those nets at the end.
estimate_parasitics -global_routing -spef_file $::block_dir/5_1_grt.spef
estimate_parasitics -placement
foreach corner {slow fast} {
  set spef [lindex [glob -nocomplain $::block_dir/5_1_grt*$corner*.spef] 0]
  if {$spef eq ""} {
    set spef $::block_dir/5_1_grt.spef
  }
  read_spef -corner $corner $spef
  puts "route: $corner corner parasitics from $spef"
}

# Repair design rules and setup with the global-route margin, then hold
# Clock cells stay out of these repairs: setup repair here had resized three hold buffers
# into clkbuf_4 and clkbuf_8 (drt-6b8a6ff), which the hold list does not allow.
set start [clock seconds]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkinv_*}]
global_route -start_incremental
repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
# Buffer removal is left out: an unbuffered net crashed the incremental router (GRT-0013)
repair_timing -setup -setup_margin $::stage_margin(grt) -skip_buffer_removal
repair_hold $::hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion
puts [format "route: repair after global route took %d s" [expr {[clock seconds] - $start}]]
estimate_parasitics -global_routing

# Repair antennas by diodes, then route globally again from scratch
# repair_antennas' own reroute of the changed nets did not end in 90 minutes after its
# diodes (runD), nor in 15 with -allow_congestion (runE): the incremental maze router
# finds no free path in the hub. A diode goes beside every gate pin that breaks a rule on
# the global routes, and the whole design is routed again with them. Pins on clock nets
# are left to the count, since only clock cells may stand on a clock net.
set antenna_report $::block_dir/5_1_antenna.rpt
set after [check_antennas -report_file $antenna_report]
puts "route: antenna nets after global route: $after"
# Each new route moves other nets, which then break the rule in their turn: up to three rounds
# (one round took F4's 1,237 antenna nets to 734).
for {set round 1} {$round <= 3 && $after > 0} {incr round} {
  lassign [insert_antenna_diodes $antenna_report sky130_fd_sc_hd__diode_2 antenna_diode] diodes clock_pins
  puts "route: antenna round $round: $diodes diodes inserted, $clock_pins clock-net pins left"
  if {$diodes == 0} {
    break
  }
  detailed_placement
  check_placement
  global_connect
  route_globally $congestion "global route with the diodes of round $round"
  set after [check_antennas -report_file $antenna_report]
  puts "route: antenna nets after round $round: $after"
}

# Keep the global-route slack for the margin check
estimate_parasitics -global_routing
report_stage repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_endpoint_slacks $::block_dir/grt.endpoints.tsv
write_db $::block_dir/5_1_grt.odb
