# acr_bank clock tree

# The trial tree is built on the placement alone; cts.tcl sets clock_stage to final
# and builds the same tree on the scan-stitched placement before its repairs.
if {![info exists ::clock_stage]} {
  set ::clock_stage trial
}
source flow/acr_bank/setup.tcl
source flow/lib/physical.tcl
read_kit
if {$::clock_stage eq "trial"} {
  read_db $::block_dir/3_place.odb
} else {
  read_db $::block_dir/3_scan.odb
}
read_sdc $::func_sdc
apply_kit
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Define the trunk rule at twice the minimum width and spacing on the clock layers
set widths {}
set spacings {}
foreach name $::clock_layers {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

# Split the registers of each clock gate into groups of up to 20 within 100 um
# The estimator's single gate has nearly 3,000 registers. Copies of the gate, each with
# the same enable and test enable, give every group one gate and one leaf buffer beside
# it. Groups of 40 within 150 um made each copy drive two to five leaves over long wires
# (gate_copy152 at 0.69 ns with 92 fF, run F6e2).
set gate_registers 20
set gate_span [expr {round(100 * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers $iterm
    }
  }
  set groups [split_by_location $registers $gate_registers $gate_span]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK GATE SCE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }

    # Place each gate at the centroid of its registers
    lassign [pin_centroid $group] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
}
puts "clock: [llength $gates] clock gates, $copies copies added, each beside its registers"

# Drive every group of up to 20 registers within 100 um from a leaf buffer
# Gated and free registers get the same leaf. The SRAM clock pins join the free
# registers beside them, so that no macro has a tree of its own. Leaves of 40 within
# 150 um left 3,201 of 8,102 sinks over the 150 ps clock-pin slew limit at tt (placement
# parasitics, trial ck1800); leaves of 20 within 100 um left none, worst 144 ps, for
# 0.10 ns more insertion (3.836 ns against 3.734 ns, trial ck3).
set leaf_size 20
set leaf_span [expr {round(100 * $dbu)}]
set leaf_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set taps {}
set free_sinks {}
foreach iterm [[$block findNet core_clk] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
    lappend taps $iterm
  } else {
    lappend free_sinks $iterm
  }
}
set leaves 0
foreach tap $taps {
  set gated_net [[[$tap getInst] findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers $iterm
    }
  }
  foreach input [drive_groups $registers $leaf_size $leaf_span $leaf_buffer clock_leaf] {
    $input connect $gated_net
    incr leaves
  }
}
set free_leaves [drive_groups $free_sinks $leaf_size $leaf_span $leaf_buffer clock_leaf]
incr leaves [llength $free_leaves]
lappend taps {*}$free_leaves
puts "clock: $leaves leaf buffers, [llength $taps] gates and free leaves on the trunk"

# Drive the taps from region buffers
# Regions of 12 taps within 600 um loaded a region buffer with up to 0.36 pF, so that it
# took 0.7 ns and left 0.2 ns more on its wires at the latest sink (F6e2). Within 300 um
# the load stays near that of a leaf buffer.
set region_size 12
set region_span [expr {round(300 * $dbu)}]
set trunk_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set regions [drive_groups $taps $region_size $region_span $trunk_buffer clock_region]
set trunk_nets {}
foreach input $regions {
  lappend trunk_nets [[[$input getInst] findITerm X] getNet]
}

# Drive every region from the pin through its own chain of repeaters
# Each chain starts beside the pin buffer, which then drives only repeater inputs. At the
# slow corner most of a clkbuf_16 stage is its own delay (about 0.35 ns at 0.35 ns input
# slew), so long stages are faster: 1.1 mm took 0.62 ns a stage (F4), 2 mm 0.80 to 0.95 ns.
# On F4's placement the trial tree's latest sink reads 3.734, 3.727 and 3.689 ns at 1.8,
# 2.0 and 2.4 mm (trials ck1800, ck2000, ck2400), against 3.911 ns for F4's own tree at
# 1.1 mm. 1.8 mm keeps the slew at a repeater input near 0.5 ns, since global routes
# already brought a region input of F4 to 0.82 ns against the 0.75 ns limit.
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[[$block getCoreArea] yMin] + 3 * $dbu}]
set pin_buffer [clock_buffer $trunk_buffer core_clk_pin_buffer $pin_x $pin_y]
[$pin_buffer findITerm A] connect [$block findNet core_clk]
set pin_net [[$pin_buffer findITerm X] getNet]
lappend trunk_nets $pin_net
foreach input $regions {
  $input connect $pin_net
}
set repeater_distance [expr {round(1800 * $dbu)}]
set repeated [repeat_long_wires $pin_net $repeater_distance $trunk_buffer clock_repeater]
lappend trunk_nets {*}$repeated

# Drive the chains of the near regions through fan buffers beside the pin
# They are padded to the far ones later in any case, and the pin buffer then drives
# only the chains that set the insertion delay.
set near_distance [expr {round(2000 * $dbu)}]
set near {}
set far 0
foreach input $regions {
  lassign [$input getAvgXY] found x y
  set start [[[$input getNet] getFirstOutput] getInst]
  while {[[[[$start findITerm A] getNet] getFirstOutput] getInst] ne $pin_buffer} {
    set start [[[[$start findITerm A] getNet] getFirstOutput] getInst]
  }
  if {abs($x - $pin_x) + abs($y - $pin_y) < $near_distance} {
    lappend near [$start findITerm A]
  } else {
    incr far
  }
}
set fans [drive_groups $near 8 0 $trunk_buffer clock_fan]
foreach input $fans {
  $input connect $pin_net
  lappend trunk_nets [[[$input getInst] findITerm X] getNet]
}
puts "clock: [llength $regions] regions, $far far ones on the pin buffer, [llength $fans] fan buffers,\
  [llength $repeated] repeaters at most [expr {$repeater_distance / $dbu}] um apart"

# Share the chain starts among pin buffers of up to 26 loads each
# A single pin buffer drove 31 chain starts at 0.42 ns (F6e2). Every pin buffer sits beside
# the pin and is driven by the port itself, whose buf_4 driver took 0.27 ns into eight of
# them (trial ckA), so there are only as many as 76 chain starts need.
set starts {}
foreach iterm [$pin_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend starts $iterm
  }
}
set pin_buffers [drive_groups $starts 26 0 $trunk_buffer core_clk_pin_buffer]
foreach input $pin_buffers {
  $input connect [$block findNet core_clk]
  lappend trunk_nets [[[$input getInst] findITerm X] getNet]
}
set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $pin_net]
odb::dbInst_destroy $pin_buffer
odb::dbNet_destroy $pin_net
puts "clock: [llength $pin_buffers] pin buffers on the port"

# Receive every long trunk wire on a pair of clkinv_16
# A long wire that reaches a buffer's input on met3 before it meets its driver on met4
# breaks the met3 side-area ratio of 400: on R8 34 trunk nets did, up to 2,363 against
# the 0.852 um2 gate of a clkbuf_16 input (clock_repeater_149_net into clock_region_76/A),
# and clock nets take no diode. A clkinv_16 input has 4.608 um2 of gate, which brings that
# worst ratio to 437 and every ratio up to 2,163 under 400 (about 1.09 mm of met3 on the
# receiver's side of the wire). At the slow corner the pair is
# also 0.13 to 0.26 ns faster than a clkbuf_16 (0.3 to 0.9 ns input slew, 0.15 to 0.35 pF
# load), for 0.033 pF more on the wire before it. Repeaters and region buffers whose
# driver stands more than pair_distance away become pairs; chain starts beside the pin
# buffers stay clkbuf_16, so that the pin buffers' loads stay as they were.
set pair_distance [expr {round(200 * $dbu)}]
set inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set paired {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_(repeater|region)_} [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] dx dy
  if {abs($x - $dx) + abs($y - $dy) >= $pair_distance} {
    lappend paired $inst
  }
}
foreach inst $paired {
  set name [$inst getName]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set first [odb::dbInst_create $block $inverter ${name}_in]
  set middle [odb::dbNet_create $block ${name}_in_net]
  $middle setSigType CLOCK
  [$first findITerm A] connect $input
  [$first findITerm Y] connect $middle
  set second [odb::dbInst_create $block $inverter $name]
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  foreach cell [list $first $second] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}
puts "clock: [llength $paired] repeaters and region buffers made clkinv_16 pairs"

# Give the trunk the double width and spacing rule
# The placement estimate has no rule width, and route.tcl takes the rule off again before
# global routing, so the trunk delays above are those of a minimum-width wire.
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: clock_trunk rule on [llength $trunk_nets] trunk nets"

# Build the hclk tree
clock_tree_synthesis -clk_nets hclk -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 150 \
  -distance_between_buffers 400 -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::conb_padding -right $::conb_padding
detailed_placement
estimate_parasitics -placement

# Delay the early branches
set pad_buffer [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
set arrivals [lsort -real -stride 2 -index 1 [sink_arrivals [clock_sinks [$block findNet core_clk]]]]
puts [format "clock: before padding latest %.3f ns at %s, earliest %.3f ns" [lindex $arrivals end] \
  [pin_name [lindex $arrivals end-1]] [lindex $arrivals 1]]
for {set round 1} {$round <= 6} {incr round} {
  set padded [pad_early_branches [$block findNet core_clk] $pad_buffer $::pad_margin $::pad_step clock_pad]
  puts "clock: round $round, $padded padding buffers"
  if {!$padded} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# Report the latency and skew over every sink
report_clock_latency -clocks core_clk
set sinks [clock_sinks [$block findNet core_clk]]
set arrivals [sink_arrivals $sinks]
set latest -1e9
set earliest 1e9
dict for {iterm arrival} $arrivals {
  if {$arrival > $latest} {
    set latest $arrival
    set latest_name [pin_name $iterm]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_name [pin_name $iterm]
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    puts [format "clock: %-40s latency %.3f ns" [pin_name $iterm] $arrival]
  }
}
set skew [expr {$latest - $earliest}]
set latency_budget 3.5
set skew_budget 0.6
puts [format "clock: %d core_clk sinks" [llength $sinks]]
puts [format "clock: latest   %.3f ns at %s (budget %.1f ns)" $latest $latest_name $latency_budget]
puts [format "clock: earliest %.3f ns at %s" $earliest $earliest_name]
puts [format "clock: skew     %.3f ns (budget %.1f ns)" $skew $skew_budget]

# Keep the trial tree and judge it against the budget
if {$::clock_stage eq "trial"} {
  write_db $::block_dir/4_cts_trial.odb
  report_worst_slack -max
  report_tns -max
  report_checks -path_delay max -group_path_count 5 -format end
  if {$latest > $latency_budget || $skew > $skew_budget} {
    puts "clock: trial tree over budget"
    exit 1
  }
}
