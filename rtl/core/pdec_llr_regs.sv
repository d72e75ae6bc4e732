// Operand selection, stage flops, held rows and step output register around the f/g array.
module pdec_llr_regs
  import pdec_core_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  token_t       tk0,
  input  token_t       tk1,
  input  token_t       tk2,
  input  token_t       tk3,
  /* verilator lint_on UNUSEDSIGNAL */

  // half rows of channel macros A and B, raw macro outputs
  input  logic [255:0] chan_data,

  // internal-LLR read rows
  input  logic [255:0] rows_p0_left,
  input  logic [255:0] rows_p0_right,
  input  logic [255:0] rows_p1_left,
  input  logic [255:0] rows_p1_right,

  // array
  output logic [127:0] operand_a,
  output logic [127:0] operand_b,
  input  logic [127:0] result,

  // internal-LLR writes
  output logic         wr_en,
  output logic         wr_pair,
  output logic         wr_right,
  output logic [5:0]   wr_addr,
  output logic [255:0] wr_data,
  output logic         flush_en,
  output logic         flush_pair,
  output logic [5:0]   flush_addr,
  output logic [255:0] flush_left,
  output logic [255:0] flush_right,

  // node unit input
  output logic [511:0] node_llr
);

  localparam int GROUPS = 8;

  logic [127:0] chan_a;
  logic [127:0] chan_b;
  logic [511:0] stage6;
  logic [255:0] stage5;
  logic [127:0] stage4;
  logic [63:0]  stage3;
  logic [31:0]  stage2;
  logic [15:0]  stage1;
  logic [255:0] out_row;
  logic [255:0] hold_left;
  logic [255:0] hold_right;
  logic         hold_pair;
  logic [5:0]   hold_addr;
  logic         chan_load;
  logic [GROUPS-1:0] select_chan;
  logic [GROUPS-1:0] select_swap;
  logic [GROUPS-1:0] select_p0;
  logic [GROUPS-1:0] select_p1;
  logic [GROUPS-1:0] select_hold;
  logic [GROUPS-1:0] select_half;
  logic [6:1]   select_stage [GROUPS];
  logic [3:0]   load_node;
  logic         load_both;
  logic         load_half;
  logic [6:1]   load_stage;
  logic         load_row_high;

  // CHANNEL REGISTERS
  assign chan_load = tk1.valid && (tk1.src == SRC_CHAN) && ((tk1.kind == KIND_F) || (tk1.kind == KIND_G) || (tk1.kind == KIND_LOAD));

  always_ff @(posedge clk) begin
    if (chan_load) begin
      chan_a <= chan_data[127:0];
      chan_b <= chan_data[255:128];
    end
  end

  // SELECTS
  // Operand and destination selects are decoded from the token a cycle early,
  // so the array path starts at flops. The operand selects are kept once per
  // pair of elements to keep their fan-out low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_chan <= '0;
      select_swap <= '0;
      select_p0 <= '0;
      select_p1 <= '0;
      select_hold <= '0;
      select_half <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        select_stage[g] <= '0;
      end
      load_node <= '0;
      load_both <= 1'b0;
      load_half <= 1'b0;
      load_stage <= '0;
      load_row_high <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        select_chan[g] <= (tk1.src == SRC_CHAN);
        select_swap[g] <= tk1.chan_swap;
        select_p0[g] <= (tk1.src == SRC_MEM) && !tk1.rd_pair;
        select_p1[g] <= (tk1.src == SRC_MEM) && tk1.rd_pair;
        select_hold[g] <= (tk1.src == SRC_HOLD);
        select_half[g] <= tk1.half;
        for (int t = 1; t <= 6; t++) begin
          select_stage[g][t] <= (tk1.src == SRC_FLOP) && (tk1.stage == 4'(t));
        end
      end
      for (int t = 1; t <= 6; t++) begin
        load_stage[t] <= tk1.valid && tk1.wr_flop && (tk1.stage == 4'(t + 1));
      end
      load_row_high <= tk1.row[0];
      load_half <= tk1.half;
      for (int q = 0; q < 4; q++) begin
        load_node[q] <= tk1.valid && tk1.wr_flop && ({tk1.row[0], tk1.half} == 2'(q));
      end
      load_both <= tk1.valid && (tk1.kind == KIND_LOAD);
    end
  end

  // OPERANDS
  // Element e in half h of a row takes pair 16h + e: LLRs 16h + e and
  // 16h + e + 2^(t-1) of stage t. Channel macro B holds the first operand
  // when the block parity is odd.
  for (genvar e = 0; e < 16; e++) begin : g_operand
    localparam int G = e / 2;
    logic [7:0] stage_a [1:6];
    logic [7:0] stage_b [1:6];

    // Stage t has operands in elements below 2^(t-1) only.
    assign stage_a[6] = select_half[G] ? stage6[128 + 8*e +: 8] : stage6[8*e +: 8];
    assign stage_b[6] = select_half[G] ? stage6[384 + 8*e +: 8] : stage6[256 + 8*e +: 8];
    assign stage_a[5] = stage5[8*e +: 8];
    assign stage_b[5] = stage5[128 + 8*e +: 8];
    if (e < 8) begin : g_stage4
      assign stage_a[4] = stage4[8*e +: 8];
      assign stage_b[4] = stage4[64 + 8*e +: 8];
    end else begin : g_no_stage4
      assign stage_a[4] = 8'd0;
      assign stage_b[4] = 8'd0;
    end
    if (e < 4) begin : g_stage3
      assign stage_a[3] = stage3[8*e +: 8];
      assign stage_b[3] = stage3[32 + 8*e +: 8];
    end else begin : g_no_stage3
      assign stage_a[3] = 8'd0;
      assign stage_b[3] = 8'd0;
    end
    if (e < 2) begin : g_stage2
      assign stage_a[2] = stage2[8*e +: 8];
      assign stage_b[2] = stage2[16 + 8*e +: 8];
    end else begin : g_no_stage2
      assign stage_a[2] = 8'd0;
      assign stage_b[2] = 8'd0;
    end
    if (e < 1) begin : g_stage1
      assign stage_a[1] = stage1[7:0];
      assign stage_b[1] = stage1[15:8];
    end else begin : g_no_stage1
      assign stage_a[1] = 8'd0;
      assign stage_b[1] = 8'd0;
    end

    always_comb begin
      logic [7:0] a;
      logic [7:0] b;
      a = 8'd0;
      b = 8'd0;
      for (int t = 1; t <= 6; t++) begin
        if (select_stage[G][t]) begin
          a = a | stage_a[t];
          b = b | stage_b[t];
        end
      end
      if (select_chan[G]) begin
        a = select_swap[G] ? chan_b[8*e +: 8] : chan_a[8*e +: 8];
        b = select_swap[G] ? chan_a[8*e +: 8] : chan_b[8*e +: 8];
      end
      if (select_p0[G]) begin
        a = select_half[G] ? rows_p0_left[128 + 8*e +: 8] : rows_p0_left[8*e +: 8];
        b = select_half[G] ? rows_p0_right[128 + 8*e +: 8] : rows_p0_right[8*e +: 8];
      end
      if (select_p1[G]) begin
        a = select_half[G] ? rows_p1_left[128 + 8*e +: 8] : rows_p1_left[8*e +: 8];
        b = select_half[G] ? rows_p1_right[128 + 8*e +: 8] : rows_p1_right[8*e +: 8];
      end
      if (select_hold[G]) begin
        a = select_half[G] ? hold_left[128 + 8*e +: 8] : hold_left[8*e +: 8];
        b = select_half[G] ? hold_right[128 + 8*e +: 8] : hold_right[8*e +: 8];
      end
      operand_a[8*e +: 8] = a;
      operand_b[8*e +: 8] = b;
    end
  end

  // STAGE FLOPS AND NODE LLRS
  // A 64-LLR child arrives in four quarters of 16, a 32-LLR child in two.
  always_ff @(posedge clk) begin
    if (load_both && !load_half) begin
      node_llr[127:0] <= operand_a;
      node_llr[383:256] <= operand_b;
    end
    if (load_both && load_half) begin
      node_llr[255:128] <= operand_a;
      node_llr[511:384] <= operand_b;
    end
    for (int q = 0; q < 4; q++) begin
      if (load_node[q]) begin
        node_llr[128*q +: 128] <= result;
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (load_stage[6] && ({load_row_high, load_half} == 2'(q))) begin
        stage6[128*q +: 128] <= result;
      end
    end
    if (load_stage[5] && !load_half) begin
      stage5[127:0] <= result;
    end
    if (load_stage[5] && load_half) begin
      stage5[255:128] <= result;
    end
    if (load_stage[4]) begin
      stage4 <= result;
    end
    if (load_stage[3]) begin
      stage3 <= result[63:0];
    end
    if (load_stage[2]) begin
      stage2 <= result[31:0];
    end
    if (load_stage[1]) begin
      stage1 <= result[15:0];
    end
  end

  // STEP OUTPUT AND HELD ROWS
  // Two halves of 16 results make one 256-bit macro row.
  always_ff @(posedge clk) begin
    if (tk2.valid && tk2.to_row && !tk2.half) begin
      out_row[127:0] <= result;
    end
    if (tk2.valid && tk2.to_row && tk2.half) begin
      out_row[255:128] <= result;
    end
    if (tk2.valid && tk2.hold_left && !tk2.half) begin
      hold_left[127:0] <= result;
      hold_addr <= tk2.wr_addr;
    end
    if (tk2.valid && tk2.hold_left && tk2.half) begin
      hold_left[255:128] <= result;
    end
    if (tk2.valid && tk2.hold_right && !tk2.half) begin
      hold_right[127:0] <= result;
    end
    if (tk2.valid && tk2.hold_right && tk2.half) begin
      hold_right[255:128] <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_pair <= 1'b0;
    end else if (tk2.valid && tk2.hold_left) begin
      hold_pair <= tk2.wr_pair;
    end
  end

  // MEMORY WRITES
  assign wr_en = tk3.valid && tk3.wr_mem;
  assign wr_pair = tk3.wr_pair;
  assign wr_right = tk3.wr_right;
  assign wr_addr = tk3.wr_addr;
  assign wr_data = out_row;
  assign flush_en = tk0.valid && tk0.flush;
  assign flush_pair = hold_pair;
  assign flush_addr = hold_addr;
  assign flush_left = hold_left;
  assign flush_right = hold_right;

endmodule
