# Endpoint slack table

# Write the setup slack of every constrained endpoint, in ns, one per line
# The slack is the worst over the corners loaded, which at setup is the slow corner's.
# A stage calls this with its raw slack; the margin is applied by the check that reads it.
proc write_endpoint_slacks {path} {
  set lines {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend lines [format "%s\t%.4f" [get_full_name $pin] $slack]
    }
  }
  if {![llength $lines]} {
    error "no constrained endpoints to write to $path"
  }
  set channel [open $path w]
  puts $channel "endpoint\tslack_ns"
  puts $channel [join $lines \n]
  close $channel
  puts "endpoints: [llength $lines] endpoint slacks written to $path"
}
