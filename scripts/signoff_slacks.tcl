# Extracted endpoint slacks of one mode

source scripts/check_lib.tcl
source scripts/endpoint_slacks.tcl

run_check signoff_slacks {
  set mode [setting CHECK_MODE func]
  read_design [setting CHECK_DESIGN $::block_dir/6_final.odb]
  set ::clock_tree_built 1
  read_sdc [need_file [setting CHECK_SDC constraints/$::block_name.$mode.sdc]]

  # Extract with the slow corner's rules, unless a SPEF is given
  set spef [setting CHECK_SPEF ""]
  if {$spef eq ""} {
    set rules [need_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre]
    set spef $::block_dir/6_final.slow.spef
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    puts "signoff_slacks: extracted with [file tail $rules] into $spef"
  }
  read_spef -corner slow [need_file $spef]

  write_endpoint_slacks [setting CHECK_SLACKS $::block_dir/signoff.$mode.endpoints.tsv]
}
