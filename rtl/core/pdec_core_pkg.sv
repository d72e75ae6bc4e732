// Shared constants and the issue token of the decode core.
package pdec_core_pkg;

  // NODE UNIT
  // Cycles from in_valid to out_valid of the special-node units.
  localparam int NODE_LATENCY = 3;

  // SCHEDULE TYPE CODES
  localparam logic [3:0] TYPE_RATE0 = 4'd0;
  localparam logic [3:0] TYPE_END = 4'd15;

  // BIT TYPES
  localparam logic [1:0] BIT_INFO = 2'd1;
  localparam logic [1:0] BIT_COPIED = 2'd2;
  localparam logic [1:0] BIT_PC_FROZEN = 2'd3;

  // LIMITS
  localparam int MAX_PC_FROZEN = 384;

  // TOKEN KINDS
  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_F = 3'd1;
  localparam logic [2:0] KIND_G = 3'd2;
  localparam logic [2:0] KIND_LOAD = 3'd3;
  localparam logic [2:0] KIND_NODE = 3'd4;
  localparam logic [2:0] KIND_COMBINE = 3'd5;
  localparam logic [2:0] KIND_ZERO = 3'd6;

  // OPERAND SOURCES
  localparam logic [1:0] SRC_CHAN = 2'd0;
  localparam logic [1:0] SRC_MEM = 2'd1;
  localparam logic [1:0] SRC_FLOP = 2'd2;
  localparam logic [1:0] SRC_HOLD = 2'd3;

  // INTERNAL-LLR ROW BASES
  // Stage 10 and 8 share pair 0, stage 9 and 7 pair 1.
  function automatic logic [5:0] stage_base(input logic [3:0] stage);
    case (stage)
      4'd8: stage_base = 6'd16;
      4'd7: stage_base = 6'd8;
      default: stage_base = 6'd0;
    endcase
  endfunction

  // One row operation, carried from issue (TK0) to write-back (TK3).
  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic [3:0] stage;        // parent stage t of an f or g step
    logic [4:0] row;          // processing row of the step
    logic       half;         // which 16 pairs of the row, at 32 lanes
    logic [1:0] src;
    logic       rd_pair;
    logic [5:0] rd_addr;
    logic [5:0] chan_addr_a;
    logic [5:0] chan_addr_b;
    logic       chan_swap;
    logic       to_row;       // result gathered into the row register
    logic       wr_mem;       // gathered row written to the other pair at TK3
    logic       wr_pair;
    logic       wr_right;
    logic [5:0] wr_addr;
    logic       hold_left;    // result kept for the next step instead of written
    logic       hold_right;
    logic       flush;        // held pair written while this token is at TK0
    logic       wr_flop;      // result to the stage flops and node LLR register
    logic [3:0] beta_stage;   // b, stage of the left child whose codeword g uses
    logic [3:0] leaf_stage;   // stage of the node decided last
    logic       leaf_zero;    // that node has no codeword (large rate-0)
  } token_t;

endpackage
