# acr_bank extraction

source flow/acr_bank/setup.tcl
if {[info exists ::env(BLOCK_DIR)]} {
  set ::block_dir $::env(BLOCK_DIR)
}
read_kit
read_db $::env(EXTRACT_DB)

# Extract the slow and fast corners with the rules that sign-off uses
# Extraction changes the database's wires, which the router then rejects (DRT-1010,
# non-orthogonal wires), so it runs in a session of its own that writes nothing else.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner model} {slow max fast min} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$model.calibre
  write_spef $::env(EXTRACT_PREFIX).$corner.spef
  puts "extract: $corner corner written to $::env(EXTRACT_PREFIX).$corner.spef"
}
