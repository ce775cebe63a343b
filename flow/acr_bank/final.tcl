# acr_bank final database

source flow/acr_bank/setup.tcl
if {[info exists ::env(BLOCK_DIR)]} {
  set ::block_dir $::env(BLOCK_DIR)
}
read_kit
read_db $::block_dir/5_eco.odb
set block [ord::get_db_block]

# Collect the kit's decap and filler cells that the dont-use list allows
set excluded [cell_list dont_use]
set decaps {}
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {$name in $excluded} {
      continue
    }
    if {[regexp {^sky130_fd_sc_hd__decap_\d+$} $name]} {
      lappend decaps $name
    } elseif {[regexp {^sky130_fd_sc_hd__fill_[12]$} $name]} {
      lappend fillers $name
    }
  }
}
puts "final: decap cells $decaps"
puts "final: filler cells $fillers"

# Fill every gap with decap, and the one or two sites left over with filler
# The filler placer fills each gap widest cell first, and the narrowest decap is three sites.
filler_placement -prefix FILLER_ [concat $decaps $fillers]
check_placement

# Connect the supplies of the new cells
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect

# Count the supply pins left unconnected
set open 0
set added 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "final: $added decap and filler cells placed, $open supply pins unconnected"
if {$open > 0} {
  error "final: $open supply pins are unconnected"
}

# Write the database and DEF, which streaming reads
write_db $::block_dir/6_final.odb
write_def $::block_dir/6_final.def
report_design_area
