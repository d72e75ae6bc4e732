// Partial sums: left-child codewords per stage, combine network and g-step bits.
module pdec_psum
  import pdec_core_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  token_t      tk0,
  input  token_t      tk1,
  input  token_t      tk2,
  input  token_t      tk3,
  /* verilator lint_on UNUSEDSIGNAL */

  // node decision
  input  logic        node_valid,
  input  logic [63:0] node_beta,

  // g-step bits for the array, TK2
  output logic [15:0] beta
);

  logic [0:0]   left0;
  logic [1:0]   left1;
  logic [3:0]   left2;
  logic [7:0]   left3;
  logic [15:0]  left4;
  logic [31:0]  left5;
  logic [63:0]  left6;
  logic [127:0] left7;
  logic [63:0]  leaf_live;
  logic [63:0]  leaf_held;
  logic [63:0]  leaf;
  logic [63:0]  spread;
  logic [63:0]  spread_q;
  logic [63:0]  rf0_rdata;
  logic [63:0]  rf1_rdata;
  logic [63:0]  rf0_q;
  logic [63:0]  rf1_q;
  logic         rf0_pending;
  logic         rf1_pending;
  logic [63:0]  base;
  logic [63:0]  row_bits;
  logic [63:0]  row_q;
  logic [3:0]   row_index;
  logic         combine0;
  logic         combine1;
  logic         combine2;
  logic         combine3;
  logic         rf0_read;
  logic         rf1_read;
  logic         rf0_write;
  logic         rf1_write;

  assign combine0 = tk0.valid && ((tk0.kind == KIND_G) || (tk0.kind == KIND_COMBINE));
  assign combine1 = tk1.valid && ((tk1.kind == KIND_G) || (tk1.kind == KIND_COMBINE));
  assign combine2 = tk2.valid && ((tk2.kind == KIND_G) || (tk2.kind == KIND_COMBINE));
  assign combine3 = tk3.valid && ((tk3.kind == KIND_G) || (tk3.kind == KIND_COMBINE));

  // REPLICATED NODE CODEWORD
  // Bit i of the stage-6 block takes the node's bit i mod 2^s.
  always_ff @(posedge clk) begin
    if (node_valid) begin
      leaf_held <= node_beta;
    end
  end

  assign leaf_live = node_valid ? node_beta : leaf_held;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      case (tk2.leaf_stage)
        4'd0: leaf[i] = leaf_live[0];
        4'd1: leaf[i] = leaf_live[i % 2];
        4'd2: leaf[i] = leaf_live[i % 4];
        4'd3: leaf[i] = leaf_live[i % 8];
        4'd4: leaf[i] = leaf_live[i % 16];
        4'd5: leaf[i] = leaf_live[i % 32];
        4'd6: leaf[i] = leaf_live[i];
        default: leaf[i] = 1'b0;
      endcase
      if (tk2.leaf_zero) begin
        leaf[i] = 1'b0;
      end
    end
  end

  // STORED SIBLINGS BELOW STAGE 6
  // Left siblings on the path from the node up to stage b, each where bit j of
  // the position is 0; computed ahead since they come from earlier nodes.
  always_comb begin
    spread = '0;
    for (int i = 0; i < 64; i++) begin
      if (tk1.leaf_stage <= 4'd0 && tk1.beta_stage > 4'd0 && ((i >> 0) & 1) == 0) begin
        spread[i] = spread[i] ^ left0[0];
      end
      if (tk1.leaf_stage <= 4'd1 && tk1.beta_stage > 4'd1 && ((i >> 1) & 1) == 0) begin
        spread[i] = spread[i] ^ left1[i % 2];
      end
      if (tk1.leaf_stage <= 4'd2 && tk1.beta_stage > 4'd2 && ((i >> 2) & 1) == 0) begin
        spread[i] = spread[i] ^ left2[i % 4];
      end
      if (tk1.leaf_stage <= 4'd3 && tk1.beta_stage > 4'd3 && ((i >> 3) & 1) == 0) begin
        spread[i] = spread[i] ^ left3[i % 8];
      end
      if (tk1.leaf_stage <= 4'd4 && tk1.beta_stage > 4'd4 && ((i >> 4) & 1) == 0) begin
        spread[i] = spread[i] ^ left4[i % 16];
      end
      if (tk1.leaf_stage <= 4'd5 && tk1.beta_stage > 4'd5 && ((i >> 5) & 1) == 0) begin
        spread[i] = spread[i] ^ left5[i % 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (combine1) begin
      spread_q <= spread;
    end
  end

  // STORED SIBLINGS FROM STAGE 6 UP
  // Row m of the codeword takes the stored sibling at stage j where bit j-6 of m is 0.
  assign row_index = tk2.row[4:1];

  always_comb begin
    base = leaf ^ spread_q;
    row_bits = base;
    if (tk2.beta_stage > 4'd6 && tk2.leaf_stage <= 4'd6 && !row_index[0]) begin
      row_bits = row_bits ^ left6;
    end
    if (tk2.beta_stage > 4'd7 && tk2.leaf_stage <= 4'd7 && !row_index[1]) begin
      row_bits = row_bits ^ (row_index[0] ? left7[127:64] : left7[63:0]);
    end
    if (tk2.beta_stage > 4'd8 && tk2.leaf_stage <= 4'd8 && !row_index[2]) begin
      row_bits = row_bits ^ rf0_q;
    end
    if (tk2.beta_stage > 4'd9 && tk2.leaf_stage <= 4'd9 && !row_index[3]) begin
      row_bits = row_bits ^ rf1_q;
    end
  end

  // Half h of row r takes bits 32r + 16h of the 64-bit block.
  assign beta = row_bits[16 * {tk2.row[0], tk2.half} +: 16];

  // LEFT-CHILD CODEWORD UPDATE
  always_ff @(posedge clk) begin
    if (combine2) begin
      case (tk2.beta_stage)
        4'd0: left0 <= base[0:0];
        4'd1: left1 <= base[1:0];
        4'd2: left2 <= base[3:0];
        4'd3: left3 <= base[7:0];
        4'd4: left4 <= base[15:0];
        4'd5: left5 <= base[31:0];
        4'd6: left6 <= base;
        4'd7: left7 <= {base, (tk2.leaf_stage <= 4'd6) ? (base ^ left6) : base};
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (combine2) begin
      row_q <= row_bits;
    end
  end

  // PARTIAL-SUM MACROS
  // Stage 8 lives in the first macro (4 rows), stage 9 in the second (8 rows).
  assign rf0_read = combine0 && (tk0.beta_stage > 4'd8);
  assign rf1_read = combine0 && (tk0.beta_stage > 4'd9);
  assign rf0_write = combine3 && (tk3.beta_stage == 4'd8);
  assign rf1_write = combine3 && (tk3.beta_stage == 4'd9);

  pdec_rf_64x64 u_rf0 (
    .clk   (clk),
    .ren   (rf0_read),
    .raddr ({4'd0, tk0.row[2:1]}),
    .rdata (rf0_rdata),
    .wen   (rf0_write),
    .waddr ({4'd0, tk3.row[2:1]}),
    .wdata (row_q)
  );

  pdec_rf_64x64 u_rf1 (
    .clk   (clk),
    .ren   (rf1_read),
    .raddr ({3'd0, tk0.row[3:1]}),
    .rdata (rf1_rdata),
    .wen   (rf1_write),
    .waddr ({3'd0, tk3.row[3:1]}),
    .wdata (row_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf0_pending <= 1'b0;
      rf1_pending <= 1'b0;
    end else begin
      rf0_pending <= rf0_read;
      rf1_pending <= rf1_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rf0_pending) begin
      rf0_q <= rf0_rdata;
    end
    if (rf1_pending) begin
      rf1_q <= rf1_rdata;
    end
  end

  // The left sibling read at stage 8 or 9 is written many cycles earlier.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_rf0_collision: assert (!(rf0_read && rf0_write && tk0.row[2:1] == tk3.row[2:1]));
      no_rf1_collision: assert (!(rf1_read && rf1_write && tk0.row[3:1] == tk3.row[3:1]));
    end
  end

endmodule
