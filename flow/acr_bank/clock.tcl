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

# Split the registers of each clock gate into groups of at most 80 by location
# The tree builder balances the gates against each other as one tree. The estimator's
# single gate had nearly 3,000 registers and a subtree two levels deeper than any other,
# and every other gate was delayed by buffer chains to match it. Copies of the gate,
# each with the same enable and test enable, give every gate a subtree of equal depth.
set gate_registers 80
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
  set groups [split_by_location $registers $gate_registers]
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
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::conb_padding -right $::conb_padding
detailed_placement

# Take the SRAM clock pins off core_clk
# The tree builder would otherwise give the macros a tree of their own, balanced apart
# from the registers, so they are hung on the register tree after it is built.
set sram_clocks {}
foreach inst [block_macros] {
  set pin [$inst findITerm clk0]
  $pin disconnect
  lappend sram_clocks $pin
}

# Build the tree from the south-west pin
# Clusters of up to 40 sinks within 150 um take a level off the tree, and so 0.3 ns of
# latency. The gates go on a tree of their own, in clusters of up to 20 within 600 um: the
# default of 4 gave that tree uneven branches, which the tree builder then evened out with
# chains of delay buffers up to 0.3 ns past the latest register. The tree builder's dummy
# loads are inverters outside the clock cell list.
clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 150 \
  -macro_clustering_size 20 -macro_clustering_max_diameter 600 \
  -distance_between_buffers 400 -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]

# Drive the trunk from a root buffer beside the pin
# Otherwise the port's own driver charges the whole wire to the root of the tree.
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 3.0}]
insert_buffer -buffer_cell $::clock_root_buffer -net core_clk -location [list $pin_x $pin_y] \
  -buffer_name core_clk_pin_buffer -net_name core_clk_trunk
set pin_buffer [[lindex [[$block findNet core_clk] getITerms] 0] getInst]
puts "clock: [$pin_buffer getName] drives the trunk from the pin"

# Hang each SRAM clock pin on the nearest ungated leaf net that drives registers
set leaves [register_leaf_nets [$block findNet core_clk]]
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "clock: %s clk0 on %s, %.0f um from its buffer" [[$pin getInst] getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Give the trunk, every net of the ungated tree above its leaves, the double width and spacing rule
set trunk 0
foreach net [clock_tree_nets [$block findNet core_clk]] {
  if {$net ni $leaves && [$net getName] ne "core_clk"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "clock: clock_trunk rule on $trunk trunk nets"

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Put the sinks that arrive more than the skew target ahead of the latest behind one more buffer
# Sinks beside the branch buffers and under the shallower gate subtrees arrive up to
# 0.75 ns early and would set the skew alone. One buffer adds about 0.25 ns, so up to three
# rounds are made. The buffers are named, because the generated names of bracketed gate
# nets crash insert_buffer.
set skew_target 0.45
for {set round 1} {$round <= 3} {incr round} {
  set sinks [clock_sinks [$block findNet core_clk]]
  set arrivals [sink_arrivals $sinks]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early {}
  dict for {iterm arrival} $arrivals {
    if {$arrival < $latest - $skew_target} {
      dict lappend early [[$iterm getNet] getName] [sta::find_pin [pin_name $iterm]]
    }
  }
  if {![dict size $early]} {
    break
  }
  set padded 0
  dict for {net pins} $early {
    lassign [[[[$block findNet $net] getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell [lindex $::clock_buffers 0] -net [sta::find_net $net] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_pad -net_name clock_pad_net
    incr padded [llength $pins]
  }
  puts "clock: round $round, $padded early sinks on [dict size $early] leaves padded"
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
