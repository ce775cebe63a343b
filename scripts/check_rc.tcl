# Layer RC table against extraction

source scripts/check_lib.tcl

# Read the slow or fast values of the layer RC table
proc read_layer_rc {path corner} {
  set table {}
  set channel [open [need_file $path] r]
  foreach line [split [read $channel] \n] {
    if {![string match set_layer_rc* $line]} {
      continue
    }
    if {[regexp {^set_layer_rc -corner (\S+) -layer (\S+) -capacitance (\S+) -resistance (\S+)$} $line -> name layer c r]} {
      if {$name eq $corner} {
        dict set table $layer [list $c $r]
      }
    } elseif {[regexp {^set_layer_rc -corner (\S+) -via (\S+) -resistance (\S+)$} $line -> name via r]} {
      if {$name eq $corner} {
        dict set table $via [list 0 $r]
      }
    } else {
      close $channel
      error "$path: cannot read '$line'"
    }
  }
  close $channel
  return $table
}

# Return the cut layer and the number of cuts of a via shape
proc via_cuts {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  if {[info exists ::via_cuts($via)]} {
    return $::via_cuts($via)
  }
  set layer ""
  set cuts 0
  foreach box [$via getBoxes] {
    set box_layer [$box getTechLayer]
    if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
      set layer [$box_layer getName]
      incr cuts
    }
  }
  if {!$cuts} {
    error "via [$via getName] has no cut"
  }
  set ::via_cuts($via) [list $layer $cuts]
  return $::via_cuts($via)
}

run_check rc_[setting CHECK_CORNER slow] {
  set capacitance_limit 5.0
  set resistance_limit 10.0
  read_design [setting CHECK_DESIGN $::block_dir/6_final.odb]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layers {met1 met2 met3 met4}
  set vias {mcon via via2 via3}

  # Leave out supply and clock nets, which the table does not estimate
  set clock_nets {}
  foreach port [setting CHECK_CLOCKS {core_clk hclk}] {
    foreach net [lindex [clock_network $port] 0] {
      dict set clock_nets $net 1
    }
  }
  set signal_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $clock_nets $net]} {
      lappend signal_nets $net
    }
  }
  if {![llength $signal_nets]} {
    error "no routed signal nets"
  }
  puts "rc: [llength $signal_nets] routed signal nets, [dict size $clock_nets] clock nets left out"

  # Method: extract each corner with its rules, one resistor segment for each wire shape and
  # via, and give each layer the resistance and ground capacitance of its own segments and
  # the coupling capacitance at its own nodes, counted on both nets as if grounded, as the
  # table's figure is. The table's estimate for a layer is its value times the signal wire
  # length on that layer, and for a via its resistance per cut over the cuts.
  set corner [setting CHECK_CORNER slow]
  set rules_name [dict get {slow max fast min} $corner]
  set table [read_layer_rc $::kit_dir/layer_rc.tcl $corner]
  foreach name [concat $layers $vias] {
    if {![dict exists $table $name]} {
      error "$::kit_dir/layer_rc.tcl has no $corner value for $name"
    }
  }
  set rules [need_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules_name.calibre]

  # Give the cut layers the kit's nominal resistance per cut, as sign-off's extraction does at
  # every corner (its SPEF of F6e2 holds 2 x 9.3 ohm of mcon on a two-via net at ss and ff).
  # The platform LEF that the flow reads carries none, so the extraction would hold no vias.
  set cut_lef [need_file $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
  set channel [open $cut_lef r]
  set layer_name ""
  set cuts {}
  while {[gets $channel line] >= 0} {
    regexp {^LAYER\s+(\S+)} $line -> layer_name
    if {$layer_name in $vias && [regexp {^\s+RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
      dict set cuts $layer_name $ohms
    }
  }
  close $channel
  foreach name $vias {
    if {![dict exists $cuts $name]} {
      error "no resistance per cut for $name in [file tail $cut_lef]"
    }
    [[[ord::get_db] getTech] findLayer $name] setResistance [dict get $cuts $name]
  }
  puts "rc: resistance per cut from [file tail $cut_lef]: $cuts"
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules -max_res 0 -no_merge_via_res
  puts "rc: extracted the $corner corner with [file tail $rules]"

  # Sum length, resistance and capacitance by layer
  foreach name [concat $layers $vias] {
    foreach key {length resistance capacitance estimate_r estimate_c count} {
      set sum($name,$key) 0.0
    }
  }
  set node_layer {}
  set net_total 0.0
  foreach net $signal_nets {
    set wire [$net getWire]
    set net_total [expr {$net_total + [$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    foreach rseg [$net getRSegs] {
      set shape [$wire getShape [$rseg getShapeId]]
      set resistance [$rseg getResistance 0]
      if {[$shape isVia]} {
        lassign [via_cuts $shape] name cuts
        if {![info exists sum($name,count)]} {
          foreach key {resistance capacitance count estimate_r} {
            set sum($name,$key) 0.0
          }
        }
        set sum($name,count) [expr {$sum($name,count) + 1}]
        if {$name in $vias} {
          set sum($name,estimate_r) [expr {$sum($name,estimate_r) + 1000.0 * [lindex [dict get $table $name] 1] / $cuts}]
        }
      } else {
        set name [[$shape getTechLayer] getName]
        if {![info exists sum($name,length)]} {
          foreach key {length resistance capacitance} {
            set sum($name,$key) 0.0
          }
        }
        set sum($name,length) [expr {$sum($name,length) + [$shape getLength] / double($dbu)}]
      }
      set sum($name,resistance) [expr {$sum($name,resistance) + $resistance}]
      set sum($name,capacitance) [expr {$sum($name,capacitance) + [$rseg getCapacitance 0 0.0]}]
      dict set node_layer [[$rseg getTargetCapNode] getId] $name
    }
  }

  # Count coupling capacitance on the layer of each of its nodes
  set unplaced 0.0
  set net_ids {}
  foreach net $signal_nets {
    dict set net_ids [$net getId] 1
  }
  foreach segment [$block getCCSegs] {
    set value [$segment getCapacitance 0]
    foreach node [list [$segment getSourceCapNode] [$segment getTargetCapNode]] {
      if {![dict exists $net_ids [[$node getNet] getId]]} {
        continue
      }
      if {[dict exists $node_layer [$node getId]]} {
        set name [dict get $node_layer [$node getId]]
        set sum($name,capacitance) [expr {$sum($name,capacitance) + $value}]
      } else {
        set unplaced [expr {$unplaced + $value}]
      }
    }
  }

  # Compare each layer with the table
  set counted 0.0
  foreach key [array names sum *,capacitance] {
    set counted [expr {$counted + $sum($key)}]
  }
  puts [format "rc: capacitance on the layers %.1f fF, at pin nodes %.1f fF, net totals %.1f fF" \
    $counted $unplaced $net_total]
  if {abs($counted + $unplaced - $net_total) > 0.01 * $net_total} {
    error [format "layer capacitance %.1f fF does not add up to the net totals %.1f fF" [expr {$counted + $unplaced}] $net_total]
  }
  puts [format "rc: %-5s %10s %12s %12s %7s %12s %12s %7s" layer "length um" "table fF" "extract fF" "C %" "table ohm" "extract ohm" "R %"]
  foreach name $layers {
    lassign [dict get $table $name] c r
    set length $sum($name,length)
    if {$length <= 0} {
      miss "no signal wire on $name to correlate"
      continue
    }
    set estimate_c [expr {1000.0 * $c * $length}]
    set estimate_r [expr {1000.0 * $r * $length}]
    set error_c [expr {100.0 * ($estimate_c - $sum($name,capacitance)) / $sum($name,capacitance)}]
    set error_r [expr {100.0 * ($estimate_r - $sum($name,resistance)) / $sum($name,resistance)}]
    puts [format "rc: %-5s %10.0f %12.1f %12.1f %+7.1f %12.1f %12.1f %+7.1f" $name $length \
      $estimate_c $sum($name,capacitance) $error_c $estimate_r $sum($name,resistance) $error_r]
    if {abs($error_c) > $capacitance_limit} {
      miss [format "%s capacitance %+.1f%% from extraction (limit %.0f%%)" $name $error_c $capacitance_limit]
    }
    if {abs($error_r) > $resistance_limit} {
      miss [format "%s resistance %+.1f%% from extraction (limit %.0f%%)" $name $error_r $resistance_limit]
    }
  }
  puts [format "rc: %-5s %10s %12s %12s %7s %12s %12s %7s" via count "" "" "" "table ohm" "extract ohm" "R %"]
  foreach name $vias {
    if {$sum($name,count) == 0} {
      miss "no signal $name via to correlate"
      continue
    }
    set error_r [expr {100.0 * ($sum($name,estimate_r) - $sum($name,resistance)) / $sum($name,resistance)}]
    puts [format "rc: %-5s %10.0f %12s %12s %7s %12.1f %12.1f %+7.1f" $name $sum($name,count) "" "" "" \
      $sum($name,estimate_r) $sum($name,resistance) $error_r]
    if {abs($error_r) > $resistance_limit} {
      miss [format "%s resistance %+.1f%% from extraction (limit %.0f%%)" $name $error_r $resistance_limit]
    }
  }

  # Name what lies outside the table
  foreach key [lsort [array names sum *,resistance]] {
    set name [lindex [split $key ,] 0]
    if {$name ni $layers && $name ni $vias} {
      puts [format "rc: %s outside the table, not judged: %.0f um, %.1f fF, %.1f ohm" $name \
        [expr {[info exists sum($name,length)] ? $sum($name,length) : 0}] $sum($name,capacitance) $sum($name,resistance)]
    }
  }
}
