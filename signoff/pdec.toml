include = ["signoff/pdec.limits.toml"]
design = "design.json"

[files]
synth = "build/flow/pdec/synth/pdec.v"
def = "build/flow/pdec/layout/10_final.def"
gds = "build/flow/pdec/layout/10_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdec_shift.sdc"]

# MACROS
# The kit ships no model that fits these SRAMs, so each takes the project's own.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

# The hardened partition, with one timing view a corner, each written in a session of its own.
[[macro]]
name = "pdec_core"
lef = "build/flow/pdec_core/views/pdec_core.lef"
gds = "build/flow/pdec_core/layout/10_final.gds"
lib = { slow = "build/flow/pdec_core/views/pdec_core_slow.lib", typical = "build/flow/pdec_core/views/pdec_core_typical.lib", fast = "build/flow/pdec_core/views/pdec_core_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "an AHB-Lite slave may ignore the burst type and the protection bits; htrans[1] alone marks a NONSEQ or SEQ transfer, and IDLE and BUSY both leave the slave idle"

# CROSSINGS
# The raw decoder reset also holds the partition's synchronous reset low from the first edge while the pin is
# low, ahead of its synchroniser (the power sequencer's core reset). This entry comes before the reset scheme,
# which would take that path as a chain.
[[crossing]]
scheme = "other"
from = ["rst_dec_n"]
to = ["u_core.rst_n"]
modes = ["func"]
reason = "the raw pin only asserts the partition's reset, for as long as the pin is low; the release waits for the power sequencer's reset register, which follows the synchronised reset, so the partition leaves reset on a clk_dec edge"

[[crossing]]
scheme = "reset"
from = ["rst_dec_n", "hresetn"]
modes = ["func"]
reason = "each raw reset enters its own two-flop synchroniser; shift mode is not searched, since it only shifts the chains"

# Requests and acknowledges between hclk and clk_dec each pass a two-flop synchroniser, whose first stage is
# the wrapper's meta register.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.*"]
to = ["u_ctrl.u_sync*", "u_power_seq.u_sync*"]
gated_by = ["u_dec_reset.g_stretch.release_q"]
reason = "command request, status acknowledge and power request into clk_dec; the status acknowledge's synchroniser clears with the clk_dec reset, whose stretched release register is the clear between its stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.*", "u_power_seq.*", "u_dec_reset.*"]
to = ["u_ahb.u_sync*"]
reason = "command acknowledge, status request, power acknowledge and the clk_dec reset state into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.*"]
to = ["u_ctrl.*"]
reason = "held command operation, address and data (window writes included), taken into u_ctrl's registers only while the synchronised request stands; the configuration memories take window data from those clk_dec registers"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.*"]
to = ["u_ahb.*"]
reason = "held status and window read data, copied by hclk only while the synchronised status request or command acknowledge stands"

# POWER
# Each SRAM counts at least 3 mW (64x256) or 1 mW (others) for IR drop. Liberty gives 1.345 pJ on each clock edge
# and 128.9 uW of leakage: 2 x 1.345 pJ x 983.04 MHz = 2.644 mW, plus 0.129 mW = 2.773 mW while the clock runs.
# A 64x256 falls short by 3.0 - 2.773 = 0.227 mW, taken as 0.23 mW; the 256x32 and 128x64 (2.773 mW) and the
# 64x64 register file (two clock pins, 5.4 mW) already exceed 1 mW and need nothing.
[power]
macro_mw.fakeram7_64x256 = 0.23

# Bumps at 50 um pitch for each rail, in columns from x = 22.5 um, so that the west band and the 27.6 um east band
# beside the partition each hold a column: VDD and VDD_DEC in rows from y = 35 um (VDD_DEC where the pad's centre
# lies over the partition, VDD elsewhere), VSS in rows from y = 10 um, 25 um from the supply's pads along each
# column. The rows start 2 um lower than at 64 lanes, so that the 169 um die keeps its top row of ground pads. A pad whose centre lies within 8 um of the die's edge is left out. A bump feeds each M9 strap of its net
# whose centre lies under its 16 um pad, on the pad's centre line. The mesh repeats every 12.5 um from 5.08 um
# (VDD, and VDD_DEC over the partition) and from 11.33 um (VSS), as the top's power grid script draws it. Over the
# partition each net has a second strap 3.125 um after the first (8.205 and 14.455 um), and the straps of
# VDD_DEC and the second ones of VSS end inside the outline (VDD_DEC from y = 16.78 um, VSS from 23.03 um). A
# VDD_DEC pad therefore feeds three straps, a VSS pad over the partition two where they reach its centre line,
# and every other pad one or two.
sources.VDD = [["M9", 17.58, 35], ["M9", 30.08, 35], ["M9", 217.58, 35], ["M9", 230.08, 35], ["M9", 17.58, 85], ["M9", 30.08, 85], ["M9", 217.58, 85], ["M9", 230.08, 85], ["M9", 17.58, 135], ["M9", 30.08, 135], ["M9", 217.58, 135], ["M9", 230.08, 135]]
sources.VDD_DEC = [["M9", 67.58, 35], ["M9", 70.705, 35], ["M9", 80.08, 35], ["M9", 117.58, 35], ["M9", 120.705, 35], ["M9", 130.08, 35], ["M9", 167.58, 35], ["M9", 170.705, 35], ["M9", 180.08, 35], ["M9", 67.58, 85], ["M9", 70.705, 85], ["M9", 80.08, 85], ["M9", 117.58, 85], ["M9", 120.705, 85], ["M9", 130.08, 85], ["M9", 167.58, 85], ["M9", 170.705, 85], ["M9", 180.08, 85], ["M9", 67.58, 135], ["M9", 70.705, 135], ["M9", 80.08, 135], ["M9", 117.58, 135], ["M9", 120.705, 135], ["M9", 130.08, 135], ["M9", 167.58, 135], ["M9", 170.705, 135], ["M9", 180.08, 135]]
sources.VSS = [["M9", 23.83, 10], ["M9", 73.83, 10], ["M9", 123.83, 10], ["M9", 173.83, 10], ["M9", 223.83, 10], ["M9", 23.83, 60], ["M9", 73.83, 60], ["M9", 76.955, 60], ["M9", 123.83, 60], ["M9", 126.955, 60], ["M9", 173.83, 60], ["M9", 176.955, 60], ["M9", 223.83, 60], ["M9", 23.83, 110], ["M9", 73.83, 110], ["M9", 76.955, 110], ["M9", 123.83, 110], ["M9", 126.955, 110], ["M9", 173.83, 110], ["M9", 176.955, 110], ["M9", 223.83, 110], ["M9", 23.83, 160], ["M9", 73.83, 160], ["M9", 123.83, 160], ["M9", 173.83, 160], ["M9", 223.83, 160]]

# GOALS
# The outline is frozen at RTL freeze: a core of 233.82 x 166.86 um, sized from the cell and macro area measured
# over both levels (20,296 um2) at 52%.
[[goal]]
figure = "core_area_um2"
min = 39015
max = 39016
