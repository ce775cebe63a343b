# Port timing of the Liberty model against the block

source scripts/check_lib.tcl

# Return {arguments body} of each group of a name in the text, in order
proc liberty_groups {text name} {
  set groups {}
  set start 0
  set pattern [string cat {\y} $name {\s*\(([^)]*)\)\s*\{}]
  while {[regexp -start $start -indices $pattern $text match arguments]} {
    set depth 1
    set position [expr {[lindex $match 1] + 1}]
    while {$depth > 0} {
      if {![regexp -start $position -indices {[{}]} $text brace]} {
        error "model: unbalanced braces in the $name group at character [lindex $match 0]"
      }
      set position [expr {[lindex $brace 0] + 1}]
      incr depth [expr {[string index $text [lindex $brace 0]] eq "\{" ? 1 : -1}]
    }
    set argument [string trim [string range $text {*}$arguments] "\" "]
    lappend groups [list $argument [string range $text [expr {[lindex $match 1] + 1}] [expr {$position - 2}]]]
    set start $position
  }
  return $groups
}

# Return a simple attribute of a group body, or fail
proc liberty_attribute {body name where} {
  if {![regexp "\\y${name}\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $body -> value]} {
    error "model: no $name in $where"
  }
  return [string trim $value]
}

# Return the numbers of a quoted list such as values("1.0, 2.0")
proc liberty_numbers {body name where} {
  if {![regexp "\\y${name}\\s*\\(\\s*\"(\[^\"\]*)\"\\s*\\)" $body -> list]} {
    error "model: no $name in $where"
  }
  set numbers {}
  foreach word [split $list ,] {
    set word [string trim $word]
    if {![string is double -strict $word]} {
      error "model: '$word' in $name of $where is not a number"
    }
    lappend numbers $word
  }
  return $numbers
}

# Interpolate a load table linearly, holding the end values beyond its range
proc table_at {loads values load} {
  if {$load <= [lindex $loads 0]} {
    return [lindex $values 0]
  }
  foreach x0 [lrange $loads 0 end-1] x1 [lrange $loads 1 end] y0 [lrange $values 0 end-1] y1 [lrange $values 1 end] {
    if {$load <= $x1} {
      return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}

# Measure each port of the block in the model's terms, in ns
# Inputs give the setup and hold that the model states at the port, relative to the clock
# port: data delay less capture clock latency plus the check, as write_timing_model forms
# them. Outputs give the clock-to-output arrival of the latest and the earliest path.
proc port_figures {ports} {
  set figures {}
  foreach port $ports {
    set name [lindex $port 0]
    set direction [lindex $port 1]
    if {$direction eq "input"} {
      foreach {check delay} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -from [get_ports $name] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if {[$end is_path_delay] || ![$end is_check]} {
            continue
          }
          if {[[$end target_clk_edge] transition] ne "^"} {
            error "$name reaches a falling-edge check at [get_full_name [$end pin]], which the model does not state"
          }
          set start [[[$end path] start_path] arrival]
          set data [expr {[$end data_arrival_time] - $start}]
          if {$check eq "setup"} {
            set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
          } else {
            set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
          }
          if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value [$end slack] [get_full_name [$end pin]]]
          }
        }
        if {$worst ne ""} {
          lassign $worst value slack endpoint
          dict set figures $name $check [list [expr {$value * 1e9}] [expr {$slack * 1e9}] $endpoint]
        }
      }
    } else {
      foreach {check delay} {late max early min} {
        set worst ""
        foreach end [find_timing_paths -to [get_ports $name] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if {![$end is_output_delay]} {
            continue
          }
          if {$worst eq "" || [$end slack] < [lindex $worst 1]} {
            set worst [list [$end data_arrival_time] [$end slack] [get_full_name [[[$end path] start_path] pin]]]
          }
        }
        if {$worst ne ""} {
          lassign $worst value slack startpoint
          dict set figures $name $check [list [expr {$value * 1e9}] [expr {$slack * 1e9}] $startpoint]
        }
      }
    }
  }
  return $figures
}

run_check port_timing_[setting PORT_CORNER ss_100C_1v60] {
  set corner [setting PORT_CORNER ss_100C_1v60]
  set model_path [need_file [setting PORT_MODEL $::block_dir/views/${::block_name}_$corner.lib]]
  set spef [need_file [setting PORT_SPEF build/signoff/$::block_name/parasitics/$corner.spef]]
  set design_path [need_file [setting PORT_DESIGN $::block_dir/6_final.odb]]
  set table_path [setting PORT_TABLE $::block_dir/views/port_timing_$corner.tsv]

  # Model and block may differ by this much, in ns
  # Both rest on the same extraction, so setup and hold agree to the picosecond. A
  # clock-to-output is read here from the model's load table by straight-line interpolation,
  # which leaves a few picoseconds against the timer's own figure.
  set tolerance 0.010

  # Read the model's ports and arcs
  set channel [open $model_path r]
  set text [read $channel]
  close $channel
  set cells [liberty_groups $text cell]
  if {[llength $cells] != 1 || [lindex $cells 0 0] ne $::block_name} {
    error "model: $model_path holds [llength $cells] cells, not one $::block_name"
  }
  set model {}
  foreach pin [liberty_groups [lindex $cells 0 1] pin] {
    lassign $pin name body
    set entry [dict create direction [liberty_attribute $body direction "pin $name"] \
      capacitance [liberty_attribute $body capacitance "pin $name"] arcs {}]
    foreach timing [liberty_groups $body timing] {
      set timing [lindex $timing 1]
      set type [liberty_attribute $timing timing_type "a timing group of $name"]
      switch -- $type {
        setup_rising - hold_rising {
          set related [liberty_attribute $timing related_pin "$type of $name"]
          set values {}
          foreach table [concat [liberty_groups $timing rise_constraint] [liberty_groups $timing fall_constraint]] {
            lappend values {*}[liberty_numbers [lindex $table 1] values "$type of $name"]
          }
          if {![llength $values]} {
            error "model: $type of $name has no constraint table"
          }
          dict lappend entry arcs [list [lindex [split $type _] 0] $related [tcl::mathfunc::max {*}$values]]
        }
        rising_edge {
          set related [liberty_attribute $timing related_pin "$type of $name"]
          set tables {}
          foreach table [concat [liberty_groups $timing cell_rise] [liberty_groups $timing cell_fall]] {
            lappend tables [list [liberty_numbers [lindex $table 1] index_1 "$type of $name"] \
              [liberty_numbers [lindex $table 1] values "$type of $name"]]
          }
          if {![llength $tables]} {
            error "model: $type of $name has no delay table"
          }
          dict lappend entry arcs [list late $related $tables]
        }
        min_clock_tree_path - max_clock_tree_path {
          set values {}
          foreach table [concat [liberty_groups $timing cell_rise] [liberty_groups $timing cell_fall]] {
            lappend values {*}[liberty_numbers [lindex $table 1] values "$type of $name"]
          }
          set side [lindex [split $type _] 0]
          dict lappend entry arcs [list ${side}_tree $name [tcl::mathfunc::$side {*}$values]]
        }
        default {
          error "model: $name has a $type arc, which this comparison cannot read"
        }
      }
    }
    dict set model $name $entry
  }
  puts "port_timing: [dict size $model] pins read from $model_path"

  # Read the block with the corner's Liberty and sign-off's parasitics
  set platform $::env(FLOW_HOME)/platforms/sky130hd
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach lef [lsort [glob $::kit_dir/sram/*.lef]] {
    read_lef $lef
  }
  read_liberty [need_file $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
  foreach lib [lsort [glob $::kit_dir/sram/*.lib]] {
    read_liberty $lib
  }
  read_db $design_path
  read_spef $spef
  puts "port_timing: read $design_path with $spef"

  # Read the functional constraints without the port drivers, as the model was written
  # The chip drives the model's pins with its own cells, so a driver here would count twice.
  set ::clock_tree_built 1
  set ::test_ports_free 0
  set channel [open [need_file [setting PORT_SDC constraints/$::block_name.func.sdc]] r]
  set lines {}
  foreach line [split [read $channel] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
      lappend lines $line
    }
  }
  close $channel
  file mkdir [file dirname $table_path]
  set sdc_path $table_path.sdc
  set channel [open $sdc_path w]
  puts $channel [join $lines \n]
  close $channel
  read_sdc $sdc_path

  # Read each port's budget and load back from the constraints as the timer holds them
  write_sdc -no_timestamp $sdc_path
  set budgets {}
  set loads {}
  set channel [open $sdc_path r]
  foreach line [split [read $channel] \n] {
    if {[string match set_input_delay* $line] || [string match set_output_delay* $line]} {
      if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{([^ ]+)\}\]$} $line -> direction value clock options name]} {
        error "cannot read '$line' from write_sdc"
      }
      foreach delay {max min} {
        if {[string match "*-$delay *" $options] || ![regexp {\-(max|min) } $options]} {
          dict set budgets $name $delay $value
          dict set budgets $name clock $clock
        }
      }
    } elseif {[string match set_load* $line]} {
      if {![regexp {^set_load -pin_load (\S+) \[get_ports \{([^ ]+)\}\]$} $line -> value name]} {
        error "cannot read '$line' from write_sdc"
      }
      dict set loads $name $value
    }
  }
  close $channel
  file delete $sdc_path
  puts "port_timing: budgets for [dict size $budgets] ports, loads on [dict size $loads]"

  # List the block's ports against the model's pins
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![dict exists $model $name]} {
      miss "$name is a port of the block but not a pin of the model"
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [string tolower [$bterm getIoType]]
    if {$direction ne [dict get $model $name direction]} {
      miss "$name is an $direction of the block but an [dict get $model $name direction] of the model"
      continue
    }
    lappend ports [list $name $direction]
  }
  dict for {name entry} $model {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      miss "$name is a pin of the model but not a port of the block"
    }
  }

  # Time the block twice
  # The first pass keeps the on-chip variation derates, as sign-off does. The second drops
  # them, as write_timing_model does, and is the one the model is compared with.
  set derated [port_figures $ports]
  puts "port_timing: [dict size $derated] ports timed with the derates"
  unset_timing_derate
  set nominal [port_figures $ports]
  puts "port_timing: [dict size $nominal] ports timed without derates"

  # Compare each port
  set rows {}
  set compared 0
  foreach port $ports {
    lassign $port name direction
    set entry [dict get $model $name]
    if {[llength [lsearch -all -index 0 [dict get $entry arcs] *_tree]]} {
      foreach arc [dict get $entry arcs] {
        lappend rows [list $name $direction $name [lindex $arc 0] - [format %.3f [lindex $arc 2]] - - - - - "clock tree path of the model, not compared"]
      }
      continue
    }
    set checks [expr {$direction eq "input" ? {setup hold} : {late early}}]
    set budgeted [dict exists $budgets $name]
    foreach check $checks {
      set delay [expr {$check in {setup late} ? "max" : "min"}]
      set budget [expr {$budgeted ? [dict get $budgets $name $delay] : "-"}]
      set clock [expr {$budgeted ? [dict get $budgets $name clock] : "-"}]
      set arcs [lsearch -all -inline -index 0 [dict get $entry arcs] [expr {$check eq "early" ? "late" : $check}]]
      set timed [dict exists $nominal $name $check]

      # Take the model's figure: a check value, or its load tables at the pin's own and the outside load
      # The timer adds the model pin's capacitance to the net, and takes the later of rise and
      # fall for setup and the earlier for hold.
      set value ""
      set worst [expr {$check eq "early" ? "min" : "max"}]
      foreach arc $arcs {
        if {$direction eq "input"} {
          set figure [lindex $arc 2]
        } else {
          set load [expr {[dict get $entry capacitance] + ([dict exists $loads $name] ? [dict get $loads $name] : 0.0)}]
          set figure [tcl::mathfunc::$worst {*}[lmap table [lindex $arc 2] {table_at {*}$table $load}]]
        }
        if {$value eq "" || ($worst eq "max" ? $figure > $value : $figure < $value)} {
          set value $figure
          set clock [lindex $arc 1]
        }
      }

      if {!$timed && $value eq ""} {
        lappend rows [list $name $direction $clock $check $budget - - - - - - "untimed in both"]
        continue
      }
      if {!$budgeted} {
        lappend rows [list $name $direction $clock $check - [expr {$value eq "" ? "-" : [format %.3f $value]}] \
          [expr {$timed ? [format %.3f [lindex [dict get $nominal $name $check] 0]] : "-"}] - - - - "no budget in the constraints, not compared"]
        continue
      }
      if {!$timed} {
        miss "$name $check: the model states [format %.3f $value] ns, but the block has no constrained path"
        lappend rows [list $name $direction $clock $check $budget [format %.3f $value] - - - - - "MISS: no path in the block"]
        continue
      }
      lassign [dict get $nominal $name $check] block slack endpoint
      lassign [dict get $derated $name $check] block_derated slack_derated
      if {$value eq ""} {
        miss "$name $check: the block has a path from or to $endpoint, but the model has no arc"
        lappend rows [list $name $direction $clock $check $budget - [format %.3f $block] - [format %.3f $block_derated] \
          [format %.3f $slack_derated] - "MISS: no arc in the model"]
        continue
      }

      # The model's slack at the budget follows from the block's own, less the difference
      # A larger setup, hold or late figure costs slack, and a later early figure gives hold
      # slack. The model's output tables come from the latest path alone, which the timer also
      # takes for hold. Every output leaves a register, so the earliest path is the same one
      # and the early rows are compared too.
      set difference [expr {$value - $block}]
      set model_slack [expr {$check eq "early" ? $slack + $difference : $slack - $difference}]
      incr compared
      set result ok
      if {abs($difference) > $tolerance} {
        set result "MISS: beyond [format %.3f $tolerance] ns"
        miss [format "%s %s: model %.3f ns, block %.3f ns, %+.3f ns apart" $name $check $value $block $difference]
      }
      lappend rows [list $name $direction $clock $check $budget [format %.3f $value] [format %.3f $block] \
        [format %+.3f $difference] [format %.3f $block_derated] [format %.3f $slack_derated] [format %.3f $model_slack] $result]
    }
  }
  if {!$compared} {
    error "no port was compared"
  }

  # Write the table
  set channel [open $table_path w]
  puts $channel [join {port direction clock check budget_ns model_ns block_ns difference_ns block_derated_ns block_slack_ns model_slack_ns result} \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  puts "port_timing: $compared figures compared within [format %.3f $tolerance] ns, [llength $rows] rows written to $table_path"

  # Read the model in the timer, as the chip will
  read_liberty $model_path
  set pins [llength [get_lib_pins -quiet */$::block_name/*]]
  if {!$pins} {
    error "the timer reads no pin of $::block_name from $model_path"
  }
  puts "port_timing: the timer reads $pins pins of $::block_name from $model_path"
}
