# acr_bank timing view and parasitics of one corner

source flow/acr_bank/setup.tcl
if {[info exists ::env(BLOCK_DIR)]} {
  set ::block_dir $::env(BLOCK_DIR)
}
set corner $::env(VIEW_CORNER)
set views $::block_dir/views
file mkdir $views

# Name the run and the commit in every view
if {![info exists ::env(VIEW_COMMIT)] || $::env(VIEW_COMMIT) eq ""} {
  error "VIEW_COMMIT is not set, so the views cannot name their commit"
}
set commit $::env(VIEW_COMMIT)
set run_name [expr {[info exists ::env(RUN_NAME)] && $::env(RUN_NAME) ne "" ? $::env(RUN_NAME) : $commit}]
set origin "$::block $corner, run $run_name, commit $commit"

# Pick the corner's Liberty and extraction rules
# Each corner runs in a session of its own: with several loaded, a view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::kit_dir/sram/*.lef]] {
  read_lef $lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $::kit_dir/sram/*.lib]] {
  read_liberty $lib
}
read_db $::block_dir/6_final.odb

# Read the functional constraints without the port drivers
# write_timing_model would count the driving cell into every input arc, and the top
# adds its own driver.
set ::clock_tree_built 1
set ::test_ports_free 0
set source [open $::func_sdc r]
set text [read $source]
close $source
set model_sdc $views/.$corner.model.sdc
set target [open $model_sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $target
read_sdc $model_sdc
file delete $model_sdc

# Give each cut layer the kit's resistance per cut from the layer RC table
# The extraction rules and the technology LEF carry no via resistance, and sign-off's own
# extraction sets the same per-cut values, so the views' parasitics match sign-off's.
set vias 0
set channel [open $::kit_dir/layer_rc.tcl r]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -corner slow -via (\S+) -resistance (\S+)$} $line -> via resistance]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
    incr vias
  }
}
close $channel
if {!$vias} {
  error "no via resistance in $::kit_dir/layer_rc.tcl"
}

# Extract and annotate the routed parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
set spef $views/$::block.$corner.spef
write_spef $spef.body
set channel [open $spef w]
puts $channel "// $origin"
set body [open $spef.body r]
fcopy $body $channel
close $body
close $channel
file delete $spef.body
read_spef $spef
puts "views: $corner parasitics extracted with the $rules rules"

# Write the timing model
set model $views/${::block}_$corner.lib
write_timing_model -library_name ${::block}_$corner -cell_name $::block $model
set channel [open $model r]
set text [read $channel]
close $channel
if {![regsub {\n  comment\s*:\s*"";} $text "\n  comment : \"$origin\";" text]} {
  error "no library comment in $model"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
report_worst_slack -max
report_worst_slack -min
puts "views: wrote $model"
