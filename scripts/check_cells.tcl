# Cell list check

source scripts/check_lib.tcl

run_check cells {
  read_design [setting CHECK_DESIGN $::block_dir/6_final.odb]
  set block [ord::get_db_block]
  set dont_use [cell_list dont_use]
  set clock_cells [cell_list clock]
  set hold_cells [cell_list hold]

  # Count the masters in use
  array set uses {}
  foreach inst [$block getInsts] {
    incr uses([[$inst getMaster] getName])
  }
  puts "cells: [array size uses] masters in use"

  # Find dont-use cells anywhere
  foreach master [lsort [array names uses]] {
    if {$master in $dont_use} {
      miss "$uses($master) instances of dont-use $master"
    }
  }

  # Walk each clock network from its port
  foreach port [setting CHECK_CLOCKS {core_clk hclk}] {
    lassign [clock_network $port] nets cells sinks others
    puts "cells: $port network has [llength $nets] nets, [llength $cells] buffers, inverters and gates, [llength $sinks] sinks"
    array unset tree
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      lappend tree($master) [$inst getName]
    }
    foreach master [lsort [array names tree]] {
      set tree($master) [lsort -dictionary $tree($master)]
      puts [format "cells:   %-32s %5d" $master [llength $tree($master)]]
      if {$master ni $clock_cells} {
        miss "$port network has [llength $tree($master)] $master outside the clock list (first [lindex $tree($master) 0])"
      }
    }
    foreach iterm $others {
      miss "$port reaches [instance_pin_name $iterm] ([[[$iterm getInst] getMaster] getName]), which is neither a clock cell nor a register clock pin"
    }
  }

  # Check the hold repair buffers
  # repair_timing -hold names each buffer it inserts hold<N>, and nothing else in
  # the flow uses that prefix, so the names find them without a pre-repair netlist.
  array unset hold
  set hold_count 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend hold([[$inst getMaster] getName]) [$inst getName]
      incr hold_count
    }
  }
  puts "cells: $hold_count hold repair buffers"
  foreach master [lsort [array names hold]] {
    set hold($master) [lsort -dictionary $hold($master)]
    puts [format "cells:   %-32s %5d" $master [llength $hold($master)]]
    if {$master ni $hold_cells} {
      miss "[llength $hold($master)] hold buffers are $master, outside the hold list (first [lindex $hold($master) 0])"
    }
  }
}
