`timescale 1ns/1ps

module pdec_scan_tb;

  // SHIFT CLOCK
  // 100 MHz, rising at 5 ns in each 10 ns period. Inputs change and outputs are read at the period start.
  logic clk = 1'b0;

  always begin
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  end

  // DESIGN
  // SCAN_CORE builds the bench around the partition, otherwise around the top, whose clock and reset pins all
  // take the shift clock or sit inactive.
  localparam int MAX_CHAINS = 12;

  logic                  scan_en = 1'b1;
  logic                  test_mode = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;

`ifdef SCAN_CORE
  pdec_core dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .start       (1'b0),
    .cfg_log2n   (4'd0),
    .cfg_upper   (1'b0),
    .cfg_slot    (1'b0),
    .cfg_harq    (1'b0),
    .chan_data   (256'd0),
    .sched_data  (32'd0),
    .btype_data  (32'd0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  assign scan_out[MAX_CHAINS-1:8] = '0;
`else
  pdec dut (
    .clk_dec       (clk),
    .rst_dec_n     (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
    .llr_valid     (1'b0),
    .llr_last      (1'b0),
    .llr_data      (64'd0),
    .dec_ready     (1'b0),
    .hsel          (1'b0),
    .hwrite        (1'b0),
    .hready        (1'b1),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hsize         (3'd2),
    .hburst        (3'd0),
    .hprot         (4'd0),
    .hwdata        (32'd0),
    .pwr_sleep_req (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // CHAIN TABLE
  // Word 0 is the number of chains, then one word a chain: length times 2, plus 1 where scan_out is inverted.
  logic [31:0] table_words [0:MAX_CHAINS];
  int          chains;
  int          length [MAX_CHAINS];
  bit          invert [MAX_CHAINS];
  int          longest;

  // PATTERN
  // in_bits[c][k] is the bit at scan_in[c] at rising edge k: a flush of zeros, a flush of ones, random bits
  // and zeros to push them out. A bit taken at edge k must appear at scan_out after edge k + length - 1.
  localparam int MAX_EDGES = 8192;

  bit in_bits [MAX_CHAINS][MAX_EDGES];
  int flush;
  int random_from;
  int random_to;
  int edges;
  int errors = 0;
  int measured [MAX_CHAINS];

  task automatic fail(input string message);
    errors++;
    $display("SCAN FAIL: %s", message);
    if (errors >= 30) begin
      $display("SCAN FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  initial begin
    string  table_file;
    logic   out_value;
    logic   flush_value [MAX_CHAINS];
    int     seed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    for (int index = 0; index <= MAX_CHAINS; index++)
      table_words[index] = 'x;
    $readmemh(table_file, table_words);
    chains = table_words[0];
    if ($isunknown(table_words[0]) || chains < 1 || chains > MAX_CHAINS) begin
      $display("SCAN FAIL: chain table %s unreadable", table_file);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      length[chain] = table_words[1 + chain] >> 1;
      invert[chain] = table_words[1 + chain][0];
      if (length[chain] > longest)
        longest = length[chain];
    end

    flush = longest + 8;
    random_from = 2 * flush + 1;
    random_to = 2 * flush + longest + 200;
    edges = random_to + longest + 8;
    if (edges >= MAX_EDGES) begin
      $display("SCAN FAIL: chains of %0d flops need more than %0d shifts", longest, MAX_EDGES);
      $finish;
    end
    seed = 1;
    for (int chain = 0; chain < chains; chain++)
      for (int edge_index = 1; edge_index <= edges; edge_index++)
        in_bits[chain][edge_index] = (edge_index > flush && edge_index <= 2 * flush) ? 1'b1 :
                                     (edge_index >= random_from && edge_index <= random_to) ? 1'($random(seed) >> 7) :
                                     1'b0;
    for (int chain = 0; chain < chains; chain++)
      measured[chain] = -1;

    // SHIFT
    // At the start of period n the outputs show the state after edge n; the input for edge n + 1 is set.
    for (int edge_index = 0; edge_index <= edges; edge_index++) begin
      for (int chain = 0; chain < chains; chain++) begin
        out_value = scan_out[chain];
        if (edge_index == flush)
          flush_value[chain] = out_value;
        if (edge_index > flush && measured[chain] < 0 && out_value !== flush_value[chain])
          measured[chain] = edge_index - flush;
        if (edge_index >= length[chain] && out_value !== (in_bits[chain][edge_index - length[chain] + 1] ^ invert[chain]))
          fail($sformatf("chain %0d after shift %0d: scan_out %b, expected %b", chain, edge_index, out_value,
                         in_bits[chain][edge_index - length[chain] + 1] ^ invert[chain]));
      end
      if (edge_index < edges)
        for (int chain = 0; chain < chains; chain++)
          scan_in[chain] = in_bits[chain][edge_index + 1];
      @(posedge clk);
      #5;
    end

    // VERDICT
    for (int chain = 0; chain < chains; chain++) begin
      $display("SCAN chain %0d: traced %0d flops, %s; first one of the flush out after %0d shifts", chain,
               length[chain], invert[chain] ? "inverting" : "not inverting", measured[chain]);
      if (measured[chain] != length[chain])
        fail($sformatf("chain %0d: measured length %0d, traced %0d", chain, measured[chain], length[chain]));
    end
    $display("SCAN %0d chains, %0d shifts, %0d random bits a chain", chains, edges, random_to - random_from + 1);
    if (errors != 0)
      $display("SCAN FAIL: %0d errors", errors);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
