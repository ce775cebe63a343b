# Shared procedures of the block checks

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set ::kit_dir [setting KIT_DIR build/kit]
set ::block_name [setting BLOCK acr_bank]
set ::block_dir [setting BLOCK_DIR build/$::block_name]
source flow/lib/kit.tcl

# Run a check body, ending with one PASS or FAIL line
# A Tcl error anywhere in the body, from a missing file to an unreadable line, is a failure.
proc run_check {name body} {
  set ::check_name $name
  set ::check_misses {}
  if {[catch {uplevel #0 $body} message]} {
    puts "FAIL $name: $message"
    exit 1
  }
  if {[llength $::check_misses]} {
    puts "FAIL $name: [join $::check_misses {; }]"
    exit 1
  }
  puts "PASS $name"
  exit 0
}

# Record a miss, which fails the check at its end
proc miss {reason} {
  puts "$::check_name: miss: $reason"
  lappend ::check_misses $reason
}

proc need_file {path} {
  if {![file readable $path]} {
    error "$path not found"
  }
  return $path
}

# Read the kit and a design, from a database or a netlist
proc read_design {path} {
  need_file $path
  read_kit
  switch -glob -- $path {
    *.odb {
      read_db $path
    }
    *.v {
      read_verilog $path
      link_design $::block_name
    }
    default {
      error "$path is neither a database (.odb) nor a netlist (.v)"
    }
  }
  if {[ord::get_db_block] eq "NULL"} {
    error "no block in $path"
  }
  puts "$::check_name: read $path, [llength [[ord::get_db_block] getInsts]] instances"
}

# Read the functional constraints with the clock tree built
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc [need_file [setting CHECK_SDC constraints/$::block_name.func.sdc]]
}

proc instance_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return {nets cells sinks others} of the network that a clock port drives
# The walk passes through buffers, inverters and clock gates (at their clock pin).
# Sinks are register and macro clock pins. Any other load is returned under others, so that
# logic on a clock net is seen. The tree builder's dummy loads drive no net and end the walk.
proc clock_network {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port not found or unconnected"
  }
  set nets {}
  set cells {}
  set sinks {}
  set others {}
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $nets} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend sinks $iterm
        continue
      }
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$cell eq ""} {
        error "no Liberty cell for [$master getName] ([$inst getName])"
      }
      set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
      set gate [expr {[$cell find_liberty_port GCLK] ne "NULL"}]
      if {[$cell is_buffer] || [$cell is_inverter] || ($gate && [get_property $port is_clock])} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[get_property $port is_register_clock]} {
        lappend sinks $iterm
      } else {
        lappend others $iterm
      }
    }
  }
  return [list $nets [lsort -unique $cells] $sinks $others]
}
