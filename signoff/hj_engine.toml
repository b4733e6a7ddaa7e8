# hj_engine, the top of Bourree-HJ, with four placed copies of hj_partition
# The bump feed points are generated from the top's grid (make bump-sources).
include = ["signoff/hj_engine.limits.toml", "signoff/hj_engine.bumps.toml"]
design = "designs/hj_engine.json"
patience = 4

[files]
synth = "build/hj_engine/synth.v"
def = "build/hj_engine/final.def"
gds = "build/hj_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hj_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hj_engine.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hj_engine.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hj_engine.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v", "models/hj_macro_model.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v", "models/hj_macro_model.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v", "models/hj_macro_model.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v", "models/hj_macro_model.v"]

[[macro]]
name = "hj_partition"
lef = "build/hj_partition/views/hj_partition.lef"
gds = "build/hj_partition/final.gds"
lib = { slow = "build/hj_partition/views/hj_partition_slow.lib", fast = "build/hj_partition/views/hj_partition_fast.lib", typical = "build/hj_partition/views/hj_partition_typical.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and pclk flops"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"
