# Physical design procedures

# Return the macro instances of the block
proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Return the nets driven by an instance
proc fanout_nets {inst} {
  set nets {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

# Return the clock pins fed by a clock net, walking through buffers, inverters and clock gates
# The tree builder's dummy loads have no output net, so they add no sink.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|clkinv|clkinvlp|buf|bufinv|inv|clkdlybuf4s\d+|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} {
      foreach output [fanout_nets $inst] {
        lappend sinks {*}[clock_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Replace an instance's master by one with more pins, keeping its name, place and connections
# odb swaps masters only between equal pin lists, so the instance is made again.
proc replace_master {inst master} {
  set block [$inst getBlock]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$master getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  return $inst
}

# Return the name of an instance pin as the timer knows it
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the mean location of a list of instance pins, in database units
proc pin_centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $pins])}] [expr {round($sum_y / [llength $pins])}]]
}

# Split a list of instance pins into groups of at most limit, halving across the longer side each time
# With span given, a group is also halved while its longer side exceeds span (database units).
proc split_by_location {pins limit {span 0}} {
  if {[llength $pins] <= 1 || ([llength $pins] <= $limit && $span == 0)} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $limit && max($span_x, $span_y) <= $span} {
    return [list $pins]
  }
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$span_x >= $span_y ? $x : $y}] $pin]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $item 1]
  }
  foreach item [lrange $keyed $half end] {
    lappend high [lindex $item 1]
  }
  return [concat [split_by_location $low $limit $span] [split_by_location $high $limit $span]]
}

# Return a dictionary of the late rising clock arrival at each sink, in ns
proc sink_arrivals {sinks} {
  set arrivals {}
  foreach iterm $sinks {
    dict set arrivals $iterm [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  }
  return $arrivals
}

# Drive a list of unconnected input pins from a net through a buffer tree built by location
# Each level groups at most fanout pins under one buffer at their centroid, so that no
# buffer chain follows the net's Steiner tree across the block.
proc buffer_tree {net pins fanout master prefix} {
  set block [ord::get_db_block]
  set level 0
  set buffers 0
  while {[llength $pins] > $fanout} {
    set inputs {}
    set index 0
    foreach group [split_by_location $pins $fanout] {
      set buffer [odb::dbInst_create $block $master "${prefix}_buffer_${level}_$index"]
      set output [odb::dbNet_create $block "${prefix}_${level}_$index"]
      [$buffer findITerm X] connect $output
      foreach pin $group {
        $pin connect $output
      }
      lassign [pin_centroid $group] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr index
      incr buffers
    }
    set pins $inputs
    incr level
  }
  foreach pin $pins {
    $pin connect $net
  }
  return $buffers
}

# Return a location moved out of every macro and its halo to the nearest side, in database units
proc free_location {x y halo} {
  foreach inst [block_macros] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

# Return an instance name that is not yet taken
proc free_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL" || [$block findNet "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  return "${prefix}_$index"
}

# Create a clock buffer at a location clear of the macros, driving a new net
proc clock_buffer {master prefix x y} {
  set block [ord::get_db_block]
  set name [free_name $prefix]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  lassign [free_location $x $y [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Drive groups of at most limit input pins within span, split by location, each from a buffer at their centroid
# Returns the input pins of the new buffers, still unconnected.
proc drive_groups {pins limit span master prefix} {
  set inputs {}
  foreach group [split_by_location $pins $limit $span] {
    lassign [pin_centroid $group] x y
    set buffer [clock_buffer $master $prefix $x $y]
    set net [[$buffer findITerm X] getNet]
    foreach pin $group {
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
    }
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# Put a chain of repeaters, at most length apart, in front of every load of a net
# Each chain starts beside the driver, which then sees only repeater inputs. Returns the new nets.
proc repeat_long_wires {net length master prefix} {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found x0 y0
  set nets {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [$load getAvgXY] found x1 y1
    set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($length)))}]
    set parent $net
    for {set step 0} {$step < $count} {incr step} {
      set x [expr {round($x0 + ($x1 - $x0) * $step / double($count))}]
      set y [expr {round($y0 + ($y1 - $y0) * $step / double($count))}]
      set buffer [clock_buffer $master $prefix $x $y]
      [$buffer findITerm A] connect $parent
      set parent [[$buffer findITerm X] getNet]
      lappend nets $parent
    }
    if {$parent ne $net} {
      $load disconnect
      $load connect $parent
    }
  }
  return $nets
}

# Return the latest sink arrival below a clock net, and record it for every tree cell below
proc branch_latest {net arrivals cells_name} {
  upvar $cells_name cells
  set result -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $arrivals $iterm]} {
      set result [expr {max($result, [dict get $arrivals $iterm])}]
      continue
    }
    set inst [$iterm getInst]
    set latest -1e9
    foreach output [fanout_nets $inst] {
      set latest [expr {max($latest, [branch_latest $output $arrivals cells])}]
    }
    dict set cells $inst $latest
    set result [expr {max($result, $latest)}]
  }
  return $result
}

# Return whether an instance is the input inverter of a clock trunk pair (clock.tcl)
# Its input is the end of a long trunk wire, where a padding buffer's small gate would break
# the antenna ratio that the pair is there to keep, so branches are padded behind it, at
# the pair's second inverter.
proc pair_input {inst} {
  return [expr {[string match clock_*_in [$inst getName]] &&
    [string match sky130_fd_sc_hd__clkinv_* [[$inst getMaster] getName]]}]
}

# Return where padding in front of a load pin goes, in database units
# Padding sits beside the load, unless the load is 200 um or more from the net's driver: the
# chain then sits beside the driver. A clkbuf_8 padding buffer (antenna gate area 0.426 um2)
# at the far end of a long branch has a smaller gate than a clkbuf_16 (0.852 um2) or a pair's
# clkinv_16 (4.608 um2) that it pads, though not than a clock gate's CLK pin (sdlclkp_4,
# 0.4065 um2), which a long wire breaks alike. R11's and R12's detailed routes broke the
# antenna rule at three padding buffer inputs, 284, 260 and 151 um from their region buffer
# (driver pin to input pin on R12's tree); beside the driver, the long wire ends at the
# padded cell's own input, as it did before padding. The 200 um rule moves the first two;
# the third, under it, stays beside its load.
proc pad_location {load net} {
  set inst [$load getInst]
  lassign [$inst getLocation] x y
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list $x $y]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) >= 200 * $dbu} {
    return [[$driver getInst] getLocation]
  }
  return [list $x $y]
}

# Put buffers in front of every branch whose sinks all arrive at least margin ahead of the latest sink
# Branches are taken from the root down, so that one chain delays as many sinks as it can. A chain
# has one buffer for the margin and one more for each further step that the branch is early by.
# The cells on the root net itself are never padded: a chain there loads the port, delays every
# branch and the latest sink too, and the rounds did not settle (trial T1b, 6 rounds, 3.691 ns
# before padding and 3.840 ns after).
proc pad_early_branches {net master margin step prefix} {
  set arrivals [sink_arrivals [clock_sinks $net]]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set cells {}
  branch_latest $net $arrivals cells
  set padded 0
  set pending [list $net]
  while {[llength $pending]} {
    set parent [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$parent getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![dict exists $cells $inst]} {
        continue
      }
      set early [expr {$latest - [dict get $cells $inst]}]
      if {$early >= $margin && $parent ne $net && ![pair_input $inst]} {
        lassign [pad_location $iterm $parent] x y
        set input $parent
        for {set count [expr {int(($early - $margin) / $step) + 1}]} {$count > 0} {incr count -1} {
          set buffer [clock_buffer $master $prefix $x $y]
          [$buffer findITerm A] connect $input
          set input [[$buffer findITerm X] getNet]
          incr padded
        }
        $iterm disconnect
        $iterm connect $input
      } else {
        lappend pending {*}[fanout_nets $inst]
      }
    }
  }
  return $padded
}

# Return the nets of the clock networks, traced from the clock ports through clock cells
# A net is a clock net only if a clock reaches it. Data nets that drive a clkbuf used as a
# data buffer by the placement repairs had counted as clock nets and took no diode: at least
# five of the 55 clock-net pins that broke an antenna rule in trial T8. A clock gate's enable and a
# tie cell's net are data nets too.
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set pending {}
  foreach port {core_clk hclk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {__(clkbuf|clkinv|dlclkp|sdlclkp)_} [[$inst getMaster] getName]] ||
          [[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Return whether a net is part of a clock network
# The network is traced again whenever the caller drops ::clock_network.
proc is_clock_net {net} {
  if {![info exists ::clock_network]} {
    set ::clock_network [clock_network_nets]
  }
  return [dict exists $::clock_network [$net getName]]
}

# Return the tree below a clock net with its padding chains set apart
# Each node is a list {input_pin pads pad_delay latest children}: pads are the padding
# buffers between the node's parent and its input pin, latest is the latest sink arrival
# below it with every padding delay taken out. A sink has no children.
proc padded_tree {net pad_prefix above} {
  set nodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pads {}
    set delay 0.0
    while {[string match ${pad_prefix}_* [$inst getName]]} {
      set output [[$inst findITerm X] getNet]
      set loads {}
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      lappend pads $inst
      set delay [expr {$delay + [get_property [get_pins [$inst getName]/X] arrival_max_rise] \
        - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
      set iterm [lindex $loads 0]
      set inst [$iterm getInst]
    }
    set outputs [fanout_nets $inst]
    if {[regexp {__(clkbuf|clkinv|sdlclkp)_} [[$inst getMaster] getName]] && [llength $outputs]} {
      set children {}
      set latest -1e9
      foreach output $outputs {
        foreach child [padded_tree $output $pad_prefix [expr {$above + $delay}]] {
          lappend children $child
          set latest [expr {max($latest, [lindex $child 3])}]
        }
      }
    } else {
      set children {}
      set latest [expr {[get_property [get_pins [pin_name $iterm]] arrival_max_rise] - $above - $delay}]
    }
    lappend nodes [list $iterm $pads $delay $latest $children]
  }
  return $nodes
}

# Decide the padding of every node, from the root down
# A node whose sinks are all at least margin ahead of the latest gets one buffer for the
# margin and one for each further pad_delay, and its children are judged again with the
# delay that those buffers add.
# The nodes on the root net get no padding, as in pad_early_branches.
proc padding_plan {nodes latest margin pad_delay {shift 0.0} {root 1}} {
  set plan {}
  foreach node $nodes {
    lassign $node iterm pads delay node_latest children
    set early [expr {$latest - $node_latest - $shift}]
    set count 0
    if {$early >= $margin && !$root && ![pair_input [$iterm getInst]]} {
      set count [expr {int(($early - $margin) / $pad_delay) + 1}]
    }
    lappend plan $node $count
    lappend plan {*}[padding_plan $children $latest $margin $pad_delay [expr {$shift + $count * $pad_delay}] 0]
  }
  return $plan
}

# Pad a clock tree again on the current parasitics, keeping every chain that is already right
# Chains are shortened or lengthened at their end beside the node. Returns the nets whose
# loads changed, for routing again.
# New buffers are named after name_prefix, which must begin with prefix and differ in every
# round, so that no new buffer takes the name of one removed and passes for an old cell.
proc rebalance_padding {net master margin prefix name_prefix} {
  set tree [padded_tree $net $prefix 0.0]
  set latest -1e9
  set pad_count 0
  set pad_total 0.0
  set pending $tree
  while {[llength $pending]} {
    set node [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set latest [expr {max($latest, [lindex $node 3])}]
    incr pad_count [llength [lindex $node 1]]
    set pad_total [expr {$pad_total + [lindex $node 2]}]
    lappend pending {*}[lindex $node 4]
  }
  if {!$pad_count} {
    error "no padding buffers named ${prefix}_* below [$net getName]"
  }
  set pad_delay [expr {$pad_total / $pad_count}]
  set changed {}
  set removed 0
  set added 0
  foreach {node count} [padding_plan $tree $latest $margin $pad_delay] {
    lassign $node iterm pads
    set have [llength $pads]
    while {$have > $count} {
      set pad [lindex $pads [expr {$have - 1}]]
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm X] getNet]
      $iterm disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      $iterm connect $input
      dict set changed [$input getName] $input
      incr have -1
      incr removed
    }
    while {$have < $count} {
      lassign [pad_location $iterm [$iterm getNet]] x y
      set buffer [clock_buffer $master $name_prefix $x $y]
      set input [$iterm getNet]
      [$buffer findITerm A] connect $input
      $iterm disconnect
      $iterm connect [[$buffer findITerm X] getNet]
      dict set changed [$input getName] $input
      incr have
      incr added
    }
  }
  puts [format "clock: padding rebalanced to an unpadded latest sink of %.3f ns, %.3f ns a buffer, %d buffers removed, %d added" \
    $latest $pad_delay $removed $added]
  set arrivals [dict values [sink_arrivals [clock_sinks $net]]]
  puts [format "clock: after rebalancing latest %.3f ns, earliest %.3f ns, on the routes' parasitics where the nets are unchanged" \
    [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]]
  return $changed
}
