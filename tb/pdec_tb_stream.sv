  // LLR STREAM DRIVER
  int          llr_gap_percent = 0;
  int          llr_beats_sent = 0;
  int          llr_wait_cycles = 0;
  int          llr_wait_limit = 20000;

  bit          llr_drop_last = 1'b0;
  int          llr_early_last = -1;
  bit          llr_send_minus_128 = 1'b0;

  // The beats sent are the start of a codeword, which a later call ends.
  bit          llr_partial = 1'b0;

  // A clk_dec reset ends every codeword in flight, and a sender stops when this changes.
  int          llr_generation = 0;

  // -127 sent as -128 in every byte, which the loader must take as -127
  function automatic logic [63:0] minus_128(input logic [63:0] beat);
    for (int j = 0; j < 8; j++)
      if (beat[8 * j +: 8] == 8'h81)
        beat[8 * j +: 8] = 8'h80;
    return beat;
  endfunction

  // Send beats first .. first+count-1 of llr_mem, the last one with llr_last (or none,
  // or an early one that ends the codeword). Gaps only fall between beats: valid stays
  // high until the beat is taken.
  task automatic llr_send(input int first, input int count);
    int waited;
    int generation;
    generation = llr_generation;

    // A caller woken by an hclk edge can stand on a clk_dec edge, where the first beat would race the
    // block's sampling of llr_valid. The first beat is therefore driven just after a clk_dec edge.
    dec_edge();
    for (int beat = 0; beat < count; beat++) begin
      while (llr_gap_percent > 0 && random_below(100) < llr_gap_percent && generation == llr_generation) begin
        llr_valid <= 1'b0;
        llr_data <= {$urandom, $urandom};
        llr_last <= 1'b0;
        dec_edge();
      end
      if (generation != llr_generation)
        break;
      llr_valid <= 1'b1;
      llr_data <= llr_send_minus_128 ? minus_128(llr_mem[first + beat]) : llr_mem[first + beat];
      llr_last <= ((beat == count - 1) && !llr_drop_last && !llr_partial) || beat == llr_early_last;
      dec_edge();
      waited = 0;
      while (llr_ready_at_edge !== 1'b1 && generation == llr_generation) begin
        llr_wait_cycles++;
        waited++;
        if (waited == llr_wait_limit) begin
          fail($sformatf("beat %0d of a codeword not taken in %0d cycles", beat, waited));
          llr_valid <= 1'b0;
          return;
        end
        dec_edge();
      end
      if (generation != llr_generation)
        break;
      llr_beats_sent++;
      if (beat == llr_early_last)
        break;
    end
    llr_valid <= 1'b0;
    llr_last <= 1'b0;
    llr_data <= {$urandom, $urandom};
    if (generation == llr_generation && !llr_partial)
      codewords_taken <= codewords_taken + 1;
  endtask

  // DECODED STREAM SINK
  // Expected beats in order of decode start
  typedef struct packed {
    logic        known;
    logic        crc_ok;
    logic        last;
    logic [63:0] data;
    logic [15:0] frame;
    logic [15:0] word;
  } dec_beat_t;

  dec_beat_t dec_expected[$];

  // Modes: 0 hold low, 1 always high, 2 random with dec_ready_percent high,
  // 3 high except for the last beat of a frame, which waits
  int          dec_ready_mode = 1;
  int          dec_ready_percent = 50;

  int        dec_beats_checked = 0;
  int        dec_frames_checked = 0;
  bit        dec_in_frame = 1'b0;

  // With dec_ready held high a frame leaves at one beat a cycle.
  always @(posedge clk_dec) begin
    if (dec_ready_mode == 1 && dec_in_frame && dec_ready === 1'b1 && dec_valid !== 1'b1 && rst_dec_n === 1'b1)
      fail("gap inside a frame with dec_ready held high");
    if (dec_valid === 1'b1 && dec_ready === 1'b1)
      dec_in_frame <= (dec_last !== 1'b1);
    if (rst_dec_n !== 1'b1)
      dec_in_frame <= 1'b0;
  end

  always @(posedge clk_dec) begin
    if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      if (dec_expected.size() == 0) begin
        fail($sformatf("unexpected output beat 0x%016h last %b", dec_data, dec_last));
      end else begin
        dec_beat_t expected;
        expected = dec_expected.pop_front();
        if (expected.known && dec_data !== expected.data)
          fail($sformatf("frame %0d word %0d: dec_data 0x%016h, expected 0x%016h",
                         expected.frame, expected.word, dec_data, expected.data));
        if (dec_last !== expected.last)
          fail($sformatf("frame %0d word %0d: dec_last %b, expected %b",
                         expected.frame, expected.word, dec_last, expected.last));
        if (expected.known && expected.last && dec_crc_ok !== expected.crc_ok)
          fail($sformatf("frame %0d: dec_crc_ok %b, expected %b", expected.frame, dec_crc_ok, expected.crc_ok));
        dec_beats_checked++;
        if (expected.last)
          dec_frames_checked++;
      end
    end

    // ready for the next edge, after this edge's beat has left the queue
    case (dec_ready_mode)
      0: dec_ready <= 1'b0;
      1: dec_ready <= 1'b1;
      3: dec_ready <= !(dec_expected.size() > 0 && dec_expected[0].last);
      default: dec_ready <= (random_below(100) < dec_ready_percent);
    endcase
  end

  task automatic wait_output_drained(input int limit);
    int cycles;
    cycles = 0;
    while (dec_expected.size() != 0 && cycles < limit) begin
      dec_edge();
      cycles++;
    end
    if (dec_expected.size() != 0)
      fail($sformatf("%0d expected output beats not delivered after %0d cycles (next: frame %0d word %0d)",
                     dec_expected.size(), limit, dec_expected[0].frame, dec_expected[0].word));
  endtask

  // STREAM PROTOCOL CHECKS
  logic [3:0]  dec_reset_history = '1;
  logic        dec_stalled = 1'b0;
  logic [65:0] dec_held = '0;

  always @(posedge clk_dec) begin
    dec_reset_history <= {dec_reset_history[2:0], rst_dec_n};
    dec_stalled <= (dec_valid === 1'b1 && dec_ready !== 1'b1);
    dec_held <= {dec_last, dec_crc_ok, dec_data};
  end

  // A beat stays offered, unchanged, until it is taken.
  always @(posedge clk_dec) begin
    if (judge_outputs && rst_dec_n === 1'b1 && dec_reset_history[0] === 1'b1 && dec_stalled) begin
      if (dec_valid !== 1'b1)
        fail("dec_valid fell before dec_ready took the beat");
      else if ({dec_last, dec_crc_ok, dec_data} !== dec_held)
        fail("dec_data, dec_last or dec_crc_ok changed while the beat was stalled");
    end
  end

  // No transfer while the clk_dec logic is held in reset: low from edge 4 after the pin falls
  always @(posedge clk_dec) begin
    if (judge_outputs && dec_reset_history == 4'b0000 && rst_dec_n === 1'b0) begin
      if (llr_ready !== 1'b0)
        fail("llr_ready high while rst_dec_n holds the block in reset");
      if (dec_valid !== 1'b0)
        fail("dec_valid high while rst_dec_n holds the block in reset");
    end
    if (judge_outputs && dec_reset_history[2] === 1'b1 && $isunknown({llr_ready, dec_valid}))
      fail("unknown value on llr_ready or dec_valid");
    if (dec_valid === 1'b1 && $isunknown({dec_data, dec_last, dec_crc_ok}))
      fail("unknown value on dec_data, dec_last or dec_crc_ok with dec_valid");
  end
