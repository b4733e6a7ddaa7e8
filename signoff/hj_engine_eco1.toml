# hj_engine_eco1, functional ECO 1 on the released top of release 1.1: the MISSES counter at 0x058
# The RTL and bench are the frozen ones with eco/rtl.patch and eco/tb.patch applied (make hj_engine_eco1-sources).
include = ["signoff/hj_engine.limits.toml", "signoff/hj_engine.bumps.toml"]
design = "designs/hj_engine_eco1.json"
patience = 4

[files]
synth = "build/hj_engine_eco1/synth.v"
def = "build/hj_engine_eco1/final.def"
gds = "build/hj_engine_eco1/final.gds"

# The released top's routed database, as the base flow rebuilds it
[frozen]
start = "build/hj_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO on the released layout: new cells go into free sites, and no released cell moves"

# The ECO's own bounds, derived in runs/eco1.rst from the logic difference: 225 cells of new logic, at most one
# buffer for each of the 40 nets that the new logic reads from the released layout, and at most two repair
# cells for each of the 66 registers whose D the ECO adds or changes
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 397

[[goal]]
figure = "cells_resized"
max = 66

# The nets that the insertion edits (382), and as many again for neighbours that the detailed router reroutes
[[goal]]
figure = "nets_rerouted"
max = 764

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

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[244]", "m_axis_tdata[245]", "m_axis_tdata[246]", "m_axis_tdata[247]", "m_axis_tdata[248]", "m_axis_tdata[249]", "m_axis_tdata[250]", "m_axis_tdata[251]", "m_axis_tdata[252]", "m_axis_tdata[253]", "m_axis_tdata[254]", "m_axis_tdata[255]"]
reason = "a result row is 244 bits, and bits 255 to 244 of m_axis_tdata are zero by the interface"

[[allow]]
what = "unread_input"
names = ["pwdata[6]", "pwdata[7]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register has a writable bit 6, bit 7 or any bit above bit 12, so APB ignores these write-data bits by the interface"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_test.u_tap.bist_command", "u_test.u_bist_ctrl.bist_command_taken", "u_test.u_tap.tap_reset"]
reason = "the APB request and acknowledge, the TAP's BIST command toggle and its echo, and the TAP reset each enter the other clock through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_addr", "u_apb.access_wdata", "u_apb.access_write"]
reason = "address, data and direction are held while the APB request is open, and clk takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.read_data", "u_apb.read_error"]
reason = "read data and error are held from before the acknowledge until the request closes, and pclk takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_test.u_bist_ctrl.bist_done", "u_test.u_bist_ctrl.record_*"]
reason = "the TAP captures the BIST status only while the command toggle and its synchronized echo agree, when the record stands still"

[[crossing]]
scheme = "reset"
from = ["rst_n", "por_n", "presetn"]
to = ["u_reset.u_core_sync.meta", "u_reset.u_apb_sync.meta", "u_reset.u_bist_sync.meta"]
reason = "each reset enters its clock through a synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n", "por_n"]
to = ["u_test.u_tap.*"]
reason = "trst_n and por_n clear the TAP asynchronously, as IEEE 1149.1 has it, and the tester releases them with tck stopped"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# The patched bench against a bad ECO: the released RTL, where 0x058 answers PSLVERR, and two faults in the miss
# enable (a miss read from slot 0 alone, and build rows counted as misses). Each is planted in the built copy of
# the patched RTL.
[[fault]]
name = "released_rtl"
build = "cp rtl/hj_engine.sv rtl/hj_regs.sv rtl/hj_return_buffer.sv build/hj_engine_eco1/src/rtl/"
fails = "bench"

[[fault]]
name = "miss_from_slot_0"
build = "sed -i 's/merged_probe & ~|merged_match;/merged_probe \\& ~merged_match[0];/' build/hj_engine_eco1/src/rtl/hj_return_buffer.sv"
fails = "bench"

[[fault]]
name = "miss_on_build_rows"
build = "sed -i 's/merged_valid & merged_probe & ~|merged_match;/merged_valid \\& ~|merged_match;/' build/hj_engine_eco1/src/rtl/hj_return_buffer.sv"
fails = "bench"
