# acr_bank floorplan check

source flow/acr_bank/setup.tcl
source flow/lib/physical.tcl
if {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""} {
  set ::kit_dir $::env(KIT_DIR)
}
read_kit
set database $::block_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
puts "check: $database"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc result {ok text} {
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr ::failures
  }
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# Check the core against the outline frozen with the RTL, and the aspect ratio
# The 45% starting utilization sized the core for the synthesis of commit c50efa0. The outline
# is fixed from then on, so later RTL changes move the starting figure, which is only reported.
set core [$block getCoreArea]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set core_area [expr {$core_width * $core_height}]
result [expr {abs($core_width - 3244.38) < 0.01 && abs($core_height - 2162.40) < 0.01}] \
  [format "core %.2f x %.2f um (frozen 3244.38 x 2162.40 um)" $core_width $core_height]
set macro_area 0.0
foreach inst [block_macros] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$property eq "NULL"} {
  result 0 "synthesized cell area recorded by the floorplan"
} else {
  set starting [expr {([$property getValue] + $macro_area) / $core_area}]
  puts [format "check: starting utilization %.1f%% (45.0%% at the freeze)" [expr {100 * $starting}]]
}
set aspect [expr {$core_height / $core_width}]
result [expr {abs($aspect / $::aspect_ratio - 1) <= 0.01}] \
  [format "core %.1f x %.1f um, height/width %.3f (target %.3f)" $core_width $core_height $aspect $::aspect_ratio]
set placed_area $macro_area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "check: placed utilization %.1f%%" [expr {100 * $placed_area / $core_area}]]

# Check the macros: all ten, unrotated and fixed
set macros [block_macros]
result [expr {[llength $macros] == 10}] "[llength $macros] macros"
foreach inst $macros {
  result [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
}

# Check each macro in its slot of the frozen floorplan
# The slots are the lower-left corners that the floorplan stage gives the macros on the frozen
# outline: the 4 x 4 grid of the specification's floorplan section, each top edge snapped to
# 0.8 um above a multiple of 6.9 um, and the tracking macro on the hub's north side. A macro
# moved off its slot but still clear of its neighbours passes the channel checks below.
set slots {
  u_cand0    112.70 1136.76
  u_cand1    897.92 1136.76
  u_cand2   1683.60  108.66
  u_cand3   1683.60  619.26
  u_state0   112.70 1654.26
  u_state1   897.92 1654.26
  u_sums0   2468.82  108.66
  u_sums1   1683.60 1136.76
  u_sums2   2468.82  619.26
  u_tracking 402.96  638.30
}
foreach {name slot_x slot_y} $slots {
  set found {}
  foreach inst $macros {
    if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result 0 "[llength $found] macros named $name"
    continue
  }
  set inst [lindex $found 0]
  lassign [$inst getLocation] x y
  result [expr {abs([um $x] - $slot_x) < 0.01 && abs([um $y] - $slot_y) < 0.01}] \
    [format "%s at %.2f %.2f um (slot %.2f %.2f um)" [$inst getName] [um $x] [um $y] $slot_x $slot_y]
}

# Check the channels between macros and to the core edge
foreach a $macros {
  set box [$a getBBox]
  set edge [expr {min([$box xMin] - [$core xMin], [$box yMin] - [$core yMin],
    [$core xMax] - [$box xMax], [$core yMax] - [$box yMax])}]
  result [expr {[um $edge] >= $::macro_channel}] [format "%s to the core edge %.1f um" [$a getName] [um $edge]]
  foreach b $macros {
    if {[$a getId] >= [$b getId]} {
      continue
    }
    set other [$b getBBox]
    set gap_x [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
    set gap_y [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
    set gap [um [expr {max($gap_x, $gap_y)}]]
    if {$gap < 2 * $::macro_channel} {
      result [expr {$gap >= $::macro_channel}] [format "%s to %s %.1f um" [$a getName] [$b getName] $gap]
    }
  }
}

# Check the keep-outs: no cell within a macro halo, no cell in the north-east corner
set corner_x [odb::dbIntProperty_find $block north_east_corner_x]
set corner_y [odb::dbIntProperty_find $block north_east_corner_y]
set halo [expr {round($::macro_halo * $dbu) - 1}]
set in_halo 0
set in_corner 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr in_halo
    }
  }
  if {$corner_x ne "NULL" && [$box xMax] > [$corner_x getValue] && [$box yMax] > [$corner_y getValue]} {
    incr in_corner
  }
}
result [expr {$in_halo == 0}] "$in_halo cells within the $::macro_halo um macro halo"
result [expr {$corner_x ne "NULL" && $in_corner == 0}] "$in_corner cells in the north-east corner"

# Check that the read-data registers of each SRAM sit under its data pins
set reach [expr {round(($::macro_halo + 40) * $dbu)}]
foreach macro $macros {
  set count 0
  set far 0
  foreach iterm [$macro getITerms] {
    if {![string match dout0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        lassign [$load getAvgXY] found load_x load_y
        incr count
        if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
          incr far
        }
      }
    }
  }
  result [expr {$count > 0 && $far == 0}] \
    "[$macro getName]: $far of $count read-data registers beyond [um $reach] um of their pins"
}

# Check the ports: edge, span and layer
proc port_edges {pattern edge from to} {
  set core [[ord::get_db_block] getDieArea]
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp $pattern [$bterm getName]]} {
      continue
    }
    incr count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set layer [[$box getTechLayer] getName]
        switch $edge {
          west  { set ok [expr {[$box xMin] == [$core xMin] && $y >= $from && $y <= $to}] }
          south { set ok [expr {[$box yMin] == [$core yMin] && $x >= $from && $x <= $to}] }
          north { set ok [expr {[$box yMax] == [$core yMax] && $x >= $from && $x <= $to}] }
        }
        set ok [expr {$ok && $layer in [list $::pin_layer_horizontal $::pin_layer_vertical]}]
        if {!$ok} {
          result 0 [format "%s at %.1f %.1f on %s, not on the %s edge between %g and %g um" \
            [$bterm getName] $x $y $layer $edge $from $to]
        }
      }
    }
  }
  result [expr {$count > 0}] "$count ports $pattern checked on the $edge edge"
}
set die_width [um [[$block getDieArea] xMax]]
port_edges {^rec_} west 100 900
port_edges {^upd_} south 100 1000
port_edges {^(core_clk|core_rst_n)$} south 0 100
port_edges {^(h[a-z]+|test_mode|scan_en|scan_in|scan_out)(\[|$)} north 0 $die_width

# Check the routing layers, in the settings and in the database, against met1 to met4
set tech [$block getTech]
set lowest [[$tech findLayer met1] getRoutingLevel]
set highest [[$tech findLayer met4] getRoutingLevel]
foreach layer [list $::min_routing_layer $::max_routing_layer {*}$::clock_layers] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  result [expr {$level >= $lowest && $level <= $highest}] "setting $layer within met1 to met4"
}

# Check the layer ranges that the floorplan stored in the database
# A range never set reads as level 0, which has no layer.
proc level_name {level} {
  set layer [[[ord::get_db_block] getTech] findRoutingLayer $level]
  if {$layer eq "NULL"} {
    return none
  }
  return [$layer getName]
}
set low [level_name [$block getMinRoutingLayer]]
set high [level_name [$block getMaxRoutingLayer]]
result [expr {$low eq $::min_routing_layer && $high eq $::max_routing_layer}] \
  "signal layers $low to $high in the database (setting $::min_routing_layer to $::max_routing_layer)"
set low [level_name [$block getMinLayerForClock]]
set high [level_name [$block getMaxLayerForClock]]
result [expr {$low eq [lindex $::clock_layers 0] && $high eq [lindex $::clock_layers end]}] \
  "clock layers $low to $high in the database (setting [join $::clock_layers { to }])"

# Check the macros' legality: inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  result [expr {$inside && $on_grid}] "[$inst getName] inside the core and on the grid"
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    set apart [expr {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1}]
    if {!$apart} {
      result 0 "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check that every supply pin of every instance is on its supply net
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$term getNet]
    set wanted [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr open
      if {$open <= 5} {
        puts "check: [$inst getName]/[[$term getMTerm] getName] is not on $wanted"
      }
    }
  }
}
result [expr {$open == 0}] "supply pins on VPWR and VGND ($open off)"

# Check that each supply net is one grid that reaches its pins
foreach net {VPWR VGND} {
  result [expr {![catch {check_power_grid -net $net} message]}] "$net grid connected"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan targets met"
