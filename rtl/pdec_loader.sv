// LLR stream loader: packs beats into 32-LLR rows and writes them to the channel memory slot of the load command.
module pdec_loader
  import pdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // LLR STREAM
  input  logic         llr_valid,
  input  logic         llr_last,
  input  logic [63:0]  llr_data,
  output logic         llr_ready,

  // LOAD COMMAND
  input  logic         load_valid,
  input  logic [3:0]   load_log2n,
  input  logic [1:0]   load_kind,
  input  logic         load_slot,
  output logic         load_done,
  output logic         load_last,   // last beat taken in the cycle before
  output logic         rows_slot,
  output logic         rows_kept,
  output logic         stream_error,

  // ROW WRITES
  output logic         row_valid,
  output logic         row_macro,   // 0 A, 1 B
  output logic [5:0]   row_addr,
  output logic [255:0] row_data,
  input  logic         row_accept
);

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_STREAM,
    LOAD_FLUSH
  } load_state_e;

  // Kind of a refused command, whose codeword is taken and dropped
  localparam logic [1:0] KIND_DROP = 2'd3;

  load_state_e load_state;
  load_state_e load_state_next;

  logic [7:0]        beat;
  logic [1:0]        entry_valid;
  logic [1:0][255:0] entry_data;
  logic [1:0][5:0]   entry_group;
  logic              head;
  logic              tail;

  // CODEWORD GEOMETRY
  // Beat b carries positions base + 8b .. base + 8b + 7; a group of 32 positions fills one macro row.
  logic [7:0] last_beat;
  logic [5:0] base_group;
  logic [5:0] beat_group;

  assign last_beat  = 8'((9'd1 << (load_log2n - 4'd3)) - 9'd1);
  assign base_group = (load_kind == KIND_NEW) ? 6'((7'd1 << (load_log2n - 4'd5))) : 6'd0;
  assign beat_group = base_group + 6'(beat[7:2]);

  // BEAT INTAKE
  // The ready flop is gated by the reset as well, so that no beat is taken at the edge at which the reset acts.
  logic ready_q;
  logic take;
  logic store;
  logic codeword_end;
  logic row_end;

  assign llr_ready    = ready_q && rst_n;
  assign take         = llr_valid && llr_ready;
  assign store        = take && (load_kind != KIND_DROP);
  assign codeword_end = (beat == last_beat) || llr_last;
  assign row_end      = (beat[1:0] == 2'd3) || codeword_end;

  // -128 never enters the decoder
  logic [63:0] llr_saturated;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      llr_saturated[8*lane +: 8] = (llr_data[8*lane +: 8] == 8'h80) ? 8'h81 : llr_data[8*lane +: 8];
    end
  end

  // Each quarter of each entry is written under its own compare, never at a
  // computed offset, whose netlist form some simulators read out of range.
  // The entry is a generate index because one simulator takes no loop variable before a part-select.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (store && (tail == 1'(entry))) begin
        for (int part = 0; part < 4; part++) begin
          if (beat[1:0] == 2'(part)) begin
            entry_data[entry][64*part +: 64] <= llr_saturated;
          end
        end
        entry_group[entry] <= beat_group;
      end
    end
  end

  // STATE
  always_comb begin
    load_state_next = load_state;
    case (load_state)
      LOAD_IDLE: begin
        if (load_valid) begin
          load_state_next = LOAD_STREAM;
        end
      end
      LOAD_STREAM: begin
        if (take && codeword_end) begin
          load_state_next = LOAD_FLUSH;
        end
      end
      default: begin
        if (entry_valid == 2'b00) begin
          load_state_next = LOAD_IDLE;
        end
      end
    endcase
  end

  assign load_done = (load_state == LOAD_FLUSH) && (entry_valid == 2'b00);

  // Row entries
  logic [1:0] entry_valid_next;

  always_comb begin
    entry_valid_next = entry_valid;
    if (row_valid && row_accept) begin
      entry_valid_next[head] = 1'b0;
    end
    if (store && row_end) begin
      entry_valid_next[tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state   <= LOAD_IDLE;
      beat         <= '0;
      entry_valid  <= '0;
      head         <= 1'b0;
      tail         <= 1'b0;
      ready_q      <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      load_state  <= load_state_next;
      entry_valid <= entry_valid_next;
      if (load_state == LOAD_IDLE) begin
        beat <= '0;
      end else if (take) begin
        beat <= beat + 8'd1;
      end
      if (store && row_end) begin
        tail <= !tail;
      end
      if (row_valid && row_accept) begin
        head <= !head;
      end
      ready_q      <= (load_state_next == LOAD_STREAM) && (entry_valid_next != 2'b11);
      stream_error <= take && (llr_last != (beat == last_beat));
    end
  end

  // HELD SLOT
  // The queue moves on one cycle after the last beat, while rows may still wait on core reads, so the rows
  // take their slot and the kept flag from registers loaded while the loader is idle.
  always_ff @(posedge clk) begin
    if (load_state == LOAD_IDLE) begin
      rows_slot <= load_slot;
      rows_kept <= (load_kind != KIND_DROP);
    end
  end

  // LAST BEAT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_last <= 1'b0;
    end else begin
      load_last <= (load_state == LOAD_STREAM) && take && codeword_end;
    end
  end

  // ROW OUTPUT
  logic [5:0] head_group;

  assign head_group = entry_group[head];
  assign row_valid  = entry_valid[head];
  assign row_macro  = ^head_group;
  assign row_addr   = {rows_slot, head_group[5:1]};
  assign row_data   = entry_data[head];

endmodule
