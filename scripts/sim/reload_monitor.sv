// Times each run of back-to-back window writes on the AHB-Lite slave of pdec.
module pdec_reload_monitor (
  input logic        hclk,
  input logic        hsel,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic        hready,
  input logic [11:0] haddr
);

  localparam int GAP = 32;  // hclk cycles between two writes of one run
  localparam int LEAST = 32;  // shortest run that is reported

  longint cycle = 0;
  longint first = -1;
  longint last = -1;
  int words = 0;

  function automatic void report();
    if (words >= LEAST)
      $display("FIGURE window_write_run words %0d hclk_cycles %0d hclk_per_word %0.2f", words, last - first,
               real'(last - first) / real'(words - 1));
  endfunction

  always @(posedge hclk) begin
    cycle <= cycle + 1;
    if (hsel && htrans[1] && hready && hwrite && (haddr[11:10] == 2'b01 || haddr[11:10] == 2'b10)) begin
      if (last < 0 || cycle - last > GAP) begin
        report();
        first <= cycle;
        words <= 1;
      end else begin
        words <= words + 1;
      end
      last <= cycle;
    end
  end

  final report();

endmodule

bind pdec pdec_reload_monitor u_reload_monitor (.*);
