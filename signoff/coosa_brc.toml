# Coosa-BRC sign-off configuration

include = "signoff/coosa_brc.limits.toml"
design = "design.json"

# Release 1.1: the functional ECO on release 1.0's routed database. The
# synthesized netlist is that of the changed RTL, so that equiv proves the ECO
# netlist equal to it.
[files]
synth = "build/eco_synth/coosa_brc.v"
def = "build/eco_finish/coosa_brc.def"
gds = "build/eco_finish/coosa_brc.gds"

# The release's routed database, which make rebuilds from the frozen sources.
# The change adds no register, so the clock tree is kept as well.
[frozen]
start = "build/finish/coosa_brc.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The cells that the change leaves without a load are deleted rather than
# kept as spares: kept, they would load the sequencer's live nets and need
# tie cells wired to every input. The list is the one that the ECO's netlist
# difference writes (build/eco_diff/report.json, cells_removed).
except = [
  "_053937_", "_053940_", "_053941_", "_053942_", "_053943_", "_053945_",
  "_053946_", "_053947_", "_053949_", "_053950_", "_053952_", "_053953_",
  "_053955_", "_053956_", "_053958_", "_053959_", "_053961_", "_053962_",
  "_053964_", "_053965_", "_053967_", "_053968_", "_053970_", "_053971_",
  "_053973_", "_053974_", "_053976_", "_053978_", "_053979_", "_053981_",
  "_053982_", "_053984_", "_053985_", "_053987_", "_053988_", "_053990_",
  "_072771_", "_072773_", "_072774_", "_072775_", "_072776_", "_072777_",
  "_072778_", "_072779_", "_072780_", "_072781_", "_072782_", "_072783_",
  "_072784_", "_072785_", "_072786_", "_072787_", "_072788_", "_072790_",
  "_072791_", "_072792_", "_072793_", "_072794_", "_072795_", "_072796_",
  "_072797_", "_072798_", "_072799_", "_072800_", "_072801_", "_074077_",
  "_074078_", "_074079_", "_074084_", "_074085_", "_074086_", "_074087_",
  "remap3380",
]
reason = "release 1.1 changes the update sequencer by a functional ECO on release 1.0's layout; the cells listed are its removed logic"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
ports = ["scan_in*", "scan_out*"]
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

# Clock-domain crossings, all inside the register bridge
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.sync_stage1"]
modes = ["func"]
reason = "asynchronous core reset input, synchronized by two flops on core_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.sync_stage1"]
modes = ["func"]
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
