// Core power sequencer: isolation register, core clock gate and core reset around the sleep handshake.
module pdec_power_seq
  import pdec_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_pin_n,        // raw reset pin, asynchronous
  input  logic       bus_rst_pin_n,    // raw hresetn pin, asynchronous
  input  logic       test_mode,

  // HANDSHAKE
  input  logic       pwr_req_hold,     // hclk flop
  output logic       pwr_ack,          // to the hclk synchroniser

  // DECODER CONTROL
  input  logic       core_active,
  output logic [1:0] power_state,
  output logic       sleep_request,
  output logic       power_event,

  // CORE
  output logic       core_clk,
  output logic       core_rst_n,
  output logic       core_isolate
);

  localparam logic [2:0] WAKE_RESET_END = 3'd5;
  localparam logic [2:0] WAKE_CLAMP_END = 3'd6;
  localparam logic [2:0] WAKE_DONE      = 3'd7;
  localparam logic [2:0] SLEEP_RESET    = 3'd1;
  localparam logic [2:0] SLEEP_CLOCK    = 3'd3;

  logic       request_sync;
  logic       bus_rst_sync_n;
  logic       power_up_reset;
  logic       ack_next;
  logic [2:0] step;
  logic       isolate_q;
  logic       reset_release_q;
  logic       clock_enable_q;

  // No reset: the request keeps being followed while clk_dec is in reset.
  pdec_sync2_noreset u_sync_request (
    .clk      (clk),
    .async_in (pwr_req_hold),
    .sync_out (request_sync)
  );

  assign sleep_request = request_sync;

  // Only the hresetn level is used here, to tell a reset of both domains from a clk_dec reset alone.
  pdec_sync2_noreset u_sync_bus_reset (
    .clk      (clk),
    .async_in (bus_rst_pin_n),
    .sync_out (bus_rst_sync_n)
  );

  assign power_up_reset = !rst_n && !bus_rst_sync_n;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_state     <= POWER_ASLEEP;
      step            <= '0;
      isolate_q       <= 1'b1;
      reset_release_q <= 1'b0;
      clock_enable_q  <= 1'b0;
      power_event     <= 1'b0;
    end else begin
      power_event <= 1'b0;
      case (power_state)
        POWER_AWAKE: begin
          if (request_sync) begin
            power_state <= POWER_SLEEPING;
            step        <= '0;
          end
        end
        POWER_SLEEPING: begin
          if (step == 3'd0) begin
            if (!core_active) begin
              isolate_q <= 1'b1;
              step      <= SLEEP_RESET;
            end
          end else if (step == SLEEP_RESET) begin
            reset_release_q <= 1'b0;
            step            <= step + 3'd1;
          end else if (step == SLEEP_CLOCK) begin
            clock_enable_q <= 1'b0;
            power_state    <= POWER_ASLEEP;
            power_event    <= 1'b1;
          end else begin
            step <= step + 3'd1;
          end
        end
        POWER_ASLEEP: begin
          if (!request_sync) begin
            power_state    <= POWER_WAKING;
            clock_enable_q <= 1'b1;
            step           <= '0;
          end
        end
        default: begin
          step <= step + 3'd1;
          if (step == WAKE_RESET_END) begin
            reset_release_q <= 1'b1;
          end
          if (step == WAKE_CLAMP_END) begin
            isolate_q <= 1'b0;
          end
          if (step == WAKE_DONE) begin
            power_state <= POWER_AWAKE;
            power_event <= 1'b1;
          end
        end
      endcase
    end
  end

  // ACKNOWLEDGE
  // A high request sets it while asleep or in reset, and only the last step of a wake clears it. A clk_dec reset
  // alone keeps it, because the restarted sequence leaves the clamps set until a whole wake has run again. Only a
  // reset of both domains, as at power-up, loads it from the request.
  always_comb begin
    ack_next = pwr_ack;
    if (power_up_reset) begin
      ack_next = request_sync;
    end else if (request_sync && (!rst_n || (power_state == POWER_ASLEEP))) begin
      ack_next = 1'b1;
    end else if (rst_n && (power_state == POWER_WAKING) && (step == WAKE_DONE)) begin
      ack_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    pwr_ack <= ack_next;
  end

  // Outside a reset of both domains the acknowledge falls only with the clamps open and the core reset released.
  // The pins join the guard, because the synchronisers' own state before the first reset says nothing.
  always_ff @(posedge clk) begin
    if ((rst_n && rst_pin_n) || (bus_rst_sync_n && bus_rst_pin_n)) begin
      ack_falls_awake: assert (!(pwr_ack && !ack_next) || (!isolate_q && reset_release_q));
    end
  end

  // CORE CLOCK, RESET AND CLAMP CONTROL
  pdec_clk_gate u_core_clk_gate (
    .clk         (clk),
    .enable      (clock_enable_q),
    .test_enable (test_mode),
    .gated_clk   (core_clk)
  );

  // The raw pin asserts the core reset from the first edge, before the synchronised reset arrives here; the
  // release still waits for the sequence, so the core only ever leaves reset on a clk_dec edge.
  assign core_rst_n   = (reset_release_q && rst_pin_n) || test_mode;
  assign core_isolate = isolate_q && !test_mode;

endmodule
