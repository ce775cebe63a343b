# Liberty model with one fault

lassign $argv source target pin edit
set channel [open $source r]
set text [read $channel]
close $channel

# Find the pin's group
set head [string first "pin(\"$pin\")" $text]
if {$head < 0} {
  error "no pin $pin in $source"
}
set position [string first "\{" $text $head]
set depth 1
while {$depth > 0} {
  regexp -start [expr {$position + 1}] -indices {[{}]} $text brace
  set position [lindex $brace 0]
  incr depth [expr {[string index $text $position] eq "\{" ? 1 : -1}]
}
set group [string range $text $head $position]

# Make the fault
switch -- $edit {
  scale {
    set changed ""
    set start 0
    foreach {match list} [regexp -all -inline -indices {values\("([^"]*)"\)} $group] {
      append changed [string range $group $start [expr {[lindex $list 0] - 1}]]
      append changed [join [lmap value [split [string range $group {*}$list] ,] {format %.5f [expr {1.05 * [string trim $value]}]}] ,]
      set start [expr {[lindex $list 1] + 1}]
    }
    append changed [string range $group $start end]
  }
  remove {
    set changed ""
  }
  drop_arcs {
    set first [string first "timing()" $group]
    if {$first < 0} {
      error "pin $pin has no timing group"
    }
    set changed "[string range $group 0 [expr {$first - 1}]]\}"
  }
  garble {
    if {![regsub {values\("[^"]*"\)} $group {values("x")} changed]} {
      error "pin $pin has no values"
    }
  }
  default {
    error "unknown edit $edit"
  }
}
set text "[string range $text 0 [expr {$head - 1}]]$changed[string range $text [expr {$position + 1}] end]"

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "edit_model: $edit on pin $pin written to $target"
