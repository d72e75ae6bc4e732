# CLOCKS
# The partition's clock pin carries clk_dec from the clock gate beside it in the top.
create_clock -name clk_dec -period 1017.25 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_dec]
set_clock_uncertainty -hold 8 [get_clocks clk_dec]

# TEST CONTROLS
# Functional mode holds the scan muxes on their data inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode lets the clock gate test pins follow the logic.
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_dec]

# CONTROL FROM THE TOP
# Start, configuration and reset come from flops of the top, one clamp-free wire away (198 to 247 ps at the
# placements of the top).
set control_inputs [get_ports {rst_n start cfg_log2n[*] cfg_upper cfg_slot cfg_harq}]
set_input_delay {*}$core_clock -max 280 $control_inputs
set_input_delay {*}$core_clock -min 20 $control_inputs

# Status goes through a clamp to flops of the top.
set status_outputs [get_ports {busy done sched_error}]
set_output_delay {*}$core_clock -max 350 $status_outputs
set_output_delay {*}$core_clock -min 0 $status_outputs

# CHANNEL MEMORY
# Read data comes from the two channel macros of the top: 218 ps clock to output, 240 ps with the derate of
# their typical-only view, the half-row select beside them, then up to two buffers to the west edge (390 ps at
# the top's placement at 64 lanes, without the select). The early figure rests on the macros' early clock to
# output and reached 199.7 ps there.
set_input_delay {*}$core_clock -max 430 [get_ports {chan_data[*]}]
set_input_delay {*}$core_clock -min 190 [get_ports {chan_data[*]}]

# Read enable and row addresses pass a clamp, the arbiter of the top and its fan-out to both macros into their
# 50 ps setup (418 to 491 ps at the placements of the top).
set channel_outputs [get_ports {chan_rd chan_addr_a[*] chan_addr_b[*]}]
set_output_delay {*}$core_clock -max 520 $channel_outputs
set_output_delay {*}$core_clock -min 0 $channel_outputs

# The half-row select passes a clamp to a flop of the top beside the channel macros.
set_output_delay {*}$core_clock -max 350 [get_ports chan_half]
set_output_delay {*}$core_clock -min 0 [get_ports chan_half]

# SCHEDULE AND BIT-TYPE MEMORIES
# Their macros stand in the top's north-west corner, about 60 um from the pins (415 ps at the first placement).
set_input_delay {*}$core_clock -max 460 [get_ports {sched_data[*] btype_data[*]}]
set_input_delay {*}$core_clock -min 200 [get_ports {sched_data[*] btype_data[*]}]

set config_outputs [get_ports {sched_rd sched_addr[*] btype_rd btype_addr[*]}]
set_output_delay {*}$core_clock -max 450 $config_outputs
set_output_delay {*}$core_clock -min 0 $config_outputs

# DECIDED NODES
# Node outputs pass a clamp into the gather unit of the top, whose reduction of the mask over the 80 um of the
# east edge took 365 to 400 ps in placements of the top. The partition's own side is about 220 ps.
set node_outputs [get_ports {node_valid node_bits[*] node_mask[*]}]
set_output_delay {*}$core_clock -max 450 $node_outputs
set_output_delay {*}$core_clock -min 0 $node_outputs

# SCAN CHAINS
# The top's scan ports take 400 ps outside it, and its buffers between them and the partition's south edge
# took up to 110 ps at the top's placements (484 ps for scan_out). The early side counts from the top's own mean
# clock arrival, which is earlier than the partition's: on the 32-lane layouts a scan input reached the partition
# 8 ps after the partition's mean arrival at the fast corner, through two port buffers, and its first flop missed
# hold there by 0.5 ps in flat timing against a budget of 20. The budget is therefore -10 ps: the partition's own
# side of each scan input carries the hold delay, where setup has hundreds of ps to spare.
set_input_delay {*}$core_clock -max 520 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min -10 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 520 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
