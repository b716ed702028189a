# Coosa-BRC 1.25 GHz speed grade sign-off limits, from the specification.
# The function, outline, pins, layers and Vt caps are those of the 1.125 GHz
# grade; the core clock is faster, and the memories' power scales with it.

kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
# crossings and asynchronous inputs bounded by one core period
max_delay_ns = 0.800

# core clock, 1.25 GHz; jitter and skew allowance as in the 1.125 GHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

# register clock, 200 MHz, asynchronous to core_clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 200 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# band translators abut the west edge; their clock-to-output and wire do not
# shrink with the period, so the external delay stays 355 ps
[[timing.port]]
name = "band*"
modes = ["func"]
input_ns = [0.0, 0.355]

# trigger block sits as far as the output's load
[[timing.port]]
name = "quiet"
modes = ["func"]
input_ns = [0.0, 0.445]

# acquisition memory and trigger sit farther
[[timing.port]]
name = "out_data"
modes = ["func"]
output_ns = [0.0, 0.445]

# register port on reg_clk
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# tester budget on the scan ports
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power estimates for the drop analysis: 1.2 mW per 64-word memory and
# 2.5 mW for the 256x32 at 1.125 GHz, scaled by 1.25/1.125 and rounded up
[power]
macro_mw = { fakeregfile_64x64 = 1.34, fakeram7_64x28 = 1.34, fakeram7_64x21 = 1.34, fakeram7_256x32 = 2.78 }

# four output samples every clock, 5.0 GS/s
[[goal]]
figure = "bench_min_out_samples_per_cycle"
min = 4.0

# input port to first output word, at zero deskew: at most 10, and exactly
# the 1.125 GHz grade's 8, to which the trigger and timebase align
[[goal]]
figure = "bench_max_latency_cycles"
max = 8

[[goal]]
figure = "bench_min_latency_cycles"
min = 8

# end of snapshot to coefficient swap
[[goal]]
figure = "bench_max_update_cycles"
max = 20000

# the 1.125 GHz grade's outline, fixed at its RTL freeze: die 161.84 x 109.35 um
[[goal]]
figure = "die_area_um2"
max = 17700

[[goal]]
figure = "die_width_um"
min = 161.83
max = 161.85

[[goal]]
figure = "die_height_um"
min = 109.34
max = 109.36
