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

# GOALS
# The outline is frozen at RTL freeze: a core of 233.82 x 166.86 um, sized from the cell and macro area measured
# over both levels (20,296 um2) at 52%.
[[goal]]
figure = "core_area_um2"
min = 39015
max = 39016
