# OUTLINE
# Utilization is counted flat: the standard cells of both levels and the eleven macros over the top's core,
# at 52% in a 1.4:1 rectangle. The outline was fixed at the RTL freeze of the 32-lane block from the routed
# layouts of that RTL: 7,016 um2 of partition cells with taps, 2,412 um2 of top cells with taps and
# 10,868 um2 of macros (six 64x256, two 256x32, one 128x64, two 64x64 register files), 20,296 um2 in all. The
# core needs 20,296 / 0.52 = 39,031 um2: sqrt(1.4 x 39,031) = 233.8 um wide and 233.8 / 1.4 = 167.0 um tall,
# 166.86 um in whole rows. The floorplan check measures the figure on the layout.
set design pdec
set core_width 233.8
set core_height 166.86
set core_margin 1.08
set target_utilization 52

# PARTITION
# Its own settings give its size and the place of its clock pin.
set partition_settings [interp create]
$partition_settings eval [list source [file join [file dirname [info script]] pdec_core.tcl]]
set partition_width [$partition_settings eval {expr {$core_width + 2 * $core_margin}}]
set partition_height [$partition_settings eval {expr {$core_height + 2 * $core_margin}}]
set partition_clock_at [$partition_settings eval {expr {$core_margin + $core_width / 2}}]
interp delete $partition_settings

# BANDS
# The west band holds the SRAM column and the loader, the partition stands on the south channel that carries
# the clock root, and the north band above it takes the AHB slave. The east band is what the width leaves.
set west_band 45.0
set south_channel 7.02
set north_band [expr {$core_height - $south_channel - $partition_height}]
set east_band [expr {$core_width - $west_band - $partition_width}]

# MACROS
# Places are {x y} from the core's south-west corner, in um, or an edge name. The west band holds, from north
# to south, the schedule and bit-type macros side by side, then channel A and channel B, 4 um apart and all
# mirrored so that their pins face the partition. The decoded-bit buffer stands on the east edge, pins west.
set macro_masters {fakeram7_64x256 fakeram7_256x32 fakeram7_128x64}
# The partition's views lie beside this level's layout folder in the flow's build.
set flow_build [expr {[info exists ::env(FLOW_OUT)] ? [file dirname [file dirname $::env(FLOW_OUT)]] : "build/flow"}]
set block_views [list $flow_build/pdec_core/views/pdec_core.lef $flow_build/pdec_core/views/pdec_core_slow.lib]
set config_height 42.0
set channel_height 46.8
set buffer_width 16.72
set config_y [expr {$core_height - $config_height}]
set channel_a_y [expr {$config_y - 4.0 - $channel_height}]
set channel_b_y [expr {$channel_a_y - 4.0 - $channel_height}]
set buffer_y 70.0
set macro_places [list \
  [list u_cfg_mem.u_sched.* [list 0.0 $config_y] MY] \
  [list u_cfg_mem.u_btype.* [list 12.0 $config_y] MY] \
  [list u_chan_mem.u_macro_a.* [list 0.0 $channel_a_y] MY] \
  [list u_chan_mem.u_macro_b.* [list 0.0 $channel_b_y] MY] \
  [list u_core [list $west_band $south_channel] R0] \
  [list u_out.u_buffer.* [list [expr {$core_width - $buffer_width}] $buffer_y] R0] \
]

# KEEP-OUTS
set macro_halo 1.0
set pin_band 3.0

# PINS
# LLR stream west beside the channel macros, decoded stream east beside the buffer, AHB-Lite and handshake
# north, clock, reset and test south, with clk_dec right under the partition's clock pin.
set clock_x [expr {$west_band + $partition_clock_at}]
set pin_groups [list \
  [list {llr_valid llr_last llr_ready} west beside_macros [expr {$channel_b_y + 11.0}] [expr {$channel_b_y + 12.0}]] \
  [list llr_data*    west  beside_macros [expr {$channel_b_y + 13.0}] [expr {$channel_a_y + $channel_height - 14.6}]] \
  [list {dec_valid dec_last dec_crc_ok dec_ready} east beside_macros [expr {$buffer_y - 14.0}] [expr {$buffer_y - 11.0}]] \
  [list dec_data*    east  beside_macros [expr {$buffer_y - 10.0}] [expr {$buffer_y + 60.0}]] \
  [list {hsel hwrite hready htrans* hsize* hburst* hprot* haddr*} north M5 55.0 90.0] \
  [list hclk         north M5 93.0 93.2] \
  [list hresetn      north M5 95.0 95.2] \
  [list hwdata*      north M5 98.0 143.0] \
  [list {hreadyout hresp hrdata*} north M5 148.0 193.0] \
  [list irq          north M5 198.0 198.2] \
  [list pwr_sleep_req north M5 200.0 200.2] \
  [list pwr_sleep_ack north M5 202.0 202.2] \
  [list scan_in*     south M5 [expr {$clock_x - 29.5}] [expr {$clock_x - 13.5}]] \
  [list scan_en      south M5 [expr {$clock_x - 11.5}] [expr {$clock_x - 11.3}]] \
  [list test_mode    south M5 [expr {$clock_x - 9.5}] [expr {$clock_x - 9.3}]] \
  [list rst_dec_n    south M5 [expr {$clock_x - 7.5}] [expr {$clock_x - 7.3}]] \
  [list clk_dec      south M5 [expr {$clock_x - 0.1}] [expr {$clock_x + 0.1}]] \
  [list scan_out*    south M5 [expr {$clock_x + 7.5}] [expr {$clock_x + 23.5}]] \
]
set top_signal_layer M7

# POWER GRID
# The grid itself is pdec_grid.tcl; bumps feed its M9 straps.
set power_net VDD
set switched_net VDD_DEC
set ground_net VSS
set supply_nets {VDD VDD_DEC VSS}
# VDD_DEC straps carry no pin: the bumps over the partition feed them.
set bump_nets {VDD_DEC}
set grid_pin_layer M9

# POWER INTENT
# The power intent's clamps (one AND2 on each partition output, in the parent) stay as synthesis drew them, and
# the nets from the partition's outputs to the clamps get no buffer: a buffer there would sit on VDD with an
# input that floats while VDD_DEC is off. Before they were kept, repair had merged 54 of the 171 clamps into the
# logic behind them and fed three partition outputs to other logic ahead of their clamps. The core clock gate
# is not kept: the tree builder then took it for a sink, and the partition's clock pin moved from 99 to 268 ps.
set kept_cells {u_clamps.*}
set kept_block_outputs u_core

# SCAN
# Chains keep to one clock and one rail: scan_in[7:0] pass straight to the partition's chains, three chains
# take the top's clk_dec flops and one its hclk flops.
set scan_chains {
  {scan_in[8] scan_out[8] clk_dec}
  {scan_in[9] scan_out[9] clk_dec}
  {scan_in[10] scan_out[10] clk_dec}
  {scan_in[11] scan_out[11] hclk}
}
set scan_enable scan_en

# SPARE CELLS
# As in the partition (spares.tcl), on VDD in the bands round the macros and the partition. The bands are narrow,
# so the 20 um reach takes a set for about every 600 of this level's cells: 33 sets at a 24 um pitch. The sets are
# therefore one cell lighter than the partition's, with no buffer, since the set's inverter and its NAND2 with
# both inputs joined make one: 231 cells, 1.2% of the routed top's.
set spare_pitch 24.0
set spare_reach 20.0
set spare_tie TIELOx1_ASAP7_75t_R
set spare_mix {
  {inv INVx2_ASAP7_75t_R 1}
  {nand NAND2x1_ASAP7_75t_R 1}
  {nor NOR2x1_ASAP7_75t_R 1}
  {aoi AOI22x1_ASAP7_75t_R 1}
  {oai OAI22x1_ASAP7_75t_R 1}
  {mux AO22x1_ASAP7_75t_R 1}
  {flop SDFHx1_ASAP7_75t_R 1}
}

# PLACEMENT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set place_density 0.62

# CLOCK TREE
# As in the partition: M5 wire estimates, SLVT buffers, the SRAMs' clock pins on the register tree. The top's
# registers are balanced to the partition's clock tree, which its timing view gives.
set clock_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_max_skew 50
set macro_clock_pins {clk}

# TIMING REPAIR
# The top's hold is repaired to 24 ps beyond the limit: with 16 the release run's sign-off read 0.6 ps short at
# FF on scan_in[8]'s first flop, where the flow's own extraction had left 11 ps.
set hold_margin 24
# The routes of the top lost up to 24 ps of hold against the placed estimate on a scan input's first flop, so
# the routed database is repaired again with this margin.
set routed_hold_margin 10

# PARTITION OUTPUT BUDGETS
# The partition's timing view gives each output its own arrival, well ahead of the budget that the partition
# was built to, so the top's repair sees large slack on the paths behind them and may lengthen them (run 65:
# two levels of rebuffering put the read enable's path 14.5 ps over its 510 ps budget at the routed top, and the
# half-row select's came within 11 ps of its 380). On the routed top, the cells on the worst paths from these
# outputs (clamps aside) take their LVT twins, whose footprint and pins are the same, so no wire moves.
set budget_outputs {u_core/chan_rd u_core/chan_half}
set budget_rounds 3

# BOUNDARY REPORT
# A raw reset pin switches at any point of the cycle, so its paths into the partition carry no arrival that a
# port budget could hold: the decoder reset's direct assertion of the partition's reset is bounded by its own
# maximum delay instead.
set asynchronous_inputs {rst_dec_n hresetn}

# ROUTING
set signal_layers M2-M7
set clock_layers M5-M7
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
