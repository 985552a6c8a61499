kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.652]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.80]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["lane_clk*", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.80]

# PORTS
[[timing.port]]
name = ["lane_data*", "lane_frame*"]
modes = ["func"]
input_ns = [2.0, 14.276]
against = "pin"
both_edges = true

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["gain_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]

# The lane window holds in every mode: valid 2.0 ns around each edge of a 40 ns shift clock.
[[timing.port]]
name = ["lane_data*", "lane_frame*"]
modes = ["shift"]
input_ns = [2.0, 18.0]
against = "pin"
both_edges = true

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# GOALS
[[goal]]
figure = "update_period_excess_cycles"
value = "bench_update_cycles - 28800 / bench_mac_count - 3200"
max = 0

[[goal]]
figure = "macro_area_um2"
min = 1710000

# Outline of the 46% starting utilization at RTL freeze (1.6:1, keep-out excluded)
[[goal]]
figure = "die_area_um2"
max = 5500000
