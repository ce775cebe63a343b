# Physical design helpers

# Return the macro instances of the block
proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Return the nets driven by an instance
proc fanout_nets {inst} {
  set nets {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

# Return the clock pins fed by a clock net, walking through buffers, inverters and clock gates
# The tree builder's dummy loads have no output net, so they add no sink.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|clkinv|clkinvlp|buf|bufinv|inv|clkdlybuf4s\d+|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} {
      foreach output [fanout_nets $inst] {
        lappend sinks {*}[clock_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Return the nets of an ungated clock tree that drive registers directly
proc register_leaf_nets {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {__(clkbuf|buf)_} [$master getName]]} {
      foreach output [fanout_nets $inst] {
        lappend leaves {*}[register_leaf_nets $output]
      }
    } elseif {![$master isBlock] && ![regexp {__(sdlclkp|dlclkp|bufinv|clkinv|clkinvlp|inv)_} [$master getName]]} {
      set drives_register 1
    }
  }
  if {$drives_register} {
    lappend leaves $net
  }
  return $leaves
}

# Return every net of a clock tree above its gates, walking through buffers alone
proc clock_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {__(clkbuf|buf)_} [[$inst getMaster] getName]]} {
      foreach output [fanout_nets $inst] {
        lappend nets {*}[clock_tree_nets $output]
      }
    }
  }
  return $nets
}
