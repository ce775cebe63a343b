# acr_bank trial clock tree

source flow/acr_bank/setup.tcl
source flow/lib/physical.tcl
read_kit
read_db $::block_dir/3_place.odb
read_sdc $::func_sdc
apply_kit
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Define the trunk rule at twice the minimum width and spacing on the clock layers
set widths {}
set spacings {}
foreach name $::clock_layers {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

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
# Clusters of up to 40 sinks within 150 um take a level off the tree, and so 0.3 ns of latency.
clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 150 -apply_ndr none
set_propagated_clock [all_clocks]

# Drive the trunk from a root buffer beside the pin
# Otherwise the port's own driver charges the whole wire to the root of the tree.
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set pin_y [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron]) + 3.0}]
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
    [$best getName] [expr {$best_distance / 1000.0}]]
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

# Return the late rising arrival at each sink, in ns, at the slow corner with the 5% derate
proc sink_arrivals {sinks} {
  sta::find_timing_cmd 1
  set arrivals {}
  foreach iterm $sinks {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    dict set arrivals $iterm [sta::time_sta_ui [$path arrival]]
  }
  return $arrivals
}

# Collect the core_clk sinks, SRAM clock pins included
report_clock_latency -clocks core_clk
set sinks [clock_sinks [$block findNet core_clk]]
set arrivals [sink_arrivals $sinks]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]

# Put the sinks that arrive more than the skew target ahead of the latest behind one more buffer
# A few sinks hang high in the tree, beside its branch buffers, and would set the skew alone.
# The buffers are named, because the generated names of bracketed gate nets crash insert_buffer.
set skew_target 0.45
set early {}
dict for {iterm arrival} $arrivals {
  if {$arrival < $latest - $skew_target} {
    dict lappend early [[$iterm getNet] getName] [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set padded 0
dict for {net pins} $early {
  lassign [[[[$block findNet $net] getFirstOutput] getInst] getLocation] x y
  insert_buffer -buffer_cell [lindex $::clock_buffers 0] -net [sta::find_net $net] -load_pins $pins \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_pad -net_name clock_pad
  incr padded [llength $pins]
}
puts "clock: $padded early sinks on [dict size $early] leaves padded"
detailed_placement
check_placement
write_db $::block_dir/4_cts_trial.odb
estimate_parasitics -placement

# Measure the latency and skew over every sink
set sinks [clock_sinks [$block findNet core_clk]]
set arrivals [sink_arrivals $sinks]
set latest -1e9
set earliest 1e9
dict for {iterm arrival} $arrivals {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$arrival > $latest} {
    set latest $arrival
    set latest_name $name
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_name $name
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    puts [format "clock: %-40s latency %.3f ns" $name $arrival]
  }
}
set skew [expr {$latest - $earliest}]
puts [format "clock: %d core_clk sinks" [llength $sinks]]
set latency_budget 3.5
set skew_budget 0.6
puts [format "clock: latest   %.3f ns at %s (budget %.1f ns)" $latest $latest_name $latency_budget]
puts [format "clock: earliest %.3f ns at %s" $earliest $earliest_name]
puts [format "clock: skew     %.3f ns (budget %.1f ns)" $skew $skew_budget]
report_clock_skew -setup

# Report setup after the tree, raw
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -format end

if {$latest > $latency_budget || $skew > $skew_budget} {
  puts "clock: trial tree over budget"
  exit 1
}
