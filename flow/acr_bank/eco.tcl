# acr_bank routed ECO

source flow/acr_bank/setup.tcl
source flow/lib/physical.tcl
if {[info exists ::env(BLOCK_DIR)]} {
  set ::block_dir $::env(BLOCK_DIR)
}
read_kit
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_db $::block_dir/$input.odb
set ::clock_tree_built 1
read_sdc $::func_sdc
apply_kit
set block [ord::get_db_block]
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
  -clock [lindex $::clock_layers 0]-[lindex $::clock_layers end]
foreach {layer adjustment} {met1 0.30 met2 0.25 met3 0.05 met4 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::conb_padding -right $::conb_padding

# Report slack and slew on the current parasitics
proc report_eco {label} {
  foreach scene {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    puts [format "eco: %-7s hold WNS at the %s corner %.3f ns" $label $scene [get_property $path slack]]
  }
  set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  puts [format "eco: %-7s setup WNS at the slow corner %.3f ns" $label [get_property $path slack]]
  report_check_types -max_slew -max_capacitance -violators
}

# Read the extracted parasitics of the routed database
foreach corner {slow fast} {
  read_spef -corner $corner $::block_dir/${input}_rc.$corner.spef
}
report_eco before

# Note the instances and masters before the changes
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Balance the core_clk tree on the extracted parasitics
# Padding chosen on placement estimates does not survive the routes: F6e2's tree, balanced
# to 0.308 ns at the clock-tree stage, read 0.755 ns extracted, its latest sink behind three
# padding buffers. Chains are shortened or lengthened where the routes moved a branch.
set pad_master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
set clock_nets [rebalance_padding [$block findNet core_clk] $pad_master $::pad_margin clock_pad clock_pad_$output]
report_eco balanced

# Repair slew, capacitance and hold on the extracted parasitics
# Clock cells stay out of the repairs, as at global route.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkinv_*}]
global_route -start_incremental
repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
repair_hold $::hold_margin

# Put a diode beside every gate pin that breaks an antenna rule on the detailed routes
# The router lays some nets differently from their global routes, so the global-route
# repair misses them (268 nets on F6e2). Clock nets take no diode, by the cell lists.
set antenna_report $::block_dir/${output}_antenna_before.rpt
puts "eco: antenna nets on the routes: [check_antennas -report_file $antenna_report]"
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
set skipped 0
set net_name ""
set pin_name ""
set done [dict create]
set channel [open $antenna_report r]
while {[gets $channel line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net_name]} {
    continue
  }
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    continue
  }
  if {![string match *VIOLATED* $line] || [dict exists $done $pin_name]} {
    continue
  }
  dict set done $pin_name 1
  set net [$block findNet $net_name]
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {$net eq "NULL" || $inst eq "NULL"} {
    error "eco: antenna report names $net_name or $pin_name, which the database lacks"
  }
  if {[is_clock_net $net]} {
    incr skipped
    continue
  }
  set diode [odb::dbInst_create $block $diode_master [free_name eco_diode]]
  [$diode findITerm DIODE] connect $net
  lassign [$inst getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
close $channel
puts "eco: $diodes antenna diodes placed, $skipped clock-net pins left to the jumpers"

# Find the new and resized cells and the nets on their pins
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $clock_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set nets $name $net
  }
}
puts "eco: [llength $changed] new or resized cells on [dict size $nets] nets"

# Legalize the new and resized cells alone
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Route the changed nets again, with the nets of the cells around them
# The new cells can block the pin access of their neighbours, and the router then stops
# on a pin with no access point (DRT-1231, on F5's database beside a new buffer). Each
# retry takes the wires off the nets of every cell within a wider reach of a changed one.
proc nearby_nets {changed reach} {
  set block [ord::get_db_block]
  set bin [expr {20 * [$block getDbUnitsPerMicron]}]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set marked [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
      for {set y [expr {([$box yMin] - $reach) / $bin}]} {$y <= ([$box yMax] + $reach) / $bin} {incr y} {
        dict set marked $x,$y 1
      }
    }
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $marked [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires $nets
global_route -end_incremental
set route_end_iteration 12
set_thread_count 8
set start [clock seconds]
foreach reach {0 10 30} {
  if {$reach > 0} {
    set nets [nearby_nets $changed $reach]
    puts "eco: router stopped ($message); wires taken off [dict size $nets] nets within $reach um"
    destroy_wires $nets
  }
  set failed [catch {
    detailed_route -output_drc $::block_dir/${output}_drc.rpt -droute_end_iter $route_end_iteration \
      -save_guide_updates -verbose 1
  } message]
  if {!$failed} {
    break
  }
}
if {$failed} {
  error "eco: the router stopped again ($message)"
}
set violations [drt::detailed_route_num_drvs]
set_thread_count $::threads
puts [format "eco: detailed route took %d s, %d violations" [expr {[clock seconds] - $start}] $violations]
set remaining [check_antennas]
puts "eco: antenna nets after the ECO: $remaining"
write_db $::block_dir/$output.odb

if {$violations > 0} {
  puts "eco: warning: $violations router violations remain"
}
