# acr_bank clock trunk guides on met3 and met4
#
# The global router keeps the clock layer range only where met3 and met4 have room: with
# every signal net routed together, R8's global route took 107 of its 422 trunk nets onto
# met1 and met2 for 30 mm in all, up to 1.5 mm a net (clock_repeater_197_net: 0.7 mm of
# met1 along the south edge, 2,225 ohm against about 300 ohm on met3 and met4), and those
# nets' region buffer inputs broke the 0.75 ns slew limit at sign-off (1.025 ns at
# clock_region_45/A). Routed alone, the same nets keep to met3 and met4 (trial on R8's tree
# database, four trunk nets, each with the signal range met1-met4 and with met3-met4).
# This session routes the trunk nets alone and writes their guides; route.tcl puts them
# in place of the full route's guides for those nets, so that the detailed router lays
# the trunk on met3 and met4. The full global route still counts the trunk in its own
# places, so met3 and met4 carry up to that much more than the router planned for.

source flow/acr_bank/setup.tcl
source flow/lib/physical.tcl
if {[info exists ::env(BLOCK_DIR)]} {
  set ::block_dir $::env(BLOCK_DIR)
}
set input $::block_dir/4_cts.odb
if {[info exists ::env(ROUTE_INPUT)]} {
  set input $::env(ROUTE_INPUT)
}
set output $::block_dir/5_0_clock_guides.tsv
if {[info exists ::env(CLOCK_GUIDES)]} {
  set output $::env(CLOCK_GUIDES)
}
read_kit
read_db $input
set ::clock_tree_built 1
read_sdc $::func_sdc
apply_kit
set block [ord::get_db_block]

# The trunk nets: clock nets whose every load is a clock buffer, inverter or gate input
set trunk {}
dict for {name net} [clock_network_nets] {
  set loads 0
  set trunk_net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
    if {!([regexp {__(clkbuf|clkinv)_} [$master getName]] && [[$iterm getMTerm] getName] eq "A") &&
        !([regexp {__sdlclkp_} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
      set trunk_net 0
      break
    }
  }
  if {$trunk_net && $loads && [$net getFirstOutput] ne "NULL"} {
    lappend trunk $name
  }
}
if {![llength $trunk]} {
  error "no trunk nets found"
}
puts "clock guides: [llength $trunk] trunk nets"

# Route them alone on the clock layers
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set range [lindex $::clock_layers 0]-[lindex $::clock_layers end]
set_routing_layers -signal $range -clock $range
set_nets_to_route $trunk
global_route -congestion_iterations 40 -verbose

# Write every guide of those nets, and the wire length off the clock layers
set channel [open $output.tmp w]
puts $channel "net\tlayer\tvia_layer\txmin\tymin\txmax\tymax\tcongested\tjumper\tterm"
set low 0.0
set local 0
foreach name $trunk {
  set net [$block findNet $name]
  set guides [$net getGuides]
  # A net within one gcell gets no guide here, and keeps the full route's
  if {![llength $guides]} {
    incr local
    continue
  }
  foreach guide $guides {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    puts $channel [join [list $name $layer [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]] \t]
    if {$layer ni $::clock_layers} {
      set low [expr {max($low, max([$box dx], [$box dy]) / 1000.0)}]
    }
  }
}
close $channel
file rename -force $output.tmp $output
puts [format "clock guides: %d trunk nets written to %s (%d within one gcell left out), longest guide below met3 %.1f um" \
  [expr {[llength $trunk] - $local}] $output $local $low]
