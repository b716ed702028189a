# Coosa-BRC compact outline derivative sign-off limits, from the specification.
# The function, clocks, ports, layers, Vt caps and timing are those of the
# 1.125 GHz block; the outline is the cost-reduced ASIC's slot of 153.0 x 102.1 um.

kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
# crossings and asynchronous inputs bounded by one core period
max_delay_ns = 0.889

# core clock, 1.125 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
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

# band translators abut the west edge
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

# macro power estimates for the drop analysis
[power]
macro_mw = { fakeregfile_64x64 = 1.2, fakeram7_64x28 = 1.2, fakeram7_64x21 = 1.2, fakeram7_256x32 = 2.5 }

# four output samples every clock
[[goal]]
figure = "bench_min_out_samples_per_cycle"
min = 4.0

# input port to first output word, at zero deskew: at most 10, and exactly
# the 1.125 GHz block's 8, to which the trigger and timebase align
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

# the slot: each side of the die within 0.2 um under 153.0 x 102.1 um
[[goal]]
figure = "die_area_um2"
max = 15622

[[goal]]
figure = "die_width_um"
min = 152.8
max = 153.0

[[goal]]
figure = "die_height_um"
min = 101.9
max = 102.1
