# Coosa-BRC sign-off configuration

include = "signoff/coosa_brc.limits.toml"
design = "design.json"

# Release 1.6: the scan_en tree's hold in shift, mended by chains of spare
# cells on release 1.3's final database by metal and vias alone. The netlist
# function is release 1.1's, so that equiv proves the layout against the
# synthesized netlist of the RTL of record, whose scan_out is 0.
[files]
synth = "build/eco_synth/coosa_brc.v"
def = "build/enable_hold/coosa_brc.def"
gds = "build/enable_hold/coosa_brc.gds"

# Release 1.3's final database, which make rebuilds from release 1.0's
# sources, the ECO stages, the spare stage and the scan_out gates. M1 is left
# out of the layers: every pin that the change connects anew takes a V1 via,
# whose landing pad this check counts as an M1 change. The pads lie inside
# the cells' M1 pins, so the M1 mask stays the same, which make check-masks
# shows on the GDS.
[frozen]
start = "build/scan_gates/coosa_brc.def"
keep = ["base_layers", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.6 is a metal-only change: spare inverters and buffers delay branches of the scan_en tree, by M2 to M7 and vias V1 to V6; cells, fill, taps, pins and the supply stay"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# From release 1.6 the enable is free in shift, so that sign-off times it
[[mode]]
name = "shift"
sdc = ["constraints/enable/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["model/macros/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Scan ports in functional mode, which the specification leaves free; the
# flow times them at 40% of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

# Functional ports during shift, which the tester holds or ignores; timed at
# 40% of the shift period
[[timing.port]]
name = "band*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "quiet"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "out_data"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The one lockup latch joins the reg_clk flops to the end of the last chain
[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch between the core_clk and reg_clk parts of the last scan chain"

# Clock-domain crossings, all inside the register bridge. With scan_en free
# in shift, the reset inputs reach their synchronizers' first stages in
# both modes.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.sync_stage1"]
modes = ["func", "shift"]
reason = "asynchronous core reset input, synchronized by two flops on core_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.sync_stage1"]
modes = ["func", "shift"]
reason = "asynchronous register reset input, synchronized by two flops on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_level", "u_bridge.core_done", "u_core_rst_sync.sync_stage2"]
reason = "request and done levels of the four-phase handshake, and the core reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_we", "u_bridge.held_addr", "u_bridge.held_wdata"]
reason = "request held stable on reg_clk while the synchronized request level is high"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_hold"]
reason = "read data held stable on core_clk while the synchronized done level is high"
