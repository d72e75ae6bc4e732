# Port budgets of the partition, against the mean clock arrival at its registers. They follow the top's side of
# each port as placed, with some margin: flops of the top for control, raw SRAM outputs (240 ps clock to output
# with the derate) and their wires for memory data, a clamp, the arbiter and the SRAMs' 50 ps setup for memory
# requests, a clamp and the gather unit for node results. The partition's own side of each is far shorter.

[[timing.port]]
name = ["rst_n", "start", "cfg_*"]
modes = ["func"]
input_ns = [0.02, 0.28]

[[timing.port]]
name = ["chan_data*"]
modes = ["func"]
input_ns = [0.19, 0.43]

[[timing.port]]
name = ["sched_data*", "btype_data*"]
modes = ["func"]
input_ns = [0.20, 0.46]

[[timing.port]]
name = ["chan_rd", "chan_addr_*"]
modes = ["func"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["sched_rd", "sched_addr*", "btype_rd", "btype_addr*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["chan_half"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["busy", "done", "sched_error"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["node_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.01, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.20, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
