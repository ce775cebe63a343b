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

# Note the instances and masters before the repairs
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, capacitance and hold on the extracted parasitics
# Clock cells stay out of the repairs, as at global route.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkinv_*}]
global_route -start_incremental
repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
repair_hold $::hold_margin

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
