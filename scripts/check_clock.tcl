# core_clk insertion delay and skew

source scripts/check_lib.tcl

run_check clock {
  set latency_limit 3.5
  set skew_limit 0.6
  read_design [setting CHECK_DESIGN $::block_dir/4_cts_trial.odb]
  read_constraints
  apply_kit

  # Annotate extracted parasitics where given, else estimate them from placement
  set spef [setting CHECK_SPEF ""]
  if {$spef ne ""} {
    read_spef -corner slow [need_file $spef]
    puts "clock: parasitics from $spef"
  } else {
    estimate_parasitics -placement
    puts "clock: parasitics estimated from placement"
  }

  # Collect the sinks by tracing the tree from the port
  lassign [clock_network core_clk] nets cells sinks others
  if {![llength $sinks]} {
    error "no core_clk sinks found"
  }
  puts "clock: [llength $sinks] core_clk sinks behind [llength $cells] tree cells"

  # Read the late arrival of the rising edge at each sink
  # Of the two corners loaded, the slow one gives the latest arrival, with the SDC's 5% derate.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set latest -1
  set earliest 1e9
  set farthest -1
  set macro_lines {}
  foreach iterm $sinks {
    set name [instance_pin_name $iterm]
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} {
      error "no clock arrival at $name ($arrival)"
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_name $name
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_name $name
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name $name
      set farthest_arrival $arrival
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_lines [format "clock:   %-36s %.3f ns" $name $arrival]
    }
  }

  # Report the SRAM pins and the extremes
  puts "clock: SRAM clock pins"
  foreach line [lsort $macro_lines] {
    puts $line
  }
  set skew [expr {$latest - $earliest}]
  puts [format "clock: latest sink   %s at %.3f ns" $latest_name $latest]
  puts [format "clock: earliest sink %s at %.3f ns" $earliest_name $earliest]
  puts [format "clock: farthest sink %s, %.0f um from the pin, at %.3f ns" $farthest_name $farthest $farthest_arrival]
  puts [format "clock: insertion delay %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
    $latest $latency_limit $skew $skew_limit]
  if {$latest > $latency_limit} {
    miss [format "insertion delay %.3f ns above %.1f ns at %s" $latest $latency_limit $latest_name]
  }
  if {$skew > $skew_limit} {
    miss [format "skew %.3f ns above %.1f ns" $skew $skew_limit]
  }
}
