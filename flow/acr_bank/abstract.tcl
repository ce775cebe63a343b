# acr_bank abstract and netlist

source flow/acr_bank/setup.tcl
if {[info exists ::env(BLOCK_DIR)]} {
  set ::block_dir $::env(BLOCK_DIR)
}
set views $::block_dir/views
file mkdir $views

# Name the run and the commit in every view
if {![info exists ::env(VIEW_COMMIT)] || $::env(VIEW_COMMIT) eq ""} {
  error "VIEW_COMMIT is not set, so the views cannot name their commit"
}
set commit $::env(VIEW_COMMIT)
set run_name [expr {[info exists ::env(RUN_NAME)] && $::env(RUN_NAME) ne "" ? $::env(RUN_NAME) : $commit}]

read_kit
read_db $::block_dir/6_final.odb

# Write the abstract
write_abstract_lef -bloat_factor 1 $views/$::block.lef

# Replace the obstructions below met5 with one rectangle each over the die
# The block fills met1 to met4, and the tool's shapes for them and for the wells run to
# hundreds of thousands of rectangles. The met5 straps keep their own shapes, so that the
# chip can route between them. The signal pins stay under the cover, since the detailed
# router reaches a pin on the block edge from outside. Cut-outs that clear a met3 pin by less
# than the 0.4 um wide-metal spacing leave it no access point at all (DRT-0073).
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set channel [open $views/$::block.lef r]
set lines [split [read $channel] \n]
close $channel
set kept [list "# $::block abstract, run $run_name, commit $commit"]
set section ""
set met5 0
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set section obs
    lappend kept $line
    foreach layer {li1 met1 met2 met3 met4} {
      lappend kept "    LAYER $layer ;" "      RECT $outline ;"
    }
    continue
  }
  if {$section eq "obs"} {
    if {[regexp {^LAYER (\S+)} $words -> layer]} {
      set keep [expr {$layer eq "met5"}]
      if {$keep} {
        lappend kept $line
      }
      continue
    }
    if {$words eq "END"} {
      set section ""
      lappend kept $line
      continue
    }
    if {$keep} {
      lappend kept $line
      incr met5
    }
    continue
  }
  lappend kept $line
}
if {!$met5} {
  error "no met5 strap obstruction in the abstract"
}
set channel [open $views/$::block.lef w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "views: wrote $views/$::block.lef with $met5 met5 strap obstructions"

# Write the netlist without the physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd)_\d+$} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
set netlist $views/$::block.v
write_verilog -remove_cells $physical $netlist.body
set channel [open $netlist w]
puts $channel "// $::block netlist without physical-only cells, run $run_name, commit $commit"
set body [open $netlist.body r]
fcopy $body $channel
close $body
close $channel
file delete $netlist.body
puts "views: wrote $netlist without [llength $physical] physical-only masters"
