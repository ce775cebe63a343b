# acr_bank scan chains

source flow/acr_bank/setup.tcl
source flow/lib/physical.tcl
read_kit
read_db $::block_dir/3_place.odb
read_sdc $::func_sdc
apply_kit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the clock port behind a clock pin, walking up through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: no clock port behind [[$iterm getInst] getName]"
}

# Return the net that a port sees inside the block, through its port buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: port $name missing or unconnected"
  }
  return [$bterm getNet]
}

# Find the scan flip-flops by their scan data pin, and sort them by clock
set domains {core_clk {} hclk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan: [$inst getName] is clocked from $port"
  }
  dict lappend domains $port $inst
}
puts "scan: [llength [dict get $domains core_clk]] core_clk and [llength [dict get $domains hclk]] hclk flip-flops"

# Order flip-flops in a snake of horizontal bands, from north to south
# Bands one placement row pitch apart alternate in direction, so that each link is short.
proc snake {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {-($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut the core_clk flip-flops into seven strips of equal count from west to east
set core_chains 7
set keyed {}
foreach inst [dict get $domains core_clk] {
  lassign [$inst getLocation] x y
  lappend keyed [list $x $inst]
}
set by_x {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend by_x [lindex $item 1]
}
set total [llength $by_x]
set band [expr {round(20.0 * $dbu)}]
set chains {}
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $total / $core_chains}]
  set last [expr {($i + 1) * $total / $core_chains - 1}]
  lappend chains [snake [lrange $by_x $first $last] $band]
}
lappend chains [snake [dict get $domains hclk] $band]

# Keep a synchroniser's first stage off the end of a chain
# Its output may be metastable when the chain is unloaded, so the last flip-flop of the chain
# that is no first stage moves to the end. Several first stages may lie next to each other at
# the end, as in R29's hclk chain (unlinked_sync, then ack_sync).
# The database escapes the brackets of a name (meta\[0\]), so the names are matched with the
# escapes taken off: matched as stored, R29's hclk chain ended on u_bridge.unlinked_sync.meta[0],
# and sign-off's crossings check failed there.
set first_stage {^(core_reset|u_bridge\.[a-z_]+_sync)\.meta(\[[0-9]+\])?\$}
proc is_first_stage {inst} {
  return [regexp $::first_stage [string map {\\ {}} [$inst getName]]]
}
set ordered {}
set first_stages 0
foreach chain $chains {
  foreach inst $chain {
    incr first_stages [is_first_stage $inst]
  }
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [is_first_stage [lindex $chain $last]]} {
    incr last -1
  }
  if {$last >= 0 && $last < [llength $chain] - 1} {
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  }
  if {[is_first_stage [lindex $chain end]]} {
    error "scan: chain ends on [[lindex $chain end] getName]"
  }
  lappend ordered $chain
}
set chains $ordered
# The RTL has the core reset's synchroniser and five in the bridge: finding none means that
# the names no longer match, and the guard above would pass every chain unseen.
if {$first_stages == 0} {
  error "scan: no synchroniser first stage found among the chains' flip-flops"
}
puts "scan: $first_stages synchroniser first stages kept off the chains' ends"

# Drive every scan enable pin from scan_en through a tree of buffers
set enables {}
foreach chain $chains {
  foreach inst $chain {
    lappend enables [$inst findITerm SCE]
  }
}
set buffers [buffer_tree [port_net scan_en] $enables 32 [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] scan_enable]

# Replace the tie cell in front of scan_out by the chain's last flip-flop
# A tie cell that drives nothing else afterwards is removed.
proc connect_scan_out {index net} {
  set port_net [port_net "scan_out\[$index\]"]
  set driver [$port_net getFirstOutput]
  set tie ""
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    set tie [$driver getInst]
    $driver disconnect
    [[ord::get_db_block] findBTerm "scan_out\[$index\]"] connect $net
  } elseif {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    set tie_driver [$tie_net getFirstOutput]
    if {$tie_driver eq "NULL" || [[[$tie_driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      error "scan: scan_out\[$index\] is not tied off"
    }
    set tie [$tie_driver getInst]
    $input disconnect
    $input connect $net
  } else {
    error "scan: scan_out\[$index\] is not tied off"
  }
  set loads 0
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set other [$iterm getNet]
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} {
        incr loads
      }
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $tie
  }
}

# Stitch each chain from scan_in through the flip-flops to scan_out
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_${index}_[$inst getId]"]
      $output connect $net
    }
    set previous [$output getNet]
  }
  connect_scan_out $index $previous
  puts [format "scan: chain %d  %5d flip-flops  %-40s .. %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
puts "scan: scan_en drives [llength $enables] scan enable pins through $buffers buffers"

# Check the core_clk chains against each other
set lengths {}
foreach chain [lrange $chains 0 [expr {$core_chains - 1}]] {
  lappend lengths [llength $chain]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan: core_clk chains %d to %d flip-flops, %.2f%% apart" $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $shortest}]]
if {$longest > 1.05 * $shortest} {
  error "scan: core_clk chains differ by more than 5%"
}

# Write the chain list for the scan shift test
set channel [open $::block_dir/3_scan.chains w]
set index 0
foreach chain $chains {
  puts $channel "chain $index [lindex [dict keys $domains] [expr {$index < $core_chains ? 0 : 1}]] [llength $chain]"
  incr index
}
close $channel

# Give each scan port a buffer of its own
# The scan inputs were unread until now, so the port buffering after synthesis skipped them, and a
# scan_out whose tie cell sat on the port has the chain's last flip-flop on the pin.
set port_buffers 0
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
foreach direction {in out} {
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set bterm [$block findBTerm "scan_${direction}\[$index\]"]
    set net [$bterm getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[string match sky130_fd_sc_hd__*buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {$buffered} {
      continue
    }

    # Put the buffer between the pin and the rest of the net
    set buffer [odb::dbInst_create $block $buffer_master "scan_port_buffer_${direction}_$index"]
    set inner [odb::dbNet_create $block "scan_port_net_${direction}_$index"]
    if {$direction eq "in"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }
}
puts "scan: $port_buffers scan ports buffered"

# Buffer the scan enable and the new links, then legalize
global_connect
estimate_parasitics -placement
repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::conb_padding -right $::conb_padding
detailed_placement
optimize_mirroring
check_placement
write_db $::block_dir/3_scan.odb

# Report setup at the slow corner with the chains in place
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
