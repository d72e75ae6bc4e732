include = ["signoff/pdec_core.limits.toml", "signoff/pdec_core.budget.toml"]
design = "designs/pdec_core.json"

[files]
synth = "build/flow/pdec_core/synth/pdec_core.v"
def = "build/flow/pdec_core/layout/10_final.def"
gds = "build/flow/pdec_core/layout/10_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pdec_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdec_core_shift.sdc"]

# MACROS
# The kit ships no model that fits these SRAMs, so each takes the project's own. The top's SRAMs are listed for
# the bench, which runs the whole design around the partition.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["sched_data[20]", "sched_data[21]", "sched_data[22]", "sched_data[23]", "sched_data[24]", "sched_data[25]", "sched_data[26]", "sched_data[27]", "sched_data[28]", "sched_data[29]", "sched_data[30]", "sched_data[31]", "test_mode"]
reason = "bits 31:20 of a schedule word are zero by its format and the sequencer never reads them; test_mode is a port of the partition's fixed interface, and the clock gates it serves stand in the top"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# POWER
# Each SRAM counts at least 3 mW (64x256) or 1 mW (others) for IR drop. Liberty gives 1.345 pJ on each clock edge
# and 128.9 uW of leakage: 2 x 1.345 pJ x 983.04 MHz = 2.644 mW, plus 0.129 mW = 2.773 mW while the clock runs.
# A 64x256 falls short by 3.0 - 2.773 = 0.227 mW, taken as 0.23 mW; the 64x64 register file (two clock pins,
# 5.4 mW) needs nothing.
[power]
macro_mw.fakeram7_64x256 = 0.23
# Activity of the workload's back-to-back decodes while the next codeword streams in, between the times that it
# prints; power-up, wake and the map writes before them are left out.
from_ns = "power_from_ns"
to_ns = "power_to_ns"
