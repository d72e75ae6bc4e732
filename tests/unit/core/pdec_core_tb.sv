// Unit testbench of the decode core against the reference model's test cases.
`timescale 1ns / 1ps
module pdec_core_tb;

  localparam int LANES = 32;
  localparam int WORDS = 4096;

  // CASE FILES
  string       case_dir;
  logic [31:0] meta [WORDS];
  logic [31:0] sched_image [WORDS];
  logic [31:0] btype_image [WORDS];
  logic [63:0] llr_beats [WORDS];
  logic [63:0] expect_words [WORDS];
  logic [63:0] trace_words [WORDS];

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 1.01725;

  always #(period_ns / 2.0) clk = !clk;

  // DEVICE UNDER TEST
  logic               start;
  logic [3:0]         cfg_log2n;
  logic               cfg_upper;
  logic               cfg_slot;
  logic               cfg_harq;
  logic               busy;
  logic               done;
  logic               sched_error;
  logic               chan_rd;
  logic [5:0]         chan_addr_a;
  logic [5:0]         chan_addr_b;
  logic               chan_half;
  logic [8*LANES-1:0] chan_data;
  logic               sched_rd;
  logic [7:0]         sched_addr;
  logic [31:0]        sched_data;
  logic               btype_rd;
  logic [7:0]         btype_addr;
  logic [31:0]        btype_data;
  logic               node_valid;
  logic [63:0]        node_bits;
  logic [63:0]        node_mask;
  logic [7:0]         scan_out;

  pdec_core #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .cfg_log2n   (cfg_log2n),
    .cfg_upper   (cfg_upper),
    .cfg_slot    (cfg_slot),
    .cfg_harq    (cfg_harq),
    .busy        (busy),
    .done        (done),
    .sched_error (sched_error),
    .chan_rd     (chan_rd),
    .chan_addr_a (chan_addr_a),
    .chan_addr_b (chan_addr_b),
    .chan_half   (chan_half),
    .chan_data   (chan_data),
    .sched_rd    (sched_rd),
    .sched_addr  (sched_addr),
    .sched_data  (sched_data),
    .btype_rd    (btype_rd),
    .btype_addr  (btype_addr),
    .btype_data  (btype_data),
    .node_valid  (node_valid),
    .node_bits   (node_bits),
    .node_mask   (node_mask),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // TOP MEMORIES
  // Channel slot positions as the loader places them, read through the
  // parity mapping of macros A and B.
  logic [7:0]  channel [2][2048];
  int          image;

  function automatic logic [255:0] channel_row(input logic [5:0] row, input logic macro_b);
    logic [255:0] data;
    logic [5:0]   block;
    block = {row[4:0], (^row[4:0]) ^ macro_b};
    for (int lane = 0; lane < 32; lane++) begin
      data[8*lane +: 8] = channel[row[5]][32 * block + lane];
    end
    return data;
  endfunction

  logic [255:0] row_a;
  logic [255:0] row_b;

  assign row_a = channel_row(chan_addr_a, 1'b0);
  assign row_b = channel_row(chan_addr_b, 1'b1);

  always_ff @(posedge clk) begin
    if (chan_rd) begin
      chan_data <= chan_half ? {row_b[255:128], row_a[255:128]} : {row_b[127:0], row_a[127:0]};
    end
    if (sched_rd) begin
      sched_data <= sched_image[256 * image + sched_addr];
    end
    if (btype_rd) begin
      btype_data <= btype_image[256 * image + btype_addr];
    end
  end

  // NODE OUTPUT CHECK
  int          failures;
  bit          checking;
  int          reset_after;
  int          step_nodes;
  int          trace_first;
  int          trace_count;
  int          trace_index;
  int          out_count;
  int          cycle;
  int          start_cycle;
  int          last_node_cycle;
  logic [63:0] out_words [64];

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic bit skipped(input int entry);
    logic [31:0] word;
    word = sched_image[256 * image + entry];
    return (word[3:0] == 4'd0) && (word[7:4] > 4'd6);
  endfunction

  // Outputs are sampled at the falling edge, clear of the register updates.
  always @(negedge clk) begin
    if (rst_n && node_valid && checking) begin
      logic [63:0] low;
      logic [31:0] word;
      logic [63:0] word_bits;
      while (trace_index < trace_count && skipped(trace_index)) begin
        trace_index++;
      end
      word = sched_image[256 * image + trace_index];
      low = (word[7:4] >= 4'd6) ? {64{1'b1}} : ((64'd1 << (1 << word[7:4])) - 64'd1);
      if (trace_index >= trace_count) begin
        $display("FAIL %s: node output beyond the %0d expected", case_dir, trace_count);
        failures++;
      end else if (((node_bits & low) != trace_words[2 * (trace_first + trace_index)]) ||
                   (node_mask != trace_words[2 * (trace_first + trace_index) + 1])) begin
        if (failures < 20) begin
          $display("FAIL %s: node %0d bits %h mask %h, expected %h %h", case_dir, trace_index,
                   node_bits & low, node_mask, trace_words[2 * (trace_first + trace_index)],
                   trace_words[2 * (trace_first + trace_index) + 1]);
        end
        failures++;
      end
      for (int k = 0; k < 64; k++) begin
        if (node_mask[k]) begin
          word_bits = out_words[out_count / 64];
          word_bits[out_count % 64] = node_bits[k];
          out_words[out_count / 64] = word_bits;
          out_count++;
        end
      end
      trace_index++;
      step_nodes++;
      last_node_cycle = cycle;
    end
  end

  // SCHEDULE CORRUPTION
  // +corrupt=8W+K breaks word W of the first step's schedule in way K; the
  // nodes before it stand and the decode must stop with a schedule error.
  int          corrupt_word;
  int          corrupt_kind;
  bit          corrupting;
  logic [31:0] corrupt_saved;

  task automatic corrupt_schedule();
    logic [31:0] word;
    word = sched_image[256 * image + corrupt_word];
    corrupt_saved = word;
    case (corrupt_kind)
      0: word[3:0] = 4'd9;
      1: word = 32'h0000_000f;
      2: word[18:8] = word[18:8] + 11'd1;
      3: word = {word[31:8], 4'd7, 4'd2};
      default: word[19] = 1'b1;
    endcase
    sched_image[256 * image + corrupt_word] = word;
    trace_count = corrupt_word;
  endtask

  // RESET IN MID-DECODE
  // +reset_after=C starts the first step, holds reset for three cycles C
  // cycles later, and then runs every step as usual.
  task automatic interrupted_start();
    @(negedge clk);
    image = meta[10];
    start = 1'b1;
    cfg_log2n = 4'(meta[4]);
    cfg_upper = meta[5][0];
    cfg_slot = meta[3][0];
    cfg_harq = meta[6][0];
    @(negedge clk);
    start = 1'b0;
    repeat (reset_after) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if (busy !== 1'b0 || node_valid !== 1'b0) begin
      $display("FAIL %s: busy or node_valid after reset", case_dir);
      failures++;
    end
  endtask

  // STEPS
  task automatic run_step(input int step);
    int kind;
    int length;
    int slot;
    int first_beat;
    int beats;
    int base;
    int bits;
    int words;
    int waited;
    int cycles;
    kind = meta[1 + 16 * step];
    length = meta[2 + 16 * step];
    slot = meta[3 + 16 * step];
    first_beat = meta[11 + 16 * step];
    beats = meta[12 + 16 * step];
    base = (kind == 1) ? length : 0;
    for (int b = 0; b < beats; b++) begin
      for (int j = 0; j < 8; j++) begin
        channel[slot][base + 8 * b + j] = llr_beats[first_beat + b][8 * j +: 8];
      end
    end

    @(negedge clk);
    image = meta[10 + 16 * step];
    trace_first = meta[15 + 16 * step];
    trace_count = meta[16 + 16 * step];
    if (corrupting && step == 0) begin
      corrupt_schedule();
    end
    trace_index = 0;
    step_nodes = 0;
    out_count = 0;
    for (int w = 0; w < 64; w++) begin
      out_words[w] = 64'd0;
    end
    start = 1'b1;
    cfg_log2n = 4'(meta[4 + 16 * step]);
    cfg_upper = meta[5 + 16 * step][0];
    cfg_slot = 1'(slot);
    cfg_harq = meta[6 + 16 * step][0];
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;

    waited = 0;
    while (!done && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (!done) begin
      $display("FAIL %s step %0d: no done", case_dir, step);
      failures++;
    end

    // Outputs and status
    bits = meta[7 + 16 * step];
    words = meta[14 + 16 * step];
    if (sched_error !== (meta[9 + 16 * step][0] || (corrupting && step == 0))) begin
      $display("FAIL %s step %0d: sched_error %0b", case_dir, step, sched_error);
      failures++;
    end
    if (sched_error) begin
      if (trace_index != trace_count && !(trace_index > trace_count)) begin
        while (trace_index < trace_count && skipped(trace_index)) begin
          trace_index++;
        end
      end
      if (trace_index != trace_count) begin
        $display("FAIL %s step %0d: stopped after %0d nodes, expected %0d", case_dir, step, trace_index, trace_count);
        failures++;
      end
    end else begin
      if (out_count != bits) begin
        $display("FAIL %s step %0d: %0d output bits, expected %0d", case_dir, step, out_count, bits);
        failures++;
      end
      for (int w = 0; w < words; w++) begin
        if (out_words[w] !== expect_words[meta[13 + 16 * step] + w]) begin
          $display("FAIL %s step %0d: word %0d %h, expected %h", case_dir, step, w, out_words[w],
                   expect_words[meta[13 + 16 * step] + w]);
          failures++;
        end
      end
    end
    if (corrupting && step == 0) begin
      sched_image[256 * image + corrupt_word] = corrupt_saved;
    end
    cycles = last_node_cycle - start_cycle + 4;
    $display("STEP %s %0d log2n %0d harq %0d nodes %0d cycles %0d", case_dir, step, meta[4 + 16 * step],
             meta[6 + 16 * step], step_nodes, cycles);
  endtask

  initial begin
    int steps;
    failures = 0;
    cycle = 0;
    image = 0;
    start = 1'b0;
    cfg_log2n = 4'd11;
    cfg_upper = 1'b0;
    cfg_slot = 1'b0;
    cfg_harq = 1'b0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/rate_half_2048";
    end
    corrupting = $value$plusargs("corrupt=%d", corrupt_word);
    corrupt_kind = corrupt_word % 8;
    corrupt_word = corrupt_word / 8;
    for (int i = 0; i < WORDS; i++) begin
      meta[i] = 32'd0;
    end
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < 2048; q++) begin
        channel[s][q] = 8'd0;
      end
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/sched.hex"}, sched_image);
    $readmemh({case_dir, "/btype.hex"}, btype_image);
    $readmemh({case_dir, "/llr.hex"}, llr_beats);
    $readmemh({case_dir, "/expect.hex"}, expect_words);
    $readmemh({case_dir, "/trace.hex"}, trace_words);
    steps = meta[0];

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    checking = 1'b1;
    if ($value$plusargs("reset_after=%d", reset_after)) begin
      checking = 1'b0;
      interrupted_start();
      checking = 1'b1;
    end
    for (int step = 0; step < steps; step++) begin
      run_step(step);
      repeat (3) @(negedge clk);
    end

    if (failures == 0) begin
      $display("BENCH PASS %s", case_dir);
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", case_dir, failures);
    end
    $finish;
  end

endmodule
