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
# after 33 extra iterations near the middle-row macros' pin faces; 0.30, 0.25, 0.05 and 0.05
# cleared it, until the placement of commit aed52b2 left 5 congested gcells in the channel
# north of the tracking macro (R22), each one track over, and 28 after the repairs. On the
# same tree database 0.20 and 0.15 on met1 and met2 converged in 45 s with none left, and
# none after the repairs, at 24% of met1 and 25% of met2 used (trial T58; 0.25 and 0.20
# left 1, then 2). eco.tcl keeps the same values.
set layer_adjustment {met1 0.20 met2 0.15 met3 0.05 met4 0.05}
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
set congestion $::block_dir/5_1_congestion.rpt
file delete -force $congestion
set start [clock seconds]
global_route -congestion_iterations 40 -congestion_report_file $congestion \
  -congestion_report_iter_step 5 -allow_congestion -verbose
set left [congested_gcells $congestion]
puts [format "route: global route took %d s, %d congested gcells left" [expr {[clock seconds] - $start}] $left]
if {$left > 0} {
  puts "route: warning: global route ends with $left congested gcells (report $congestion)"
}
estimate_parasitics -global_routing
report_stage global
report_checks -path_delay max -scenes slow -fields {slew cap input_pin fanout} -format full_clock_expanded
report_wire_length -global_route -summary

# The incremental ends below allow the congestion that the first route allowed
# Without the flag, an incremental end that finds overflow reroutes the nets of the
# congested gcells up to 30 times and then stops the run (GRT-0232): R22's first route left
# 5 congested gcells, each one track over, at the north face of the tracking macro, and its
# first incremental end stopped that way about an hour later. Where no overflow is left the
# flag changes nothing, so routes that converged are routed as before.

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
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
puts [format "route: repair after global route took %d s" [expr {[clock seconds] - $start}]]
estimate_parasitics -global_routing

# Repair slew and capacitance again on the global routes themselves
# The timing repair sees placement estimates on every net it changes, and the routes of
# those nets then broke the slew limit again: 565 pins over 0.75 ns on F4's database. On
# the routes' own parasitics the resizer left 7 of them, in 110 s (trial rt3). It comes
# before the antenna repair, since after it the resizer stops on its parasitics (EST-0104,
# trials rt5 and rt6).
set start [clock seconds]
global_route -start_incremental
repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
detailed_placement
check_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
puts [format "route: design-rule repair on the global routes took %d s" [expr {[clock seconds] - $start}]]
estimate_parasitics -global_routing

# Repair antennas by jumpers and diodes
# Its incremental reroute did not end in 90 minutes on runD's congested placement; on F4's
# placement it took 1,237 antenna nets to 9 in 111 s (trial rt2). The detailed routes
# differ from the global ones, so nets that passed here by a little broke the rule there
# (49 nets here, 264 after detailed route on F6): the repair works to 30% inside each ratio.
set antenna_report $::block_dir/5_1_antenna.rpt
set before [check_antennas]
puts "route: antenna nets after global route: $before"
set start [clock seconds]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
puts [format "route: antenna repair took %d s" [expr {[clock seconds] - $start}]]
puts "route: antenna nets after repair: [check_antennas]"

# Take the diodes off the clock nets
# Only clock buffers, inverters and gates may stand on a clock net, so the clock nets keep
# what their jumpers did not repair.
set block [ord::get_db_block]
set diodes 0
set clock_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
    continue
  }
  set net [[$inst findITerm DIODE] getNet]
  if {$net ne "NULL" && [is_clock_net $net]} {
    odb::dbInst_destroy $inst
    incr clock_diodes
  } else {
    incr diodes
  }
}
puts "route: $diodes antenna diodes kept, $clock_diodes taken off clock nets"

set after [check_antennas -report_file $antenna_report]
puts "route: antenna nets left: $after"

# Keep the global-route slack for the margin check
estimate_parasitics -global_routing
report_stage repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_endpoint_slacks $::block_dir/grt.endpoints.tsv

# Guide the clock trunk on met3 and met4
# clock_guides.tcl routed the trunk nets alone, on the clock layers; their guides take the
# place of this route's, which had put 107 of R8's 422 trunk nets on met1 and met2.
set guide_file $::block_dir/5_0_clock_guides.tsv
if {[info exists ::env(CLOCK_GUIDES)]} {
  set guide_file $::env(CLOCK_GUIDES)
}
set tech [[ord::get_db] getTech]
set channel [open $guide_file r]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {[lindex $lines 0] ne "net\tlayer\tvia_layer\txmin\tymin\txmax\tymax\tcongested\tjumper\tterm"} {
  error "$guide_file: unexpected header"
}
set guided {}
foreach line [lrange $lines 1 end] {
  lassign [split $line \t] name layer via_layer x0 y0 x1 y1 congested jumper term
  set net [$block findNet $name]
  if {$net eq "NULL" || [$tech findLayer $layer] eq "NULL" || [$tech findLayer $via_layer] eq "NULL"} {
    error "$guide_file: cannot apply '$line'"
  }
  if {![dict exists $guided $name]} {
    $net clearGuides
    dict set guided $name 1
  }
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $term
}
puts "route: clock trunk guides on met3 and met4 for [dict size $guided] nets from $guide_file"
write_db $::block_dir/5_1_grt.odb
