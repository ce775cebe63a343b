# acr_bank synthesis

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set kit $env(KIT_DIR)
set multipliers $env(MULTIPLIERS)
set cell_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set start [clock milliseconds]
file mkdir $out

# Collect the dont-use list of the kit set-up
set dont_use {}
set channel [open $kit/dont_use.txt r]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} { lappend dont_use -dont_use $line }
}
close $channel
if {![llength $dont_use]} { error "no cells in $kit/dont_use.txt" }

# Read the cells and macros as black boxes, then the RTL
puts "synth: reading [llength $env(SYNTH_FILES)] RTL files"
yosys read_liberty -lib $cell_lib
foreach lib [glob $kit/sram/*.lib] { yosys read_liberty -lib $lib }
foreach file $env(SYNTH_FILES) {
    if {![file exists $file]} { error "RTL file $file does not exist" }
    yosys read_verilog -defer $file
}

# Size the estimator wherever the parameter is declared
set sized {}
foreach file $env(SYNTH_FILES) {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    foreach {match module} [regexp -all -inline {module\s+(\w+)\s*#\s*\([^;]*?\mparameter\s+(?:integer\s+)?MULTIPLIERS\M} $text] {
        lappend sized $module
        yosys chparam -set MULTIPLIERS $multipliers $module
    }
}
if {![llength $sized]} { error "no module declares MULTIPLIERS" }
puts "synth: MULTIPLIERS = $multipliers in [join $sized {, }]"
yosys hierarchy -check -top $top

# Elaborate flat, with Booth multipliers and Kogge-Stone carry lookahead.
# FSM extraction is skipped: it does not finish on the estimator's exponent
# register, and recoding would rename state registers for equivalence.
# Registers are kept out of ROM read ports (-nordff): merged, the SRAM
# read-data registers in front of the x-squared tables moved behind them and
# left logic between the macro pins and the first flip-flop.
puts "synth: elaborating $top"
# A register that the RTL marks (* keep *) passes the mark to its flip-flops, so that
# equal copies of one register, meant to stand apart in the layout, are not merged.
yosys proc
yosys setattr -set keep 1 a:keep %ci1 c:* %i
yosys synth -top $top -flatten -nofsm -nordff -booth -noabc -extra-map +/choices/kogge-stone.v
yosys stat

# Name each flip-flop after its register bit, so that equivalence matches them
yosys splitnets
yosys rename -wire t:\$_*DFF* t:\$_DLATCH*

# Map flip-flops and logic at the slow corner
puts "synth: mapping to sky130_fd_sc_hd at ss 1.60 V 100 C"
yosys dfflibmap -liberty $cell_lib {*}$dont_use
yosys opt
yosys setundef -zero

# ABC maps for delay, and then sizes gates against the port driver and load
set abc_script $out/abc.script
set channel [open $abc_script w]
puts $channel "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $channel
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_4\nset_load 10"
close $channel
yosys abc -script $abc_script -liberty $cell_lib {*}$dont_use -constr $constraints

# Tie constants and clean up
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
yosys opt_clean -purge
yosys tee -o $out/synth_check.txt check
yosys check -assert -mapped

# Report cells, with and without buffers
puts "synth: counting cells"
yosys tee -q -o $out/synth_stat.txt stat -liberty $cell_lib
set total 0
set buffers 0
set flops 0
set macros 0
set clock_gates 0
set area 0.0
set counts [dict create]
foreach line [split [exec cat $out/synth_stat.txt] \n] {
    if {[regexp {^\s+(\d+)\s+(?:[\d.E+-]+\s+)?(sky130_\w+)\s*$} $line -> number type]} {
        dict incr counts $type $number
    }
}
dict for {type number} $counts {
    incr total $number
    if {[regexp {__(buf|clkbuf)_\d+$} $type]} { incr buffers $number }
    if {[regexp {__(s?df|s?edf|dl[xr])} $type]} { incr flops $number }
    if {[string match sky130_sram_* $type]} { incr macros $number }
    if {[regexp {__sdlclkp_} $type]} { incr clock_gates $number }
}
if {$total == 0} { error "no cells counted in $out/synth_stat.txt" }
if {![regexp {Chip area for module '\\[^']+': ([\d.]+)} [exec cat $out/synth_stat.txt] -> area]} {
    error "no chip area in $out/synth_stat.txt"
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set report [open $out/synth_cells.txt w]
puts $report "top $top, MULTIPLIERS $multipliers"
puts $report "cells $total"
puts $report "cells_without_buffers [expr {$total - $buffers}]"
puts $report "buffers $buffers"
puts $report "flip_flops $flops"
puts $report "sram_macros $macros"
puts $report "clock_gates $clock_gates"
puts $report "cell_area_um2 $area"
puts $report "seconds $seconds"
close $report
puts [exec cat $out/synth_cells.txt]

yosys write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
puts "synth: wrote $out/1_synth.v"
