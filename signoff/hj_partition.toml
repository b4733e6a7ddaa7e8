# hj_partition, hardened once and placed four times in hj_engine
include = "signoff/hj_partition.limits.toml"
design = "designs/hj_partition.json"
patience = 2

[files]
synth = "build/hj_partition/synth.v"
def = "build/hj_partition/final.def"
gds = "build/hj_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hj_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hj_partition.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hj_partition.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hj_partition.sdc"]

# Request, response, reset and BIST ports meet one channel stage at the top
[[timing.port]]
name = ["req_*", "rst_n", "bist_rst_n", "bist_mode", "bist_start"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["rsp_*", "bist_busy", "bist_done", "bist_fail*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v", "models/hj_macro_model.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v", "models/hj_macro_model.v"]

# The partition is tested where it stands, in the top's bench, which also needs the top's macros.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v", "models/hj_macro_model.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v", "models/hj_macro_model.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan chain, clocked by the launching clock"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"
