# acr_bank routed ECO

source flow/acr_bank/setup.tcl
source flow/lib/physical.tcl
if {[info exists ::env(BLOCK_DIR)]} {
  set ::block_dir $::env(BLOCK_DIR)
}
read_kit
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
# The final round changes no clock buffer and routes only the nets it changes, so that
# the routes it leaves are those that were extracted, apart from its own repairs.
set final [expr {[info exists ::env(ECO_FINAL)] && $::env(ECO_FINAL)}]
read_db $::block_dir/$input.odb
set ::clock_tree_built 1
read_sdc $::func_sdc
apply_kit
set block [ord::get_db_block]
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
  -clock [lindex $::clock_layers 0]-[lindex $::clock_layers end]
# The capacity kept free on each layer, as in route.tcl
foreach {layer adjustment} {met1 0.20 met2 0.15 met3 0.05 met4 0.05} {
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
proc read_extracted {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::block_dir/${::input}_rc.$corner.spef
  }
}
read_extracted
report_eco before

# Note the instances and masters before the changes
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Name a new cell or net with a name that no instance had at the round's start
# A new cell is found by its name, which must then be new: in R29's third round a diode placed
# for an antenna took the name of a diode that a slow-net split had just taken off
# (eco_diode_24), so it counted as unchanged, stayed where it was put, over eco_split_15, and
# the legalization check stopped the run (DPL-0033).
proc round_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[dict exists $::masters "${prefix}_$index"] || [$block findInst "${prefix}_$index"] ne "NULL" ||
         [$block findNet "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  return "${prefix}_$index"
}

# The incremental global route starts before any change
# Its ends allow congestion, as the route stage's do, so that overflow left from the first
# global route cannot stop a round; the round's detailed route judges what is left.
# Nets made before it starts count as unchanged and get no guide: R4's second round left
# 36 of its new padding nets without a guide, and the detailed router left them open.
global_route -start_incremental

# Halve the trunk wires that still break an antenna rule on the detailed routes
# A pair's clkinv_16 input takes a met3 side-area ratio of 400 up to about 1.09 mm of met3
# on its side of the wire; a longer piece that reaches the receiver before it meets the
# driver on met4 still breaks the rule, and clock nets take no diode. A second pair halfway
# along the wire halves that piece; the rebalance that follows pads the branch to its
# place in the tree again. Only two-pin nets into a clock buffer or inverter input are
# halved.
proc split_antenna_trunk {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  unset -nocomplain ::clock_network
  puts "eco: antenna nets on the routes before the trunk split: [check_antennas -report_file $report]"
  set pins {}
  set net_name ""
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
      continue
    }
    if {[string match *VIOLATED* $line] && [lsearch -exact $pins $pin_name] < 0} {
      lappend pins $pin_name
    }
  }
  close $channel
  set inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
  set changed [dict create]
  set split 0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [string range $pin [expr {$slash + 1}] end] ne "A" ||
        ![regexp {__(clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set load [$inst findITerm A]
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_net $net] || [llength [$net getITerms]] != 2} {
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) < 200 * $dbu} {
      continue
    }
    lassign [free_location [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}] \
      [expr {round($::macro_halo * $dbu)}]] x y
    set name [round_name clock_split]
    set first [odb::dbInst_create $block $inverter ${name}_in]
    set second [odb::dbInst_create $block $inverter $name]
    set middle [odb::dbNet_create $block ${name}_in_net]
    set output [odb::dbNet_create $block ${name}_net]
    foreach new [list $middle $output] {
      $new setSigType CLOCK
    }
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $output
    $load disconnect
    $load connect $output
    foreach cell [list $first $second] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    foreach changed_net [list $net $middle $output] {
      dict set changed [$changed_net getName] $changed_net
    }
    puts "eco: [$net getName] into $pin halved by the pair $name"
    incr split
  }
  puts "eco: $split trunk wires halved for antennas"
  unset -nocomplain ::clock_network
  if {$split} {
    estimate_parasitics -placement
    read_extracted
  }
  return $changed
}

# Balance the core_clk tree on the extracted parasitics
# Padding chosen on placement estimates does not survive the routes: F6e2's tree, balanced
# to 0.308 ns at the clock-tree stage, read 0.755 ns extracted, its latest sink behind three
# padding buffers. Chains are shortened or lengthened where the routes moved a branch.
if {$final} {
  set clock_nets [dict create]
  puts "eco: final round, the clock tree is kept as routed"
} else {
  set split_nets [split_antenna_trunk $::block_dir/${output}_clock_antenna.rpt]
  set pad_master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
  set clock_nets [rebalance_padding [$block findNet core_clk] $pad_master $::pad_margin clock_pad clock_pad_$output]
  dict for {name net} $split_nets {
    dict set clock_nets $name $net
  }
  report_eco balanced
}

# Read the extracted parasitics again over placement estimates
# The estimates serve the nets that the repairs make or change. Without them the resizer
# sees no wire on those nets (EST-0027) and sized 22 of the 28 wire buffers that it put on
# R4c's second-round routes as buf_1, which then drove routed wires at up to 5.9 ns (trial
# T7); with them it chose buf_4 to buf_16. The extracted nets keep their SPEF values. The
# estimates come after the padding changes, since the resizer stopped on the nets that the
# rebalance had removed (EST-0104, R7's first round).
estimate_parasitics -placement
read_extracted

# Repair slew, capacitance and hold on the extracted parasitics
# Clock cells stay out of the repairs, as at global route.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkinv_*}]
repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
repair_hold $::hold_margin

# Halve the extracted data nets whose loads still break the slew limit
# On an extracted net whose driver is already at its largest allowed size the resizer
# leaves the wire as routed: R8's final round reported no slew violation left after
# repair_design, yet place37222/A stayed at 0.844 ns (buf_12 wire40395 driving 0.27 pF over
# 0.5 mm) and place38126/A at 0.767 ns, and sign-off read the same two pins. A buffer
# halfway between the driver and those loads takes each half's RC delay to about a quarter.
# Clock nets are left to the tree; input pins of diodes follow their net.
# The pins are those over 90% of the constraints' limit: on the diode-laden nets that no
# resize mends, sign-off's extraction reads the slew 5 to 7% above the round's own (R25:
# ANTENNA_108/DIODE 0.802 against 0.859 ns, ANTENNA_3026/DIODE 0.714 against 0.752 ns), and
# at 93% six pins of another net still read 0.751 ns at sign-off (R26).
proc slew_violators {} {
  set channel [open $::func_sdc r]
  set found [regexp {set_max_transition\s+(\S+)\s+\[current_design\]} [read $channel] -> limit]
  close $channel
  if {!$found} {
    error "eco: no design slew limit in $::func_sdc"
  }
  set_max_transition [expr {0.90 * $limit}] [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set_max_transition $limit [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
# The diodes on a net within reach of the loads that move behind a split buffer
# The global route's diodes sit beside the gate that they protect; left on the driver's half
# they protect nothing there and end its long wire: T38's final round moved place38146/A
# behind eco_split_4 and left its 8 diodes on net39440, which sign-off then read at 0.83 ns,
# over the slew limit, and T42's third round at 0.759 ns.
proc nearby_diodes {net loads reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" || [lsearch -exact $loads $iterm] >= 0} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    foreach load $loads {
      set other [[$load getInst] getBBox]
      if {[$box xMax] >= [$other xMin] - $reach && [$box xMin] <= [$other xMax] + $reach &&
          [$box yMax] >= [$other yMin] - $reach && [$box yMin] <= [$other yMax] + $reach} {
        lappend diodes $iterm
        break
      }
    }
  }
  return $diodes
}
# The database names an instance with its brackets escaped, as the netlist writes them, and
# the timing report without: R25's last round found u_estimator.outlier_limit[16]$_DFF_PN0_/D
# and 24 diodes on its net at 0.80 ns yet split nothing, and sign-off read 0.859 ns there.
proc report_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  }
  return $inst
}
# Nets whose only pins over the limit are diodes move the signal loads within 20 um of
# those diodes: on R25's products four diodes of one net read 0.752 ns and its gates not.
set ::slow_diode_nets [dict create]
proc split_slow_nets {master} {
  set block [ord::get_db_block]
  set loads [dict create]
  set diode_pins [dict create]
  foreach pin [slew_violators] {
    set slash [string last / $pin]
    set inst [report_inst $block [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      puts "eco: warning: no instance for the slew violator $pin"
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [is_clock_net [$iterm getNet]]} {
      continue
    }
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      dict lappend diode_pins [[$iterm getNet] getName] $iterm
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    dict lappend loads [[$iterm getNet] getName] $iterm
  }
  dict for {name diodes} $diode_pins {
    if {[dict exists $loads $name]} {
      continue
    }
    set gates {}
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" &&
          [llength [nearby_diodes [$block findNet $name] [list $iterm] 20.0]] > 0} {
        foreach diode [nearby_diodes [$block findNet $name] [list $iterm] 20.0] {
          if {[lsearch -exact $diodes $diode] >= 0} {
            lappend gates $iterm
            break
          }
        }
      }
    }
    if {[llength $gates]} {
      dict set loads $name $gates
      continue
    }
    # Diodes far from every gate protect none: they come off, the net is routed again, and
    # the round's antenna passes put a diode wherever the rule then breaks. On R26 the four
    # diodes of net38359 stayed on the driver's half when its gates moved behind a split in
    # the first round, and sign-off read them at 0.927 ns after the last round had moved the
    # one gate left, the split buffer, behind another.
    foreach iterm $diodes {
      set inst [$iterm getInst]
      puts "eco: [$inst getName] on $name comes off: over the slew limit, no gate within 20 um"
      odb::dbInst_destroy $inst
    }
    dict set ::slow_diode_nets $name [$block findNet $name]
  }
  set split 0
  dict for {name iterms} $loads {
    set iterms [lsort -unique $iterms]
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set iterms [concat $iterms [nearby_diodes $net $iterms 10.0]]
    lassign [[$driver getInst] getLocation] x0 y0
    lassign [pin_centroid $iterms] x1 y1
    lassign [free_location [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}] \
      [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]] x y
    set buffer [odb::dbInst_create $block $master [round_name eco_split]]
    set output [odb::dbNet_create $block "[$buffer getName]_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: [llength $iterms] loads of $name over the slew limit moved behind [$buffer getName]"
    incr split
    # The diodes left on the driver's half with no gate within 20 um protect none there and
    # only lengthen its wire: they come off, and the net is routed again. On R27 the four
    # diodes of net38359 stayed 570 um from its driver when the last round moved its gate,
    # and sign-off read them at 0.957 ns.
    set gates {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend gates $iterm
      }
    }
    set kept [nearby_diodes $net $gates 20.0]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && [lsearch -exact $kept $iterm] < 0} {
        puts "eco: [$inst getName] on $name comes off: no gate within 20 um after the split"
        odb::dbInst_destroy $inst
        dict set ::slow_diode_nets $name $net
      }
    }
  }
  puts "eco: $split nets halved for slew"
}
unset -nocomplain ::clock_network
split_slow_nets [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

# Put a diode beside every gate pin that breaks an antenna rule on the detailed routes
# The router lays some nets differently from their global routes, so the global-route
# repair misses them (268 nets on F6e2). Clock nets take no diode, by the cell lists.
set ::antenna_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
proc place_diodes {report} {
  set block [ord::get_db_block]
  unset -nocomplain ::clock_network
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diodes {}
  set skipped 0
  set swapped 0
  set net_name ""
  set pin_name ""
  set done [dict create]
  set channel [open $report r]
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
    # Give a clock pin a larger gate in place of a diode
    # A clkbuf_16 input has 0.852 um2 of gate against a clkbuf_8's 0.426 um2 and a clock
    # gate's 0.4065 um2 at CLK, so it halves the ratio of the leaf wire before it. On T43's
    # routes clock_pad_266/A and clock_pad_265/A read met3 ratios of 426.8 and 494.2 against
    # 400; swapped, both passed (trial T47). No clock gate is larger than sdlclkp_4, so its
    # CLK pin gets a clkbuf_16 beside it, which delays its branch by about 0.15 ns at ss.
    if {[is_clock_net $net]} {
      set pin [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
      set cell [[$inst getMaster] getName]
      if {$cell eq "sky130_fd_sc_hd__clkbuf_8" && $pin eq "A"} {
        $inst swapMaster $::antenna_buffer
        puts "eco: [$inst getName] on $net_name to clkbuf_16 for its gate area"
        incr swapped
        continue
      }
      if {[string match sky130_fd_sc_hd__sdlclkp_* $cell] && $pin eq "CLK"} {
        lassign [$inst getLocation] x y
        set buffer [clock_buffer $::antenna_buffer clock_antenna $x $y]
        [$buffer findITerm A] connect $net
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect [[$buffer findITerm X] getNet]
        puts "eco: $pin_name on $net_name behind [$buffer getName] for its gate area"
        incr swapped
        continue
      }
      incr skipped
      continue
    }
    set diode [odb::dbInst_create $block $diode_master [round_name eco_diode]]
    [$diode findITerm DIODE] connect $net
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes $diode
  }
  close $channel
  puts "eco: [llength $diodes] antenna diodes placed, $swapped clock pins given a clkbuf_16 gate, $skipped clock-net pins left without"
  return $diodes
}
set antenna_report $::block_dir/${output}_antenna_before.rpt
puts "eco: antenna nets on the routes: [check_antennas -report_file $antenna_report]"
place_diodes $antenna_report

# Find the new and resized cells and the nets on their pins
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
# Move apart the cells whose nitride poly cuts break the spacing rule when they abut
# Sign-off's npc.2 rule (0.27 um) read one marker on R25's products, at the only place in the
# block where a buf_1 abutted an and2_0 (place38962 and _93783_, at x 222.64 um); the 143
# abutting buf_1 pairs there are clean. The right-hand cell of each listed pair joins the
# changed cells, so that legalization puts it a site clear of its neighbours; its nets keep
# their wires, as a resized cell's do.
set ::npc_pairs {
  {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__and2_0}
  {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__buf_1}
}
proc npc_abutments {} {
  set block [ord::get_db_block]
  set listed [dict create]
  foreach pair $::npc_pairs {
    foreach master $pair {
      dict set listed $master 1
    }
  }
  set by_left [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $listed [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict set by_left "[$box yMin],[$box xMin]" $inst
      lappend cells $inst
    }
  }
  set moving {}
  foreach inst $cells {
    set box [$inst getBBox]
    set key "[$box yMin],[$box xMax]"
    if {[dict exists $by_left $key]} {
      set other [dict get $by_left $key]
      if {[lsearch -exact $::npc_pairs [list [[$inst getMaster] getName] [[$other getMaster] getName]]] >= 0} {
        puts "eco: [$other getName] moves off [$inst getName], whose nitride poly cut it abuts"
        lappend moving $other
      }
    }
  }
  return $moving
}
foreach inst [npc_abutments] {
  if {[lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}
proc cell_nets {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
# A net whose only change is a new diode keeps its wire
# The router wires a new pin onto a net that keeps its wire (trial T36, on R12's first
# round carried through: two diodes on _06134_ wired by 3 markers after iteration 0 and none
# after iteration 1, the net's antenna violation gone). Taking the wires off every diode's net rerouted long nets through the
# hub band south of the tracking macro, where their routes ripped up those of unchanged
# nets: R13's first round read 20,745 and 11,063 markers after iterations 0 and 1 with
# every net routed again (trial T31), 8,007 and 1,827 with the 130 diode-only nets kept
# (T37). Nets of resized cells, new buffers and padding changes are routed again.
proc diode_only {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $::masters $name]} {
      if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        return 0
      }
    } elseif {[dict get $::masters $name] ne [[$inst getMaster] getName]} {
      return 0
    }
  }
  return 1
}
# In a final round, the nets of resized cells keep their wires too, and only the nets on a
# new cell other than a diode are routed again
# The final round's resizes fall on long buffered nets across the hub: on R18's first-round
# products 20 resized cells put 54 more nets into the route, some over 500 um across and 14
# with guides past the tracking macro's south-west corner. With their wires taken off the
# round read 4,183 markers after iteration 0 and ended with 34 at that corner (R18). With
# those wires kept, 22 nets were routed again and the same round routed clean in 914 s
# (trial T55); the router joins a resized cell's new pins to the kept wire as it does a
# diode's, also where legalization has moved the wider cell (by up to 47.6 um there). The
# first round, which moves the tree's padding buffers, keeps only the diode-only nets' wires.
proc new_cell_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $::masters [$inst getName]] && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      return 1
    }
  }
  return 0
}
proc rerouted_nets {nets} {
  set rerouted [dict create]
  dict for {name net} $nets {
    if {$::final ? [new_cell_net $net] : ![diode_only $net]} {
      dict set rerouted $name $net
    }
  }
  return $rerouted
}
set nets [cell_nets $changed]
set all_nets [dict size $nets]
set nets [rerouted_nets $nets]
set kept [expr {$all_nets - [dict size $nets]}]
dict for {name net} $clock_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set nets $name $net
  }
}
dict for {name net} $::slow_diode_nets {
  dict set nets $name $net
}
puts "eco: [llength $changed] new or resized cells on $all_nets nets, $kept of them keeping their\
  wires (diodes[expr {$final ? " and resizes" : ""}] alone); [dict size $nets] nets to route again"

# Legalize the new and resized cells alone, each a site clear of its neighbours
# Placed abutting, R2's diodes and padding buffers took the pin access of the cells beside
# them (DRT-1231), as conb_1 does, which keeps the same padding. With the padding, R3's
# first round still stopped once, on a pin next to a diode.
proc legalize {changed} {
  set moving [dict create]
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set padded {}
  foreach inst $changed {
    lappend padded [sta::find_instance [$inst getName]]
  }
  if {[llength $padded]} {
    set_placement_padding -instances $padded -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
}
legalize $changed

# Route the changed nets again
# R2's retry after DRT-1231, which took the wires off every net of the cells in the 20 um
# bins within 10 um of a changed cell, rerouted 23,946 nets for longer than the first
# detailed route; R3's, within 2 um, still took 4,220.
proc nearby_nets {changed reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {5 * $dbu}]
  set reach [expr {round($reach * $dbu)}]
  set boxes [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        dict lappend boxes $x,$y [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set nets [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin && !$near} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin && !$near} {incr y} {
        if {![dict exists $boxes $x,$y]} {
          continue
        }
        foreach area [dict get $boxes $x,$y] {
          lassign $area x0 y0 x1 y1
          if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            set near 1
            break
          }
        }
      }
    }
    if {!$near} {
      continue
    }
    incr cells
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
# Route the changed nets alone, in every round
# Rounds that routed every signal net again from its guide when more than 150 nets changed
# took 3,288 s and 3,507 s on R7's routes and left 18 and 454 markers, in two spots of the
# hub (R7e); the final round's incremental route could not converge from those (8,377
# markers after five iterations). An incremental route of 779 changed nets on clean routes
# converged with no marker in 393 to 434 s (trials T6 and T7), and keeps the wires that the
# repairs were judged on. The global router gets the changed nets' wires off first, so that
# it gives them new guides.
# Nets named by an earlier try of this round, whose pins the router could not reach
set unroute_file $::block_dir/${output}_unroute.txt
if {[file exists $unroute_file]} {
  set channel [open $unroute_file r]
  set named [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  foreach name $named {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: $unroute_file names net $name, which the database lacks"
    }
    dict set nets $name $net
  }
  puts "eco: wires taken off [llength $named] nets that an earlier try named"
}
destroy_wires $nets
global_route -end_incremental -allow_congestion
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    incr unguided
    if {$unguided <= 10} {
      puts "eco: net [$net getName] has neither wire nor guide"
    }
  }
}
puts "eco: $unguided nets to route have no global route guide"
# A database with open nets or more markers than its input is never handed on: the round
# keeps its input as its output, so that the next stage starts from clean routes.
# A final round notes that it kept its input, since the next one would repeat it exactly.
proc keep_input {reason} {
  puts "eco: warning: $reason; this round's input is kept as its output"
  file copy -force $::block_dir/$::input.odb $::block_dir/$::output.odb
  if {$::final} {
    close [open $::block_dir/$::output.kept w]
  }
  exit 0
}
if {$unguided > 0} {
  keep_input "$unguided nets have no guide"
}
# Route the changed nets
# The router may take up to 20 iterations: on R7's routes a final round's 338 changed nets
# went from 8,398 markers to 157 in eight iterations, about two minutes each at the end
# (trial T14), and would not have ended clean in 12.
# Returns {1 message log} when the router stops, else {0 markers {}}.
proc route_changed {changed drc_report} {
  set_thread_count 12
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -droute_end_iter 20 -save_guide_updates -verbose 1
  } message]
  set text [utl::teeStringEnd]
  set_thread_count $::threads
  if {$failed} {
    return [list 1 $message $text]
  }
  set violations [drt::detailed_route_num_drvs]
  puts [format "eco: detailed route took %d s, %d violations" [expr {[clock seconds] - $start}] $violations]
  return [list 0 $violations {}]
}

# The nets to take the wires off when the router finds a pin without access point
# The router stops on such pins (DRT-1231), and may name more than one before it does: R8's
# first round named two RESET_B pins in its first try, and took three tries while only the
# first was named. R3's first round stopped on a register's RESET_B pin whose cell and net
# the ECO had not touched; with that net's wires off the pin was reached. If no named pin
# is found in the design, the nets of every cell within 2 um of a changed cell are named.
proc blocked_nets {text changed} {
  set block [ord::get_db_block]
  set nets {}
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      puts "eco: the router found no access point on $pin, of net [[$iterm getNet] getName]"
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {[llength $nets]} {
    return [lsort -unique $nets]
  }
  set nets [dict keys [nearby_nets $changed 2]]
  puts "eco: the router stopped on pins '[join [dict values $pins] ,]'; [llength $nets] nets within 2 um of a changed cell named"
  return $nets
}

# A round whose router stops on a pin without access point names the pin's net and ends
# with status 3, and make runs it again, taking that net's wires off with the changed
# nets' before the global route ends. A second detailed_route in the session that stopped
# did not converge: 7,379 markers after its first iteration on R7's routes (trial T13) and
# 9,293 with the clock rebalance (T12), against 2,913 when the same net's wires came off
# before the first call (T14).
lassign [route_changed $changed $::block_dir/${output}_drc.rpt] failed result text
if {$failed && [string match *DRT-1231* $result]} {
  set channel [open $unroute_file a]
  puts $channel [join [blocked_nets $text $changed] \n]
  close $channel
  puts "eco: the round ends to start again with those nets unrouted"
  exit 3
}
if {$failed} {
  keep_input "the router stopped ($result)"
}

# Route the nets at the router's last markers again, with their neighbours
# R11's first round routed 11,847 markers down to 5, all in one spot of about 45 x 18 um
# 30 um south of the tracking macro's halo, and its final round left 30; both kept their
# inputs, so the final database had none of the ECO's repairs. In trial T23 (R12's first
# round, 9 markers there, all shorts at the pins of one unchanged nand2_1) moving the
# round's new cells near the markers and routing the nets of every cell within 5 um again
# gave the same 9 markers: the net that crossed the pins, _32539_, has no pin near the spot,
# kept its wire and stayed fixed for the router. With the wires off the nets that the
# markers name as well (28 nets), the same database routed to no marker in 672 s (trial
# T25). Each pass takes the wires off the nets named in the marker report, the nets of
# every cell within 5 um of a marker and the nets whose guides pass within 5 um of one,
# and routes them again. A pass whose router stops, or that leaves more markers than it
# found, ends the round with its input kept. The guides count since markers also come in a
# macro's halo, where no cell stands: R15's final round and trial T48's left 11 and 5
# shorts at the tracking macro's south-west corner, and passes that took the wires off the
# 15 and 6 nets named there left the same markers. So did a pass over the 92 data nets
# with guides there (T49). With the two clock nets there freed as well, the same 5 markers
# routed to none in 1,492 s (T51), so clock nets are freed too, although the final round
# otherwise keeps the tree as routed.
proc marker_nets {report reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  set nets [dict create]
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
           $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
          keep_input "$report names net $name, which the database lacks"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
          dict set nets $name $net
        }
      }
    }
  }
  close $channel
  if {![llength $boxes]} {
    keep_input "$report gives no marker box"
  }
  set reach [expr {round($reach * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach &&
          [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set hit 0
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach &&
            [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
          set hit 1
          break
        }
      }
      if {$hit} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return $nets
}
proc clear_markers {changed drc_report pass markers} {
  set nets [marker_nets $drc_report 5.0]
  puts "eco: marker pass $pass: wires taken off [dict size $nets] nets at and around $markers markers"
  global_route -start_incremental
  destroy_wires $nets
  global_route -end_incremental -allow_congestion
  return [route_changed $changed $::block_dir/${::output}_drc_markers$pass.rpt]
}
set drc_report $::block_dir/${output}_drc.rpt
for {set pass 1} {$result > 0 && $pass <= 2} {incr pass} {
  set markers $result
  lassign [clear_markers $changed $drc_report $pass $markers] failed result
  if {$failed} {
    keep_input "the router stopped in marker pass $pass ($result)"
  }
  if {$result > $markers} {
    keep_input "marker pass $pass left $result violations, more than the $markers it found"
  }
  set drc_report $::block_dir/${output}_drc_markers$pass.rpt
}
if {$result > 0} {
  keep_input "the router left $result violations"
}
puts "eco: antenna nets after the ECO: [check_antennas]"
write_db $::block_dir/$output.odb

# Mend the antennas of the final routes in up to two passes of diodes
# Diodes placed for the previous routes miss what the reroute of the changed nets breaks,
# and one diode is not enough beside some long wires: trial T6's final round took R4c's
# 598 antenna nets to 112, 58 data-net pins among them, most with a diode beside the pin.
# Each pass routes only its diodes' nets, which keep their wires, and a pass that does not
# route clean is dropped.
# A data net that breaks the rule again after its diode was routed also has its wires taken
# off, so that the router lays it again with the diodes in place. The router wires a
# diode onto the nearest part of the kept wire, which may be on another layer than the
# piece that breaks the rule: on trial T55's routes a diode beside place34892 left that
# pin's met1 at a ratio of 480 through every later pass, and net38550 read 5,253 on met3
# with more diodes each pass, since each diode's own wire added to the area.
proc antenna_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: antenna report $report names net $name, which the database lacks"
      }
      if {![is_clock_net $net]} {
        dict set nets $name $net
      }
    }
  }
  close $channel
  return $nets
}
if {$final} {
  set previous [antenna_nets $antenna_report]
  for {set pass 1} {$pass <= 2} {incr pass} {
    set report $::block_dir/${output}_antenna_pass$pass.rpt
    puts "eco: antenna pass $pass: [check_antennas -report_file $report] nets"
    global_route -start_incremental
    set diodes [place_diodes $report]
    if {![llength $diodes]} {
      global_route -end_incremental -allow_congestion
      break
    }
    set again [dict create]
    dict for {name net} [antenna_nets $report] {
      if {[dict exists $previous $name]} {
        dict set again $name $net
      }
    }
    set previous [antenna_nets $report]
    legalize $diodes
    if {[dict size $again]} {
      puts "eco: antenna pass $pass: wires taken off [dict size $again] nets that break the rule\
        again: [join [dict keys $again] {, }]"
      destroy_wires $again
    }
    global_route -end_incremental -allow_congestion
    lassign [route_changed $diodes $::block_dir/${output}_drc_pass$pass.rpt] failed result
    if {$failed || $result > 0} {
      puts "eco: warning: antenna pass $pass did not route clean ($result); the database before it is kept"
      break
    }
    puts "eco: antenna nets after pass $pass: [check_antennas]"
    write_db $::block_dir/$output.odb
  }
}
