// Stand-in for the decode core in top unit tests: reads the channel, then plays back a node list.
module pdec_core
  import pdec_stub_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [3:0]         cfg_log2n,
  input  logic               cfg_upper,
  input  logic               cfg_slot,
  input  logic               cfg_harq,
  output logic               busy,
  output logic               done,
  output logic               sched_error,
  output logic               chan_rd,
  output logic [5:0]         chan_addr_a,
  output logic [5:0]         chan_addr_b,
  output logic               chan_half,
  input  logic [8*LANES-1:0] chan_data,
  output logic               sched_rd,
  output logic [7:0]         sched_addr,
  input  logic [31:0]        sched_data,
  output logic               btype_rd,
  output logic [7:0]         btype_addr,
  input  logic [31:0]        btype_data,
  output logic               node_valid,
  output logic [63:0]        node_bits,
  output logic [63:0]        node_mask,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  int   phase;
  int   index;
  int   gap;
  logic slot_q;

  assign scan_out   = 8'd0;
  assign chan_half  = 1'b0;
  assign sched_rd   = 1'b0;
  assign sched_addr = 8'd0;
  assign btype_rd   = 1'b0;
  assign btype_addr = 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= 0;
      busy        <= 1'b0;
      done        <= 1'b0;
      sched_error <= 1'b0;
      chan_rd     <= 1'b0;
      node_valid  <= 1'b0;
      node_bits   <= '0;
      node_mask   <= '0;
      chan_addr_a <= '0;
      chan_addr_b <= '0;
    end else begin
      done        <= 1'b0;
      sched_error <= 1'b0;
      node_valid  <= 1'b0;
      chan_rd     <= 1'b0;
      case (phase)
        0: begin
          if (start) begin
            busy   <= 1'b1;
            slot_q <= cfg_slot;
            phase  <= 1;
            index  <= 0;
          end
        end
        1: begin
          if (index < read_cycles) begin
            chan_rd     <= 1'b1;
            chan_addr_a <= {slot_q, 5'(index)};
            chan_addr_b <= {slot_q, 5'(index)};
            index       <= index + 1;
          end else begin
            phase <= 2;
            index <= 0;
            gap   <= 0;
          end
        end
        2: begin
          if (index >= node_count) begin
            phase <= 3;
            gap   <= hold_busy;
          end else if (gap < node_gap_list[index]) begin
            gap <= gap + 1;
          end else begin
            node_valid <= 1'b1;
            node_bits  <= node_bits_list[index];
            node_mask  <= node_mask_list[index];
            index      <= index + 1;
            gap        <= 0;
          end
        end
        default: begin
          if (gap > 0) begin
            gap <= gap - 1;
          end else begin
            done        <= 1'b1;
            sched_error <= end_with_error;
            busy        <= 1'b0;
            phase       <= 0;
          end
        end
      endcase
    end
  end

endmodule
