// Decoder control in clk_dec: commands from hclk, decode launch, slot, hold and buffer bookkeeping, status to hclk.
module pdec_ctrl
  import pdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // COMMAND CHANNEL
  input  logic         cmd_req,
  input  logic [2:0]   cmd_op,
  input  logic [8:0]   cmd_addr,
  input  logic [31:0]  cmd_data,
  output logic         cmd_ack,
  output logic [31:0]  rsp_data,
  output logic         rsp_ok,

  // STATUS CHANNEL
  output logic         sts_req,
  output pdec_status_t sts_data,
  input  logic         sts_ack,

  // POWER SEQUENCER
  input  logic [1:0]   power_state,
  input  logic         sleep_request,
  input  logic         power_event,
  output logic         core_active,

  // CORE CONTROL
  output logic         core_start,
  output logic [3:0]   cfg_log2n,
  output logic         cfg_upper,
  output logic         cfg_slot,
  output logic         cfg_harq,
  input  logic         core_done,

  // LOADER
  output logic         load_valid,
  output logic [3:0]   load_log2n,
  output logic [1:0]   load_kind,
  output logic         load_slot,
  input  logic         load_done,
  input  logic         load_last,
  input  logic         rows_slot,
  input  logic         rows_kept,
  input  logic         stream_error,

  // WINDOWS
  output logic         win_valid,
  output logic         win_write,
  output logic [8:0]   win_addr,
  output logic [31:0]  win_wdata,
  input  logic [31:0]  win_rdata,

  // GATHER AND OUTPUT
  output logic         gather_half,
  input  logic         gather_write,
  input  logic         frame_done,
  input  logic [11:0]  frame_bits,
  input  logic         frame_crc_ok,
  input  logic         frame_sched_error,
  input  logic         frame_sent
);

  // COMMAND INTAKE
  logic        cmd_req_sync;
  logic [1:0]  cmd_step;
  logic [2:0]  op_q;
  logic [8:0]  addr_q;
  logic [31:0] data_q;

  pdec_sync2_noreset u_sync_cmd_req (
    .clk      (clk),
    .async_in (cmd_req),
    .sync_out (cmd_req_sync)
  );

  // A command in the channel at a clk_dec reset is dropped: the acknowledge takes the request's level.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ack  <= cmd_req_sync;
      cmd_step <= 2'd0;
    end else begin
      case (cmd_step)
        2'd0: begin
          if (cmd_ack && !cmd_req_sync) begin
            cmd_ack <= 1'b0;
          end else if (!cmd_ack && cmd_req_sync) begin
            cmd_step <= 2'd1;
          end
        end
        2'd1: begin
          if (op_q == CMD_WIN_READ) begin
            cmd_step <= 2'd2;
          end else begin
            cmd_ack  <= 1'b1;
            cmd_step <= 2'd0;
          end
        end
        default: begin
          cmd_ack  <= 1'b1;
          cmd_step <= 2'd0;
        end
      endcase
    end
  end

  // Held command taken into clk_dec flops while the request qualifies it
  always_ff @(posedge clk) begin
    if ((cmd_step == 2'd0) && !cmd_ack && cmd_req_sync) begin
      op_q   <= cmd_op;
      addr_q <= cmd_addr;
      data_q <= cmd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_step == 2'd2) begin
      rsp_data <= win_rdata;
    end
  end

  // The acknowledge carries whether it answers a window read with data: rsp_ok is set with the acknowledge of a
  // read that was carried out and cleared with the acknowledge of any other command, or of one dropped at a
  // clk_dec reset. It changes only while the acknowledge is low, so hclk reads it with the synchronised
  // acknowledge, whatever the order in which the reset and the acknowledge reach hclk.
  always_ff @(posedge clk) begin
    if (!cmd_ack && cmd_req_sync) begin
      rsp_ok <= rst_n && (cmd_step == 2'd2);
    end
  end

  logic execute;
  logic exec_start;
  logic exec_load;
  logic exec_release;

  assign execute      = (cmd_step == 2'd1);
  assign exec_start   = execute && (op_q == CMD_START);
  assign exec_load    = execute && (op_q == CMD_LOAD);
  assign exec_release = execute && (op_q == CMD_RELEASE);

  assign win_valid = execute && ((op_q == CMD_WIN_WRITE) || (op_q == CMD_WIN_READ));
  assign win_write = (op_q == CMD_WIN_WRITE);
  assign win_addr  = addr_q;
  assign win_wdata = data_q;

  // STATE
  logic        start_pending;
  logic [6:0]  pending_cfg;
  logic        running;
  logic        held;
  logic        held_slot;
  logic [1:0]  slot_loaded;
  logic [1:0]  slot_busy;
  logic [1:0]  half_busy;
  logic        fill_half;
  logic        drain_half;
  logic        run_slot;
  logic        run_upper;
  logic        run_harq;
  logic [15:0] cycle_count;
  logic [15:0] last_write_cycles;
  logic [15:0] frames_done;
  logic [15:0] frames_sent;
  logic [11:0] result_bits;
  logic        result_crc_ok;
  logic        result_sched_error;
  logic        result_held;
  logic        result_slot;
  logic        result_harq;
  logic [15:0] dec_cycles;
  logic [EVENTS-1:0][2:0] event_count;

  // START ACCEPTANCE AND LAUNCH
  logic pending_slot;
  logic launch;
  logic start_accept;
  logic start_refuse;

  assign pending_slot = pending_cfg[6];
  assign launch = start_pending && (power_state == POWER_AWAKE) && !sleep_request && !running
               && slot_loaded[pending_slot] && !half_busy[fill_half];
  assign start_accept = exec_start && (power_state == POWER_AWAKE) && !sleep_request
                     && (!start_pending || launch);
  assign start_refuse = exec_start && !start_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      pending_cfg   <= '0;
    end else if (start_accept) begin
      start_pending <= 1'b1;
      pending_cfg   <= {data_q[8], data_q[5:0]};
    end else if (launch) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_start  <= 1'b0;
      cfg_log2n   <= '0;
      cfg_upper   <= 1'b0;
      cfg_harq    <= 1'b0;
      cfg_slot    <= 1'b0;
      gather_half <= 1'b0;
      run_slot    <= 1'b0;
      run_upper   <= 1'b0;
      run_harq    <= 1'b0;
    end else begin
      core_start <= launch;
      if (launch) begin
        cfg_log2n   <= pending_cfg[3:0];
        cfg_upper   <= pending_cfg[4];
        cfg_harq    <= pending_cfg[5];
        cfg_slot    <= pending_slot;
        gather_half <= fill_half;
        run_slot    <= pending_slot;
        run_upper   <= pending_cfg[4];
        run_harq    <= pending_cfg[5];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      core_active <= 1'b0;
    end else begin
      if (launch) begin
        running <= 1'b1;
      end else if (frame_done) begin
        running <= 1'b0;
      end
      if (launch) begin
        core_active <= 1'b1;
      end else if (core_done) begin
        core_active <= 1'b0;
      end
    end
  end

  // Cycle count from the start pulse to the last buffer write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count       <= '0;
      last_write_cycles <= '0;
    end else begin
      if (launch) begin
        cycle_count <= '0;
      end else if (cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (gather_write) begin
        last_write_cycles <= cycle_count;
      end
    end
  end

  // HOLD DECISION
  logic frame_failed;
  logic hold_new;
  logic hold_drop;
  logic hold_end;

  assign frame_failed = frame_done && run_upper && !frame_crc_ok && !frame_sched_error;
  assign hold_new     = frame_failed && !held;
  assign hold_drop    = frame_failed && held;
  assign hold_end     = exec_release || (frame_done && run_harq && (held_slot == run_slot));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held      <= 1'b0;
      held_slot <= 1'b0;
    end else if (hold_new) begin
      held      <= 1'b1;
      held_slot <= run_slot;
    end else if (hold_end) begin
      held <= 1'b0;
    end
  end

  // LOAD QUEUE
  // Loader kind for a refused command: its codeword is taken from the stream and dropped.
  localparam logic [1:0] KIND_DROP = 2'd3;

  logic [1:0]       queue_valid;
  logic [1:0][3:0]  queue_log2n;
  logic [1:0][1:0]  queue_kind;
  logic [1:0]       queue_slot;
  logic [1:0]       queue_cancel;  // refused before reaching the loader
  logic             granted;
  logic             dropping;
  logic             retx_taken;    // the current hold has its retransmission command
  logic             arrival_retx;
  logic             arrival_cancel;
  logic [1:0]       release_cancel;
  logic [1:0]       cancel_now;
  logic             head_held;
  logic             head_unstarted;
  logic             head_refuse;
  logic             head_grant;
  logic             queue_pop;
  logic             queue_full_refuse;
  logic             queue_push;

  // Retransmission without a hold, or a second one for the same hold
  assign arrival_retx   = (data_q[5:4] == KIND_RETX);
  assign arrival_cancel = arrival_retx && (!held || (held_slot != data_q[8]) || retx_taken);

  // RELEASE refuses every retransmission that is not yet taking its codeword
  assign release_cancel[0] = exec_release && queue_valid[0] && !granted && (queue_kind[0] == KIND_RETX);
  assign release_cancel[1] = exec_release && queue_valid[1] && (queue_kind[1] == KIND_RETX);
  assign cancel_now        = queue_cancel | release_cancel;

  // Head checks
  // A loaded slot that no START names may never be freed, so a load into it is refused instead of waiting.
  assign head_held      = held && (held_slot == queue_slot[0]);
  assign head_unstarted = slot_loaded[queue_slot[0]] && !(start_pending && (pending_slot == queue_slot[0]));
  assign head_refuse    = queue_valid[0] && !granted
                       && (cancel_now[0] || head_unstarted || ((queue_kind[0] == KIND_RETX) ? !head_held : head_held));
  assign head_grant     = queue_valid[0] && !granted && !head_refuse && !slot_busy[queue_slot[0]];

  // The head leaves one cycle after its last beat, kept or dropped; its rows may still be in flight.
  assign queue_pop         = load_last;
  assign queue_push        = exec_load && (!queue_valid[1] || queue_pop);
  assign queue_full_refuse = exec_load && !queue_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid  <= '0;
      queue_cancel <= '0;
      granted      <= 1'b0;
      dropping     <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_valid[0]  <= queue_valid[1] || (queue_push && queue_valid[0]);
        queue_valid[1]  <= queue_push && queue_valid[1];
        queue_log2n[0]  <= queue_valid[1] ? queue_log2n[1] : data_q[3:0];
        queue_kind[0]   <= queue_valid[1] ? queue_kind[1] : data_q[5:4];
        queue_slot[0]   <= queue_valid[1] ? queue_slot[1] : data_q[8];
        queue_cancel[0] <= queue_valid[1] ? cancel_now[1] : arrival_cancel;
      end else if (queue_push) begin
        queue_valid[queue_valid[0]]  <= 1'b1;
        queue_log2n[queue_valid[0]]  <= data_q[3:0];
        queue_kind[queue_valid[0]]   <= data_q[5:4];
        queue_slot[queue_valid[0]]   <= data_q[8];
        queue_cancel[queue_valid[0]] <= arrival_cancel;
      end else begin
        queue_cancel <= cancel_now;
      end
      if (queue_pop && queue_push && queue_valid[1]) begin
        queue_log2n[1]  <= data_q[3:0];
        queue_kind[1]   <= data_q[5:4];
        queue_slot[1]   <= data_q[8];
        queue_cancel[1] <= arrival_cancel;
      end
      if (head_grant || head_refuse) begin
        granted  <= 1'b1;
        dropping <= head_refuse;
      end else if (load_last) begin
        granted  <= 1'b0;
        dropping <= 1'b0;
      end
    end
  end

  // One retransmission per hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retx_taken <= 1'b0;
    end else if (hold_new || hold_end) begin
      retx_taken <= 1'b0;
    end else if (queue_push && arrival_retx && !arrival_cancel) begin
      retx_taken <= 1'b1;
    end
  end

  assign load_valid = granted;
  assign load_log2n = queue_log2n[0];
  assign load_kind  = dropping ? KIND_DROP : queue_kind[0];
  assign load_slot  = queue_slot[0];

  // SLOTS AND BUFFER HALVES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy   <= '0;
      slot_loaded <= '0;
      half_busy   <= '0;
      fill_half   <= 1'b0;
      drain_half  <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (head_grant && (queue_slot[0] == 1'(slot))) begin
          slot_busy[slot] <= 1'b1;
        end else if (frame_done && (run_slot == 1'(slot))) begin
          slot_busy[slot] <= 1'b0;
        end
        if (load_done && rows_kept && (rows_slot == 1'(slot))) begin
          slot_loaded[slot] <= 1'b1;
        end else if (launch && (pending_slot == 1'(slot))) begin
          slot_loaded[slot] <= 1'b0;
        end
      end
      for (int half = 0; half < 2; half++) begin
        if (launch && (fill_half == 1'(half))) begin
          half_busy[half] <= 1'b1;
        end else if (frame_sent && (drain_half == 1'(half))) begin
          half_busy[half] <= 1'b0;
        end
      end
      if (launch) begin
        fill_half <= !fill_half;
      end
      if (frame_sent) begin
        drain_half <= !drain_half;
      end
    end
  end

  // RESULTS AND COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_done        <= '0;
      frames_sent        <= '0;
      result_bits        <= '0;
      result_crc_ok      <= 1'b0;
      result_sched_error <= 1'b0;
      result_held        <= 1'b0;
      result_slot        <= 1'b0;
      result_harq        <= 1'b0;
      dec_cycles         <= '0;
    end else begin
      if (frame_done) begin
        frames_done        <= frames_done + 16'd1;
        result_bits        <= frame_bits;
        result_crc_ok      <= frame_crc_ok;
        result_sched_error <= frame_sched_error;
        result_held        <= hold_new;
        result_slot        <= run_slot;
        result_harq        <= run_harq;
        dec_cycles         <= last_write_cycles;
      end
      if (frame_sent) begin
        frames_sent <= frames_sent + 16'd1;
      end
    end
  end

  logic [EVENTS-1:0] event_pulse;

  always_comb begin
    event_pulse                = '0;
    event_pulse[EV_CRC_FAIL]   = frame_done && !frame_crc_ok;
    event_pulse[EV_SCHED_ERR]  = frame_done && frame_sched_error;
    event_pulse[EV_HOLD]       = hold_new;
    event_pulse[EV_HOLD_DROP]  = hold_drop;
    event_pulse[EV_START_ERR]  = start_refuse;
    event_pulse[EV_LOAD_ERR]   = queue_full_refuse || head_refuse;
    event_pulse[EV_STREAM_ERR] = stream_error;
    event_pulse[EV_POWER]      = power_event;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= '0;
    end else begin
      for (int event_index = 0; event_index < EVENTS; event_index++) begin
        if (event_pulse[event_index]) begin
          event_count[event_index] <= event_count[event_index] + 3'd1;
        end
      end
    end
  end

  // STATUS CHANNEL
  pdec_status_t status_now;
  logic         sts_ack_sync;

  always_comb begin
    status_now                    = '0;
    status_now.start_pending      = start_pending;
    status_now.running            = running;
    status_now.power              = power_state;
    status_now.held               = held;
    status_now.held_slot          = held_slot;
    status_now.slot_loaded        = slot_loaded;
    status_now.slot_busy          = slot_busy;
    status_now.load_active        = queue_valid[0];
    status_now.load_queued        = queue_valid[1];
    status_now.half_busy          = half_busy;
    status_now.frames_done        = frames_done;
    status_now.frames_sent        = frames_sent;
    status_now.result_bits        = result_bits;
    status_now.result_crc_ok      = result_crc_ok;
    status_now.result_sched_error = result_sched_error;
    status_now.result_held        = result_held;
    status_now.result_slot        = result_slot;
    status_now.result_harq        = result_harq;
    status_now.dec_cycles         = dec_cycles;
    status_now.events             = event_count;
  end

  pdec_sync2 u_sync_sts_ack (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (sts_ack),
    .sync_out (sts_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_req <= 1'b0;
    end else if (!sts_req && !sts_ack_sync) begin
      sts_req <= 1'b1;
    end else if (sts_req && sts_ack_sync) begin
      sts_req <= 1'b0;
    end
  end

  // Held status, never reset and frozen during reset: hclk copies it only while the request qualifies it.
  always_ff @(posedge clk) begin
    if (rst_n && !sts_req && !sts_ack_sync) begin
      sts_data <= status_now;
    end
  end

endmodule
