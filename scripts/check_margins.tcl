# Stage margins against extracted slack

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read an endpoint table into a dict of endpoint and slack
proc read_slacks {path} {
  if {![file readable $path]} {
    error "$path not found"
  }
  set channel [open $path r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne "endpoint\tslack_ns"} {
    error "$path: header is not 'endpoint<tab>slack_ns'"
  }
  set slacks {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      error "$path line $number cannot be read: $line"
    }
    dict set slacks {*}$fields
  }
  if {![dict size $slacks]} {
    error "$path has no endpoints"
  }
  return $slacks
}

proc check {} {
  set block_dir [setting BLOCK_DIR build/acr_bank]
  set kit_dir [setting KIT_DIR build/kit]
  set count [setting CHECK_ENDPOINTS 100]
  set limit 0.2

  # Read the stage margins
  set margins $kit_dir/margins.tcl
  if {![file readable $margins]} {
    error "$margins not found"
  }
  source $margins

  # Take the worse of the extracted slacks over the modes
  set signoff {}
  foreach mode [setting CHECK_MODES {func shift}] {
    set path $block_dir/signoff.$mode.endpoints.tsv
    set slacks [read_slacks $path]
    puts "margins: [dict size $slacks] extracted $mode slacks from $path"
    dict for {endpoint slack} $slacks {
      if {![dict exists $signoff $endpoint] || $slack < [dict get $signoff $endpoint]} {
        dict set signoff $endpoint $slack
      }
    }
  }

  # Compare the worst endpoints of each stage
  set misses {}
  foreach stage [setting CHECK_STAGES {place cts grt}] {
    if {![info exists ::stage_margin($stage)]} {
      error "no margin for stage $stage in $margins"
    }
    set margin $::stage_margin($stage)
    set slacks [read_slacks $block_dir/$stage.endpoints.tsv]

    # Leave out scan-enable pins, which sign-off holds constant in both modes by case
    # analysis while the flow times them free; any other endpoint without an extracted
    # slack fails the check
    set held 0
    set timed {}
    dict for {endpoint slack} $slacks {
      if {![dict exists $signoff $endpoint] && [string match */SCE $endpoint]} {
        incr held
      } else {
        dict set timed $endpoint $slack
      }
    }
    set worst [lrange [lsort -real -stride 2 -index 1 $timed] 0 [expr {2 * $count - 1}]]
    set compared [expr {[llength $worst] / 2}]
    puts "margins: $stage: $held scan-enable endpoints left out, held constant in sign-off"
    set excess_max -1e9
    set over 0
    set absent {}
    foreach {endpoint slack} $worst {
      if {![dict exists $signoff $endpoint]} {
        lappend absent $endpoint
        continue
      }
      set excess [expr {$slack - $margin - [dict get $signoff $endpoint]}]
      if {$excess > $limit} {
        incr over
      }
      if {$excess > $excess_max} {
        set excess_max $excess
        set excess_endpoint $endpoint
        set excess_line [format "%.3f ns at the stage, %.3f ns extracted" $slack [dict get $signoff $endpoint]]
      }
    }
    puts [format "margins: %-6s margin %.2f ns, worst stage slack %.3f ns, %d endpoints compared" \
      $stage $margin [lindex $worst 1] [expr {$compared - [llength $absent]}]]
    if {[llength $absent]} {
      lappend misses "$stage: [llength $absent] of its $compared worst endpoints have no extracted slack (first [lindex $absent 0])"
      continue
    }
    puts [format "margins: %-6s largest excess %.3f ns (limit %.1f) at %s: %s" \
      $stage $excess_max $limit $excess_endpoint $excess_line]
    if {$over} {
      lappend misses [format "%s: %d of %d endpoints more than %.1f ns above extracted slack after the %.2f ns margin, worst %.3f ns" \
        $stage $over $compared $limit $margin $excess_max]
    }
  }
  return $misses
}

if {[catch {check} misses]} {
  puts "FAIL margins: $misses"
  exit 1
}
if {[llength $misses]} {
  puts "FAIL margins: [join $misses {; }]"
  exit 1
}
puts "PASS margins"
