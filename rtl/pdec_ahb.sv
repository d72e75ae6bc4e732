// AHB-Lite slave with the registers, the command channel to clk_dec and the hclk side of the power handshake.
module pdec_ahb
  import pdec_pkg::*;
(
  input  logic         hclk,
  input  logic         rst_n,

  // AHB-LITE
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // POWER HANDSHAKE
  input  logic         pwr_sleep_req,
  output logic         pwr_sleep_ack,
  output logic         pwr_req_hold,     // to the clk_dec synchroniser
  input  logic         pwr_ack_dec,      // from clk_dec

  // CLK_DEC RESET STATE
  input  logic         dec_rst_n,

  // COMMAND CHANNEL
  output logic         cmd_req,
  output logic [2:0]   cmd_op,
  output logic [8:0]   cmd_addr,
  output logic [31:0]  cmd_data,
  input  logic         cmd_ack,
  input  logic [31:0]  rsp_data,
  input  logic         rsp_ok,

  // STATUS CHANNEL
  input  logic         sts_req,
  input  pdec_status_t sts_data,
  output logic         sts_ack
);

  localparam logic [31:0] ID_VALUE = 32'h5044_4543;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_DEC_CFG    = 12'h010;
  localparam logic [11:0] ADDR_START      = 12'h014;
  localparam logic [11:0] ADDR_LOAD       = 12'h018;
  localparam logic [11:0] ADDR_RELEASE    = 12'h01C;
  localparam logic [11:0] ADDR_RESULT     = 12'h020;
  localparam logic [11:0] ADDR_DEC_CYCLES = 12'h024;
  localparam logic [11:0] ADDR_FRAMES     = 12'h028;

  // IRQ BITS
  localparam int IRQ_DONE      = 0;
  localparam int IRQ_DELIVERED = 1;
  localparam int IRQ_EVENT0    = 2;
  localparam int IRQ_DEC_RESET = 10;
  localparam int IRQ_BITS      = 11;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_REG,
    ST_HOLD,
    ST_CMD,
    ST_READ,
    ST_RDATA,
    ST_ACK,
    ST_ERR1,
    ST_ERR2
  } ahb_state_e;

  ahb_state_e state;
  ahb_state_e state_next;

  logic [11:0] ap_addr;
  logic        ap_write;
  logic        ap_size_ok;

  logic        dec_rst_sync_n;
  logic        dec_in_reset;
  logic        cmd_ack_sync;
  logic        sts_req_sync;

  logic [8:0]  dec_cfg;
  logic [8:0]  load_reg;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [31:0] read_data;

  pdec_status_t sts_copy;
  logic         sts_valid;
  logic         sts_baseline;
  logic [1:0]   stale_count;

  // CLOCK DOMAIN CROSSINGS
  // These synchronisers have no reset: they keep following clk_dec through an hclk reset.
  pdec_sync2_noreset u_sync_dec_rst (
    .clk      (hclk),
    .async_in (dec_rst_n),
    .sync_out (dec_rst_sync_n)
  );

  pdec_sync2_noreset u_sync_cmd_ack (
    .clk      (hclk),
    .async_in (cmd_ack),
    .sync_out (cmd_ack_sync)
  );

  pdec_sync2_noreset u_sync_pwr_ack (
    .clk      (hclk),
    .async_in (pwr_ack_dec),
    .sync_out (pwr_sleep_ack)
  );

  pdec_sync2 u_sync_sts_req (
    .clk      (hclk),
    .rst_n    (rst_n),
    .async_in (sts_req),
    .sync_out (sts_req_sync)
  );

  assign dec_in_reset = !dec_rst_sync_n;

  // Sleep request capture, never reset so that it tracks the pin through an hclk reset.
  always_ff @(posedge hclk) begin
    pwr_req_hold <= pwr_sleep_req;
  end

  // ADDRESS DECODE
  logic addr_phase;
  logic ap_window;
  logic ap_is_start;
  logic ap_is_load;
  logic ap_is_release;

  assign addr_phase    = hsel && hready && htrans[1];
  assign ap_window     = (ap_addr[11:10] == 2'b01) || (ap_addr[11:10] == 2'b10);
  assign ap_is_start   = ap_write && (ap_addr == ADDR_START);
  assign ap_is_load    = ap_write && (ap_addr == ADDR_LOAD);
  assign ap_is_release = ap_write && (ap_addr == ADDR_RELEASE);

  always_ff @(posedge hclk) begin
    if (addr_phase) begin
      ap_addr    <= haddr;
      ap_write   <= hwrite;
      ap_size_ok <= (hsize == 3'd2) && (haddr[1:0] == 2'b00);
    end
  end

  // COMMAND DATA
  // A command or window write takes its data in the first cycle of its data phase, and is posted two cycles later
  // at the earliest. A post needs the internal reset high, which follows hresetn through a two-flop synchroniser,
  // so the data of any posted command were sampled at an edge that saw hresetn high: nothing driven while
  // hresetn is low reaches the channel.
  logic [31:0] cmd_wdata;
  logic [1:0]  cmd_wait;
  logic        cmd_ready;

  always_ff @(posedge hclk) begin
    if (!rst_n || (state != ST_CMD)) begin
      cmd_wait <= 2'd0;
    end else if (cmd_wait != 2'd2) begin
      cmd_wait <= cmd_wait + 2'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if ((state == ST_CMD) && (cmd_wait == 2'd0)) begin
      cmd_wdata <= hwdata;
    end
  end

  assign cmd_ready = (cmd_wait == 2'd2);

  // COMMAND CHECKS
  logic       channel_free;
  logic       busy_view;
  logic       stale_view;
  logic       cfg_valid;
  logic       load_valid;
  logic       command_error;
  logic       command_send;
  logic [3:0] cfg_log2n;
  logic [3:0] load_log2n;
  logic [1:0] load_kind;

  assign channel_free = !cmd_req && !cmd_ack_sync;
  assign stale_view   = !sts_valid || (stale_count != 2'd0);
  assign busy_view    = stale_view || sts_copy.start_pending || sts_copy.running;

  assign cfg_log2n  = dec_cfg[3:0];
  assign load_log2n = cmd_wdata[3:0];
  assign load_kind  = cmd_wdata[5:4];

  // Valid START configurations: plain 6-11, upper half 6-10, extended 7-11.
  always_comb begin
    cfg_valid = (cfg_log2n >= 4'd6) && (cfg_log2n <= 4'd11);
    if (dec_cfg[4] && (dec_cfg[5] || (cfg_log2n > 4'd10))) begin
      cfg_valid = 1'b0;
    end
    if (dec_cfg[5] && (cfg_log2n < 4'd7)) begin
      cfg_valid = 1'b0;
    end
  end

  always_comb begin
    load_valid = (load_log2n >= 4'd6) && (load_log2n <= 4'd11) && (load_kind != 2'd3);
    if ((load_kind != KIND_PLAIN) && (load_log2n > 4'd10)) begin
      load_valid = 1'b0;
    end
  end

  assign command_error = dec_in_reset
                      || (ap_is_start && !cfg_valid)
                      || (ap_is_load && !load_valid)
                      || (ap_window && busy_view);

  assign command_send = (state == ST_CMD) && cmd_ready && rst_n && !command_error && channel_free;

  // TRANSFER STATE
  function automatic ahb_state_e classify(input logic [11:0] addr, input logic write, input logic size_ok);
    logic window;
    logic mapped;
    logic command;
    window  = (addr[11:10] == 2'b01) || (addr[11:10] == 2'b10);
    mapped  = window || (addr <= ADDR_FRAMES);
    command = window || (write && ((addr == ADDR_START) || (addr == ADDR_LOAD) || (addr == ADDR_RELEASE)));
    if (!size_ok || !mapped) begin
      return ST_ERR1;
    end else if (command) begin
      return ST_CMD;
    end
    return ST_REG;
  endfunction

  always_comb begin
    state_next = state;
    case (state)
      ST_HOLD: begin
        state_next = classify(ap_addr, ap_write, ap_size_ok);
      end
      ST_CMD: begin
        if (!cmd_ready) begin
          state_next = ST_CMD;
        end else if (command_error) begin
          state_next = ST_ERR1;
        end else if (channel_free && ap_window && !ap_write) begin
          state_next = ST_READ;
        end else if (channel_free) begin
          state_next = ST_ACK;
        end
      end
      // A read dropped at a clk_dec reset is acknowledged without data and answered with ERROR.
      ST_READ: begin
        if (cmd_ack_sync && rsp_ok) begin
          state_next = ST_RDATA;
        end else if (cmd_ack_sync) begin
          state_next = ST_ERR1;
        end
      end
      ST_ERR1: begin
        state_next = ST_ERR2;
      end
      default: begin
        if (addr_phase) begin
          state_next = classify(haddr, hwrite, (hsize == 3'd2) && (haddr[1:0] == 2'b00));
        end else begin
          state_next = ST_IDLE;
        end
      end
    endcase
  end

  // During reset an address phase is parked in ST_HOLD and served after the reset ends.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      if (addr_phase || ((state == ST_HOLD) && !hready)) begin
        state     <= ST_HOLD;
        hreadyout <= 1'b0;
      end else begin
        state     <= ST_IDLE;
        hreadyout <= 1'b1;
      end
      hresp <= 1'b0;
    end else begin
      state     <= state_next;
      hreadyout <= (state_next == ST_IDLE) || (state_next == ST_REG) || (state_next == ST_RDATA)
                || (state_next == ST_ACK) || (state_next == ST_ERR2);
      hresp     <= (state_next == ST_ERR1) || (state_next == ST_ERR2);
    end
  end

  // COMMAND CHANNEL
  // The request survives an hclk reset alone, so an accepted command always completes in clk_dec.
  // Only when clk_dec is in reset as well is it cleared, which also settles it at power-up.
  always_ff @(posedge hclk) begin
    if (!rst_n && dec_in_reset) begin
      cmd_req <= 1'b0;
    end else if (cmd_req && cmd_ack_sync) begin
      cmd_req <= 1'b0;
    end else if (command_send) begin
      cmd_req <= 1'b1;
    end
  end

  // Held command, never reset
  always_ff @(posedge hclk) begin
    if (command_send) begin
      cmd_addr <= {ap_addr[11], ap_addr[9:2]};
      cmd_data <= ap_is_start ? {23'd0, dec_cfg} : cmd_wdata;
      if (ap_is_start) begin
        cmd_op <= CMD_START;
      end else if (ap_is_load) begin
        cmd_op <= CMD_LOAD;
      end else if (ap_is_release) begin
        cmd_op <= CMD_RELEASE;
      end else if (ap_write) begin
        cmd_op <= CMD_WIN_WRITE;
      end else begin
        cmd_op <= CMD_WIN_READ;
      end
    end
  end

  // Window read data
  logic [31:0] window_data;

  always_ff @(posedge hclk) begin
    if ((state == ST_READ) && cmd_ack_sync && rsp_ok) begin
      window_data <= rsp_data;
    end
  end

  // STATUS COPY
  logic copy_event;

  assign copy_event = sts_req_sync && !sts_ack;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      sts_ack <= 1'b0;
    end else if (copy_event) begin
      sts_ack <= 1'b1;
    end else if (!sts_req_sync && sts_ack) begin
      sts_ack <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      sts_copy       <= '0;
      sts_copy.power <= POWER_ASLEEP;
      sts_valid      <= 1'b0;
    end else if (copy_event) begin
      sts_copy  <= sts_data;
      sts_valid <= 1'b1;
    end
  end

  // Counter changes between copies raise flags; the first copy after either reset only sets the baseline.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      sts_baseline <= 1'b0;
    end else if (dec_in_reset) begin
      sts_baseline <= 1'b0;
    end else if (copy_event) begin
      sts_baseline <= 1'b1;
    end
  end

  // Status freshness: two copies after the command's acknowledge, the second one surely taken after it.
  // A request that completed during an hclk reset is seen as already acknowledged.
  logic state_command;

  assign state_command = command_send && (ap_is_start || ap_is_load || ap_is_release);

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      stale_count <= cmd_req ? 2'd3 : 2'd2;
    end else if (state_command) begin
      stale_count <= 2'd3;
    end else if ((stale_count == 2'd3) && (cmd_ack_sync || !cmd_req)) begin
      stale_count <= 2'd2;
    end else if ((stale_count != 2'd3) && (stale_count != 2'd0) && copy_event) begin
      stale_count <= stale_count - 2'd1;
    end
  end

  // REGISTERS
  logic reg_write;

  assign reg_write = (state == ST_REG) && ap_write;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      dec_cfg    <= '0;
      load_reg   <= '0;
      irq_enable <= '0;
    end else begin
      if (reg_write && (ap_addr == ADDR_DEC_CFG)) begin
        dec_cfg <= {hwdata[8], 2'b00, hwdata[5:0]};
      end
      if (reg_write && (ap_addr == ADDR_IRQ_ENABLE)) begin
        irq_enable <= hwdata[IRQ_BITS-1:0];
      end
      if (command_send && ap_is_load) begin
        load_reg <= {cmd_wdata[8], 2'b00, cmd_wdata[5:0]};
      end
    end
  end

  // Interrupt flags
  // Counters are compared one cycle after the copy, so the crossing ends at the copy flops.
  logic                   copied;
  logic [15:0]            frames_done_seen;
  logic [15:0]            frames_sent_seen;
  logic [EVENTS-1:0][2:0] events_seen;
  logic [EVENTS-1:0][2:0] events_copy;
  logic [IRQ_BITS-1:0]    irq_set;
  logic [IRQ_BITS-1:0]    irq_clear;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      copied <= 1'b0;
    end else begin
      copied <= copy_event && sts_baseline;
    end
  end

  // The counters are taken out of the record before they are indexed, which one simulator requires.
  assign events_copy = sts_copy.events;

  always_ff @(posedge hclk) begin
    if (copy_event) begin
      frames_done_seen <= sts_copy.frames_done;
      frames_sent_seen <= sts_copy.frames_sent;
      events_seen      <= events_copy;
    end
  end

  always_comb begin
    irq_set = '0;
    if (copied) begin
      irq_set[IRQ_DONE]      = (sts_copy.frames_done != frames_done_seen);
      irq_set[IRQ_DELIVERED] = (sts_copy.frames_sent != frames_sent_seen);
      for (int event_index = 0; event_index < EVENTS; event_index++) begin
        irq_set[IRQ_EVENT0 + event_index] = (events_copy[event_index] != events_seen[event_index]);
      end
    end
    irq_set[IRQ_DEC_RESET] = dec_in_reset;
  end

  assign irq_clear = (reg_write && (ap_addr == ADDR_IRQ_STATUS)) ? hwdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  always_comb begin
    read_data = '0;
    case (ap_addr)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_STATUS: begin
        read_data[0]     = busy_view;
        read_data[1]     = stale_view;
        read_data[2]     = sts_copy.start_pending;
        read_data[3]     = sts_copy.running;
        read_data[5:4]   = sts_copy.power;
        read_data[6]     = sts_copy.held;
        read_data[7]     = sts_copy.held_slot;
        read_data[9:8]   = sts_copy.slot_loaded;
        read_data[11:10] = sts_copy.slot_busy;
        read_data[12]    = sts_copy.load_active;
        read_data[13]    = sts_copy.load_queued;
        read_data[15:14] = sts_copy.half_busy;
        read_data[16]    = !channel_free;
        read_data[17]    = dec_in_reset;
      end
      ADDR_IRQ_STATUS: begin
        read_data[IRQ_BITS-1:0] = irq_status;
      end
      ADDR_IRQ_ENABLE: begin
        read_data[IRQ_BITS-1:0] = irq_enable;
      end
      ADDR_DEC_CFG: begin
        read_data[8:0] = dec_cfg;
      end
      ADDR_LOAD: begin
        read_data[8:0] = load_reg;
      end
      ADDR_RESULT: begin
        read_data[11:0] = sts_copy.result_bits;
        read_data[12]   = sts_copy.result_crc_ok;
        read_data[13]   = sts_copy.result_sched_error;
        read_data[14]   = sts_copy.result_held;
        read_data[15]   = sts_copy.result_slot;
        read_data[16]   = sts_copy.result_harq;
      end
      ADDR_DEC_CYCLES: begin
        read_data[15:0] = sts_copy.dec_cycles;
      end
      ADDR_FRAMES: begin
        read_data = {sts_copy.frames_sent, sts_copy.frames_done};
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  assign hrdata = (state == ST_RDATA) ? window_data : read_data;

endmodule
