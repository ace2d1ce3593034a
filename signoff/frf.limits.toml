# ERGENE-FRF sign-off limits, from the statement of work
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 32,000 cells
cells = 64000

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 104.8576 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.5367
uncertainty_ns = [0.05, 0.29]

# fabric clock, 50 MHz, asynchronous
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.29]

# scan shift and capture, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.29]

# bin stream from the adjacent FFT engine
[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# result stream to the fabric across the die
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-Lite slave on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# every other port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# one bin-vector every 11 cycles: trial synthesis set LANES to 2, which the
# statement of work accepts (2 to 4 lanes, a vector every 11 to 6 cycles)
[[goal]]
figure = "bench_bin_interval_cycles"
max = 11.0

# outline at RTL freeze: 46% starting utilization of the frozen netlist,
# die 3,400.64 x 2,620.64 um
[[goal]]
figure = "die_area_um2"
max = 8912000

# rectangle, 1.3:1
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.29
max = 1.31
