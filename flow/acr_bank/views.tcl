# acr_bank timing view and parasitics of one corner

source flow/acr_bank/setup.tcl
if {[info exists ::env(BLOCK_DIR)]} {
  set ::block_dir $::env(BLOCK_DIR)
}
set corner $::env(VIEW_CORNER)
set views $::block_dir/views
file mkdir $views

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

# Extract and annotate the routed parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $views/$::block.$corner.spef
read_spef $views/$::block.$corner.spef
puts "views: $corner parasitics extracted with the $rules rules"

# Write the timing model
write_timing_model -library_name ${::block}_$corner -cell_name $::block $views/${::block}_$corner.lib
report_worst_slack -max
report_worst_slack -min
puts "views: wrote $views/${::block}_$corner.lib"
