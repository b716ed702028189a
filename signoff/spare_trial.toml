# Coosa-BRC trial metal-only change on the spares, judged by the frozen
# check alone (signoff run signoff/spare_trial.toml --only frozen). The trial
# is not released.

include = "signoff/coosa_brc.limits.toml"
design = "design.json"

[files]
synth = "build/eco_synth/coosa_brc.v"
def = "build/spare_trial/coosa_brc.def"
gds = "build/spare_trial/coosa_brc.gds"

# Release 1.2's final database: a metal-only change keeps every cell, fill
# too, where it is
[frozen]
start = "build/spares/coosa_brc.def"
keep = ["base_layers", "pins", "pin_order", "outline", "placement"]
reason = "a trial of a metal-only change: a spare NAND2 and a spare flop wired in by metal and vias alone"

# The memories, as in the block's configuration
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
