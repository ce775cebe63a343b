# acr_bank sign-off configuration
include = "signoff/acr_bank.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/acr_bank/1_synth.v"
odb = "build/acr_bank/6_final.odb"
gds = "build/acr_bank/6_final.gds"

# SRAMs: run-time copies from the kit set-up (antenna gate area added, pin slew limit removed)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib", typical = "build/kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib", fast = "build/kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib", typical = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib", fast = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }

[[mode]]
name = "func"
sdc = ["constraints/acr_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acr_bank.shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL has the ports with outputs tied low"
