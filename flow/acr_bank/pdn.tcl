# acr_bank power grid

# Connect cell and SRAM supplies
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Build met1 rails, met4 vertical straps and met5 horizontal straps as the supply pins
# The met5 pitch of 16 tracks leaves most of met5 to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 54.28 -offset 27.14
add_pdn_stripe -grid core_grid -layer met5 -width 3.20 -pitch 54.40 -offset 27.20
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join the SRAM rings to the met5 straps that cross them
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
