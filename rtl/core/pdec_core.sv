// Decode core: sequencer, f/g array, internal-LLR and partial-sum memories, node units.
module pdec_core
  import pdec_core_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst_n,

  // decode control
  input  logic               start,
  input  logic [3:0]         cfg_log2n,
  input  logic               cfg_upper,
  input  logic               cfg_slot,
  input  logic               cfg_harq,
  output logic               busy,
  output logic               done,
  output logic               sched_error,

  // channel macros in the top
  output logic               chan_rd,
  output logic [5:0]         chan_addr_a,
  output logic [5:0]         chan_addr_b,
  output logic               chan_half,
  input  logic [8*LANES-1:0] chan_data,

  // schedule and bit-type macros in the top
  output logic               sched_rd,
  output logic [7:0]         sched_addr,
  input  logic [31:0]        sched_data,
  output logic               btype_rd,
  output logic [7:0]         btype_addr,
  input  logic [31:0]        btype_data,

  // decided nodes
  output logic               node_valid,
  output logic [63:0]        node_bits,
  output logic [63:0]        node_mask,

  // test, used by the chains stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [7:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]         scan_out
);

  logic         decode_start;
  logic [3:0]   decode_log2n;
  logic         decode_upper;
  logic         decode_slot;
  logic         decode_harq;
  token_t       tk0;
  token_t       tk1;
  token_t       tk2;
  token_t       tk3;

  logic         walk_valid;
  logic [1:0]   walk_kind;
  logic [3:0]   walk_type;
  logic [3:0]   walk_size;
  logic [3:0]   walk_split;
  logic         walk_pop;
  logic         entry_valid;
  logic         entry_error;
  logic         entry_copies;
  logic [3:0]   entry_type;
  logic [2:0]   entry_size;
  logic [63:0]  entry_pc;
  logic [63:0]  entry_mask;
  logic [63:0]  entry_copied;
  logic         entry_pop;
  logic         node_take;
  logic         copy_busy;

  logic [255:0] rows_p0_left;
  logic [255:0] rows_p0_right;
  logic [255:0] rows_p1_left;
  logic [255:0] rows_p1_right;
  logic         wr_en;
  logic         wr_pair;
  logic         wr_right;
  logic [5:0]   wr_addr;
  logic [255:0] wr_data;
  logic         flush_en;
  logic         flush_pair;
  logic [5:0]   flush_addr;
  logic [255:0] flush_left;
  logic [255:0] flush_right;
  logic [4*LANES-1:0] operand_a;
  logic [4*LANES-1:0] operand_b;
  logic [4*LANES-1:0] result;
  logic [LANES/2-1:0] beta;
  logic         mode_g;
  logic         llr_read;
  logic [511:0] node_llr;

  logic [3:0]   next_type;
  logic [2:0]   next_size;
  logic [63:0]  next_pc;
  logic [63:0]  next_mask;
  logic [63:0]  next_copied;
  logic [63:0]  current_mask;
  logic [63:0]  current_copied;
  logic         node_in_valid;
  logic         zero_valid;
  logic         decided;
  logic [63:0]  decided_beta;
  logic [63:0]  decided_bits;
  logic         node_out_valid;
  logic [63:0]  node_out_beta;
  logic [63:0]  node_out_u;

  // DECODE START
  // Sequencer and issue start a cycle after the decode start, from registered
  // copies of the configuration, so their wide clears do not hang on the input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      decode_start <= 1'b0;
    end else begin
      decode_start <= start && !busy;
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      decode_log2n <= cfg_log2n;
      decode_upper <= cfg_upper;
      decode_slot <= cfg_slot;
      decode_harq <= cfg_harq;
    end
  end

  // SEQUENCER
  pdec_seq u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (decode_start),
    .cfg_log2n     (decode_log2n),
    .cfg_harq      (decode_harq),
    .sched_rd      (sched_rd),
    .sched_addr    (sched_addr),
    .sched_data    (sched_data),
    .btype_rd      (btype_rd),
    .btype_addr    (btype_addr),
    .btype_data    (btype_data),
    .walk_valid    (walk_valid),
    .walk_kind     (walk_kind),
    .walk_type     (walk_type),
    .walk_size     (walk_size),
    .walk_split    (walk_split),
    .walk_pop      (walk_pop),
    .entry_valid   (entry_valid),
    .entry_error   (entry_error),
    .entry_copies  (entry_copies),
    .entry_type    (entry_type),
    .entry_size    (entry_size),
    .entry_pc      (entry_pc),
    .entry_mask    (entry_mask),
    .entry_copied  (entry_copied),
    .entry_pop     (entry_pop),
    .node_decided  (decided),
    .node_bits     (decided_bits),
    .node_copied   (zero_valid ? next_copied : current_copied),
    .copy_busy     (copy_busy)
  );

  // STEP ISSUE
  pdec_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (decode_start),
    .cfg_log2n      (decode_log2n),
    .cfg_upper      (decode_upper),
    .cfg_slot       (decode_slot),
    .walk_valid     (walk_valid),
    .walk_kind      (walk_kind),
    .walk_type      (walk_type),
    .walk_size      (walk_size),
    .walk_split     (walk_split),
    .walk_pop       (walk_pop),
    .entry_valid    (entry_valid),
    .entry_error    (entry_error),
    .entry_copies   (entry_copies),
    .entry_pop      (entry_pop),
    .node_take      (node_take),
    .copy_busy      (copy_busy),
    .node_done      (node_out_valid),
    .node_valid_out (node_valid),
    .tk0            (tk0),
    .tk1            (tk1),
    .tk2            (tk2),
    .tk3            (tk3),
    .done           (done),
    .sched_error    (sched_error)
  );

  // CHANNEL READS
  assign chan_rd = tk0.valid && (tk0.src == SRC_CHAN)
                   && ((tk0.kind == KIND_F) || (tk0.kind == KIND_G) || (tk0.kind == KIND_LOAD));
  assign chan_addr_a = tk0.chan_addr_a;
  assign chan_addr_b = tk0.chan_addr_b;
  assign chan_half = tk0.half;

  // INTERNAL LLRS
  // A row is read once, for its first half; the read register holds it for the second.
  assign llr_read = tk0.valid && (tk0.src == SRC_MEM) && !tk0.half && ((tk0.kind == KIND_F) || (tk0.kind == KIND_G));

  pdec_llr_mem u_llr_mem (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_en         (llr_read),
    .rd_pair       (tk0.rd_pair),
    .rd_addr       (tk0.rd_addr),
    .wr_en         (wr_en),
    .wr_pair       (wr_pair),
    .wr_right      (wr_right),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .flush_en      (flush_en),
    .flush_pair    (flush_pair),
    .flush_addr    (flush_addr),
    .flush_left    (flush_left),
    .flush_right   (flush_right),
    .rows_p0_left  (rows_p0_left),
    .rows_p0_right (rows_p0_right),
    .rows_p1_left  (rows_p1_left),
    .rows_p1_right (rows_p1_right)
  );

  pdec_llr_regs u_llr_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .tk0           (tk0),
    .tk1           (tk1),
    .tk2           (tk2),
    .tk3           (tk3),
    .chan_data     (chan_data),
    .rows_p0_left  (rows_p0_left),
    .rows_p0_right (rows_p0_right),
    .rows_p1_left  (rows_p1_left),
    .rows_p1_right (rows_p1_right),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .result        (result),
    .wr_en         (wr_en),
    .wr_pair       (wr_pair),
    .wr_right      (wr_right),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .flush_en      (flush_en),
    .flush_pair    (flush_pair),
    .flush_addr    (flush_addr),
    .flush_left    (flush_left),
    .flush_right   (flush_right),
    .node_llr      (node_llr)
  );

  // F/G ARRAY
  assign mode_g = tk2.valid && (tk2.kind == KIND_G);

  pdec_fg_array #(
    .ELEMENTS (LANES / 2)
  ) u_fg_array (
    .operand_a (operand_a),
    .operand_b (operand_b),
    .mode_g    (mode_g),
    .beta      (beta),
    .result    (result)
  );

  // PARTIAL SUMS
  pdec_psum u_psum (
    .clk        (clk),
    .rst_n      (rst_n),
    .tk0        (tk0),
    .tk1        (tk1),
    .tk2        (tk2),
    .tk3        (tk3),
    .node_valid (decided),
    .node_beta  (decided_beta),
    .beta       (beta)
  );

  // NODE START
  // The node's entry is taken when its start is issued and held until the
  // start reaches the node unit two cycles later.
  always_ff @(posedge clk) begin
    if (node_take) begin
      next_type <= entry_type;
      next_size <= entry_size;
      next_pc <= entry_pc;
      next_mask <= entry_mask;
      next_copied <= entry_copied;
    end
  end

  assign node_in_valid = tk2.valid && (tk2.kind == KIND_NODE);

  always_ff @(posedge clk) begin
    if (node_in_valid) begin
      current_mask <= next_mask;
      current_copied <= next_copied;
    end
  end

  pdec_node_unit u_node_unit (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (node_in_valid),
    .in_type    (next_type),
    .in_log2len (next_size),
    .in_llr     (node_llr),
    .in_pc      (next_pc),
    .out_valid  (node_out_valid),
    .out_beta   (node_out_beta),
    .out_u      (node_out_u)
  );

  // RATE-0 NODES UP TO 64
  // Their codeword is pc and their bits are pc times G, so the core decides
  // them without LLRs as the start reaches TK2.
  function automatic logic [63:0] polar_transform(input logic [63:0] vector);
    logic [63:0] x;
    x = vector;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 64; i++) begin
        if (((i >> level) & 1) == 0) begin
          x[i] = x[i] ^ x[i + (1 << level)];
        end
      end
    end
    return x;
  endfunction

  assign zero_valid = tk2.valid && (tk2.kind == KIND_ZERO);
  assign decided = node_out_valid || zero_valid;
  assign decided_beta = zero_valid ? next_pc : node_out_beta;
  assign decided_bits = zero_valid ? polar_transform(next_pc) : node_out_u;

  // NODE OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
      node_bits <= 64'd0;
      node_mask <= 64'd0;
    end else begin
      node_valid <= decided;
      if (decided) begin
        node_bits <= decided_bits;
        node_mask <= zero_valid ? next_mask : current_mask;
      end
    end
  end

  // One decision a cycle, in schedule order.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_decision: assert (!(node_out_valid && zero_valid));
    end
  end

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = 8'd0;

endmodule
