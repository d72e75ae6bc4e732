// Step issue: turns node visits into f/g row operations, node starts and combines.
module pdec_issue
  import pdec_core_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // decode start
  input  logic        start,
  input  logic [3:0]  cfg_log2n,
  input  logic        cfg_upper,
  input  logic        cfg_slot,

  // node walk from the sequencer
  input  logic        walk_valid,
  input  logic [1:0]  walk_kind,
  input  logic [3:0]  walk_type,
  input  logic [3:0]  walk_size,
  input  logic [3:0]  walk_split,
  output logic        walk_pop,

  // prepared nodes from the sequencer
  input  logic        entry_valid,
  input  logic        entry_error,
  input  logic        entry_copies,
  output logic        entry_pop,
  output logic        node_take,
  input  logic        copy_busy,

  // node unit result
  input  logic        node_done,
  input  logic        node_valid_out,

  // token pipeline
  output token_t      tk0,
  output token_t      tk1,
  output token_t      tk2,
  output token_t      tk3,

  // status
  output logic        done,
  output logic        sched_error
);

  localparam logic [1:0] WALK_NODE = 2'd0;
  localparam logic [1:0] WALK_END = 2'd1;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_NEXT = 3'd1;
  localparam logic [2:0] STATE_OP = 3'd2;
  localparam logic [2:0] STATE_NODE = 3'd3;
  localparam logic [2:0] STATE_FINISH = 3'd4;

  // Row orders of a step with R rows: A and B end on a row pair of the child that
  // the next step takes from the held rows; B and D start on the last row.
  localparam logic [1:0] ORDER_A = 2'd0;
  localparam logic [1:0] ORDER_B = 2'd1;
  localparam logic [1:0] ORDER_C = 2'd2;
  localparam logic [1:0] ORDER_D = 2'd3;

  logic [2:0]  state;
  logic [3:0]  log2n;
  logic        upper;
  logic        slot;
  logic        first;
  logic [3:0]  leaf_stage;
  logic        leaf_zero;
  logic        leaf_after;
  logic [1:0]  since_node;
  logic        visit_first;
  logic        node_go;
  logic        node_recent;
  logic        advance;
  logic [3:0]  visit_size;
  logic        visit_big;
  logic        visit_zero;
  logic        node_zero;
  logic [3:0]  visit_split;
  logic [3:0]  visit_last;
  logic        wait_empty;
  logic        error;
  logic [1:0]  node_inflight;

  logic [3:0]  node_size;
  logic        node_big;
  logic [3:0]  split_stage;
  logic [3:0]  last_stage;

  logic [2:0]  step_kind;
  logic [3:0]  step_stage;
  logic [5:0]  step_rows;
  logic [4:0]  step_count;
  logic [4:0]  step_row;
  logic [1:0]  step_order;
  logic        step_hold_in;
  logic        step_defer;
  logic        step_no_write;
  logic        step_after_node;
  logic        step_halves;
  logic        step_half;

  token_t      candidate;
  logic        emit;
  logic        blocked;
  logic        step_last;
  logic [4:0]  row;
  logic [5:0]  half;
  logic [3:0]  child;
  logic [5:0]  block_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  block_second;        // bit 0 picks the macro, not the row
  /* verilator lint_on UNUSEDSIGNAL */
  logic        block_odd;
  logic        pipe_empty;

  logic [2:0]  setup_kind;
  logic [3:0]  setup_stage;
  logic        setup_no_write;
  logic        setup_to_node;

  assign pipe_empty = !tk0.valid && !tk1.valid && !tk2.valid && !tk3.valid;

  // ROW ORDER
  // The row of the next count is computed a cycle ahead and registered.
  function automatic logic [4:0] order_row(input logic [1:0] order, input logic [4:0] count,
                                           input logic [5:0] rows);
    logic [5:0] middle;
    middle = rows >> 1;
    case (order)
      ORDER_A: begin
        if ({1'b0, count} < middle - 6'd1) begin
          order_row = count;
        end else if ({1'b0, count} < rows - 6'd2) begin
          order_row = count + 5'd1;
        end else if ({1'b0, count} == rows - 6'd2) begin
          order_row = 5'(middle - 6'd1);
        end else begin
          order_row = 5'(rows - 6'd1);
        end
      end
      ORDER_B: begin
        if (count == 5'd0) begin
          order_row = 5'(rows - 6'd1);
        end else if ({1'b0, count} <= middle - 6'd1) begin
          order_row = count;
        end else if ({1'b0, count} <= rows - 6'd3) begin
          order_row = count + 5'd1;
        end else if ({1'b0, count} == rows - 6'd2) begin
          order_row = 5'd0;
        end else begin
          order_row = 5'(middle);
        end
      end
      ORDER_C: order_row = count;
      default: order_row = (count == 5'd0) ? 5'(rows - 6'd1) : count - 5'd1;
    endcase
  endfunction

  assign half = step_rows >> 1;
  assign row = step_row;

  assign step_last = ({1'b0, step_count} == step_rows - 6'd1);
  assign child = step_stage - 4'd1;

  // CHANNEL ROWS
  // Block q[10:5] of the first operand and of its partner 2^(n-1) further on.
  assign block_first = (upper ? (6'd1 << (log2n - 4'd5)) : 6'd0) + {1'b0, row};
  assign block_second = block_first + (6'd1 << (log2n - 4'd6));
  assign block_odd = ^block_first;

  // CANDIDATE TOKEN
  always_comb begin
    candidate = '0;
    candidate.valid = 1'b1;
    candidate.kind = step_kind;
    candidate.stage = step_stage;
    candidate.row = row;
    candidate.half = step_half;
    candidate.rd_pair = step_stage[0];
    candidate.rd_addr = stage_base(step_stage) + {1'b0, row};
    candidate.chan_addr_a = block_odd ? {slot, block_second[5:1]} : {slot, block_first[5:1]};
    candidate.chan_addr_b = block_odd ? {slot, block_first[5:1]} : {slot, block_second[5:1]};
    candidate.chan_swap = block_odd;
    candidate.beta_stage = child;
    candidate.leaf_stage = leaf_stage;
    candidate.leaf_zero = leaf_zero;

    if (step_stage == log2n) begin
      candidate.src = SRC_CHAN;
    end else if (step_stage >= 4'd7) begin
      candidate.src = (step_hold_in && step_count == 5'd0) ? SRC_HOLD : SRC_MEM;
    end else begin
      candidate.src = SRC_FLOP;
    end

    if (step_kind == KIND_F || step_kind == KIND_G) begin
      if (child >= 4'd7) begin
        candidate.wr_pair = child[0];
        candidate.wr_right = ({1'b0, row} >= half);
        candidate.wr_addr = stage_base(child) + 6'({1'b0, row} & (half - 6'd1));
        candidate.hold_left = step_defer && ({1'b0, step_count} == step_rows - 6'd2);
        candidate.hold_right = step_defer && step_last;
        candidate.to_row = !step_no_write && !candidate.hold_left && !candidate.hold_right;
        candidate.wr_mem = candidate.to_row && (step_half || !step_halves);
      end else begin
        candidate.wr_flop = 1'b1;
      end
    end

    // The held pair is written in the second half of the second row: no token
    // reads the pair in a second half, and the step's own rows are held later.
    candidate.flush = step_hold_in && (step_count == 5'd1) && step_half;
  end

  // HAZARDS
  // A step reads a row pair only after every write to that pair has landed;
  // held rows are not written, so a step fed from them is not stopped. The
  // second half of a row reads nothing and follows the first at once.
  always_comb begin
    blocked = 1'b0;
    if (step_after_node && step_count == 5'd0 && since_node < 2'(NODE_LATENCY - 1)) begin
      blocked = 1'b1;
    end
    if (wait_empty && !pipe_empty) begin
      blocked = 1'b1;
    end
    if (candidate.src == SRC_MEM) begin
      if (tk0.valid && tk0.wr_mem && tk0.wr_pair == candidate.rd_pair) begin
        blocked = 1'b1;
      end
      if (tk1.valid && tk1.wr_mem && tk1.wr_pair == candidate.rd_pair) begin
        blocked = 1'b1;
      end
      if (tk2.valid && tk2.wr_mem && tk2.wr_pair == candidate.rd_pair) begin
        blocked = 1'b1;
      end
    end
  end

  assign emit = (state == STATE_OP) && (step_half || !blocked);

  // VISIT SETUP
  always_comb begin
    node_size = walk_size;
    node_zero = (walk_type == TYPE_RATE0);
    node_big = node_zero && (walk_size > 4'd6);
    last_stage = node_zero ? walk_size + 4'd1 : walk_size;
    split_stage = visit_first ? log2n : walk_split;
    setup_kind = KIND_F;
    setup_stage = log2n;
    setup_no_write = 1'b0;
    setup_to_node = 1'b0;
    if (visit_first) begin
      if (last_stage >= log2n) begin
        setup_kind = KIND_LOAD;
        setup_to_node = node_zero;
      end
    end else if (node_zero && walk_size == split_stage) begin
      setup_kind = (split_stage <= 4'd7) ? KIND_COMBINE : KIND_G;
      setup_stage = split_stage + 4'd1;
      setup_no_write = 1'b1;
    end else begin
      setup_kind = KIND_G;
      setup_stage = split_stage + 4'd1;
    end
  end

  assign visit_first = (state == STATE_NEXT) && first;
  // The node's entry is held from its start until it reaches TK2, so starts
  // are at least three cycles apart.
  assign node_recent = (tk0.valid && (tk0.kind == KIND_NODE || tk0.kind == KIND_ZERO))
                       || (tk1.valid && (tk1.kind == KIND_NODE || tk1.kind == KIND_ZERO));
  assign node_go = (state == STATE_NODE) && entry_valid && !(entry_copies && copy_busy) && !node_recent;
  assign advance = ((state == STATE_NEXT) || (node_go && !entry_error)) && walk_valid;

  // ISSUE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      log2n <= 4'd11;
      upper <= 1'b0;
      slot <= 1'b0;
      first <= 1'b1;
      leaf_stage <= 4'd0;
      leaf_zero <= 1'b0;
      leaf_after <= 1'b0;
      since_node <= 2'd3;
      wait_empty <= 1'b0;
      error <= 1'b0;
      step_kind <= KIND_NONE;
      step_stage <= 4'd0;
      step_rows <= 6'd1;
      step_count <= 5'd0;
      step_row <= 5'd0;
      step_order <= ORDER_C;
      step_hold_in <= 1'b0;
      step_defer <= 1'b0;
      step_no_write <= 1'b0;
      step_after_node <= 1'b0;
      step_halves <= 1'b0;
      step_half <= 1'b0;
      visit_size <= 4'd0;
      visit_big <= 1'b0;
      visit_zero <= 1'b0;
      visit_split <= 4'd0;
      visit_last <= 4'd0;
    end else begin
      if (since_node != 2'd3) begin
        since_node <= since_node + 2'd1;
      end
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_NEXT;
            log2n <= cfg_log2n;
            upper <= cfg_upper;
            slot <= cfg_slot;
            first <= 1'b1;
            error <= 1'b0;
            leaf_zero <= 1'b0;
            wait_empty <= 1'b0;
          end
        end

        STATE_OP: begin
          if (emit && step_halves && !step_half) begin
            step_half <= 1'b1;
            wait_empty <= 1'b0;
          end else if (emit) begin
            step_half <= 1'b0;
            step_count <= step_count + 5'd1;
            step_row <= order_row(step_order, step_count + 5'd1, step_rows);
            wait_empty <= 1'b0;
            if (step_last) begin
              if (step_kind == KIND_LOAD) begin
                state <= STATE_NODE;
              end else begin
                next_step();
              end
            end
          end
        end

        STATE_NODE: begin
          if (node_go) begin
            if (entry_error) begin
              state <= STATE_FINISH;
              error <= 1'b1;
            end else begin
              first <= 1'b0;
              leaf_stage <= visit_size;
              leaf_zero <= visit_big;
              leaf_after <= !visit_zero;
              wait_empty <= visit_big;
              if (!visit_zero) begin
                since_node <= 2'd0;
              end
              state <= STATE_NEXT;
            end
          end
        end

        STATE_FINISH: begin
          if (done) begin
            state <= STATE_IDLE;
          end
        end

        default: ;
      endcase

      // A visit starts in the cycle its node entry is taken, or right after the
      // previous node starts, so a g step can meet the node's decision.
      if (advance) begin
        if (walk_kind == WALK_NODE) begin
          visit_size <= node_size;
          visit_big <= node_big;
          visit_zero <= node_zero;
          visit_split <= split_stage;
          visit_last <= last_stage;
          if (setup_to_node) begin
            state <= STATE_NODE;
          end else begin
            state <= STATE_OP;
            start_step(setup_kind, setup_stage, setup_no_write,
                     (state == STATE_NODE) ? !visit_zero : (!first && leaf_after), last_stage, 1'b0);
          end
        end else begin
          state <= STATE_FINISH;
          error <= (walk_kind != WALK_END);
        end
      end
    end
  end

  // Step setup, shared by the start of a visit and the chain of f steps.
  task automatic start_step(input logic [2:0] kind, input logic [3:0] stage, input logic no_write,
                          input logic after_node, input logic [3:0] last, input logic prior_order_b);
    logic [5:0] rows;
    logic       hold_in;
    logic       defer;
    logic       start_last;
    rows = (stage >= 4'd7) ? (6'd1 << (stage - 4'd6)) : 6'd1;
    hold_in = (kind == KIND_F) && (stage >= 4'd7) && (stage != log2n);
    defer = !no_write && ((kind == KIND_F) || (kind == KIND_G)) && (stage >= 4'd8) && (stage - 4'd1 > last);
    start_last = hold_in && !prior_order_b;
    step_kind <= kind;
    step_stage <= stage;
    step_rows <= rows;
    step_count <= 5'd0;
    step_row <= start_last ? 5'(rows - 6'd1) : 5'd0;
    step_hold_in <= hold_in;
    step_defer <= defer;
    step_no_write <= no_write;
    step_after_node <= after_node;
    step_halves <= (kind != KIND_COMBINE) && !no_write && (stage >= 4'd6);
    step_half <= 1'b0;
    if (defer) begin
      step_order <= start_last ? ORDER_B : ORDER_A;
    end else begin
      step_order <= start_last ? ORDER_D : ORDER_C;
    end
  endtask

  task automatic next_step();
    logic [3:0] following;
    following = (step_kind == KIND_F) ? step_stage - 4'd1 : visit_split;
    if ((step_kind == KIND_F || step_kind == KIND_G) && !step_no_write && following > visit_last) begin
      start_step(KIND_F, following, 1'b0, 1'b0, visit_last, step_order == ORDER_B);
    end else begin
      state <= STATE_NODE;
    end
  endtask

  // TOKEN PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tk0 <= '0;
      tk1 <= '0;
      tk2 <= '0;
      tk3 <= '0;
    end else begin
      tk0 <= '0;
      if (emit) begin
        tk0 <= candidate;
      end else if (node_take) begin
        tk0.valid <= 1'b1;
        tk0.kind <= visit_zero ? KIND_ZERO : KIND_NODE;
        tk0.stage <= visit_size;
      end
      tk1 <= tk0;
      tk2 <= tk1;
      tk3 <= tk2;
    end
  end

  assign walk_pop = advance;
  assign entry_pop = node_go && !entry_error;
  assign node_take = node_go && !entry_error && !visit_big;

  // COMPLETION
  // Two node decisions can overlap, so the nodes in flight are counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_inflight <= 2'd0;
    end else begin
      node_inflight <= node_inflight + {1'b0, tk0.valid && tk0.kind == KIND_NODE} - {1'b0, node_done};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      sched_error <= 1'b0;
    end else begin
      done <= (state == STATE_FINISH) && pipe_empty && (node_inflight == 2'd0) && !node_valid_out && !done;
      sched_error <= (state == STATE_FINISH) && pipe_empty && (node_inflight == 2'd0) && !node_valid_out && !done && error;
    end
  end

endmodule
