# Bosunchair-ACR: the specification's limits for acr_bank

kind = "block"
kit = "sky130hd"

# Ceiling on synthesised cells: twice the planned 38,000
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power for the drop analysis
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.40]

# Scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.40]

# Record interface
[[timing.port]]
name = ["rec_valid", "rec_ready", "rec_data"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Update interface
[[timing.port]]
name = ["upd_valid", "upd_ready", "upd_data"]
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# AHB-Lite on hclk
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hready", "hwdata", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Test ports in functional mode, clocks and resets
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Every port in scan shift: a quarter of the 40 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Sustained record rate: one record every 4 core_clk cycles
[[goal]]
figure = "bench_cycles_per_record"
max = 4.0

# 256 channels closing together clear within 200 us (15,552 cycles)
[[goal]]
figure = "bench_sweep_cycles"
max = 15552

# Outline fixed at RTL freeze: 45% utilisation at 1.5:1 gives a core of
# 3244.38 x 2162.40 um, and the die of 3264.62 x 2184.16 um holds it
[[goal]]
figure = "die_area_um2"
max = 7130453
