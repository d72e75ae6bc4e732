include = ["signoff/pdec.limits.toml", "signoff/pdec_common.toml"]
design = "design.json"

[files]
synth = "build/flow/pdec/synth/pdec.v"
def = "build/flow/pdec/layout/10_final.def"
gds = "build/flow/pdec/layout/10_final.gds"

# POWER
# Each SRAM counts at least 3 mW (64x256) or 1 mW (others) for IR drop. Liberty gives 1.345 pJ on each clock edge
# and 128.9 uW of leakage: 2 x 1.345 pJ x 983.04 MHz = 2.644 mW, plus 0.129 mW = 2.773 mW while the clock runs.
# A 64x256 falls short by 3.0 - 2.773 = 0.227 mW, taken as 0.23 mW; the 256x32 and 128x64 (2.773 mW) and the
# 64x64 register file (two clock pins, 5.4 mW) already exceed 1 mW and need nothing.
[power]
macro_mw.fakeram7_64x256 = 0.23
# Activity of the workload's back-to-back decodes while the next codeword streams in, between the times that it
# prints; power-up, wake and the map writes before them are left out.
from_ns = "power_from_ns"
to_ns = "power_to_ns"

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
