  // COMMANDS CUT BY HRESETN
  // A window write or a LOAD waits behind a window write in the channel, and hresetn falls in its last wait
  // states. Edges are counted from its address phase. The hclk logic is in reset from the third edge that
  // samples hresetn low, so a write whose OKAY came by that edge was in the channel and completes with its own
  // data, and a later one is dropped. The master in reset drives other data on hwdata, or holds the write's.
  localparam logic [11:0] CUT_FIRST = WIN_SCHED + 12'(4 * 100);
  localparam logic [11:0] CUT_WORD = WIN_SCHED + 12'(4 * 200);
  localparam logic [31:0] RESET_BUS = 32'hEE00_0000;

  int cut_tiny;
  int cut_trial = 0;
  int cut_kept[2] = '{0, 0};
  int cut_dropped[2] = '{0, 0};

  function automatic string cut_text(input string what, input int reset_edge, input int reset_cycles,
                                     input bit drive_bus, input int done_edge);
    return $sformatf("trial %0d: %s cut by hresetn low from edge %0d for %0d edges, %s, data phase ended at edge %0d",
                     cut_trial, what, reset_edge, reset_cycles, drive_bus ? "other data on hwdata" : "hwdata held",
                     done_edge);
  endfunction

  // SCHED[200] takes its new word only if the write got OKAY before the internal reset.
  task automatic cut_window_write(input int reset_edge, input int reset_cycles, input bit drive_bus,
                                  output int done_edge);
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] first;
    logic [31:0] data;
    logic [31:0] expected;
    bit done_error;
    bit kept;
    string what;
    previous = 32'h0D00_0000 | 32'(cut_trial);
    written = 32'h0E00_0000 | 32'(cut_trial);
    first = 32'h0C00_0000 | 32'(cut_trial);
    reg_write(CUT_WORD, previous);
    wait_status((32'h1 << ST_BUSY) | (32'h1 << ST_CMD_BUSY), 32'h0, 2000.0, "channel idle before the cut write");
    ahb_cut_write(1'b1, CUT_FIRST, first, CUT_WORD, written, reset_edge, reset_cycles, drive_bus, RESET_BUS, done_edge,
                  done_error);
    what = cut_text("SCHED[200] write", reset_edge, reset_cycles, drive_bus, done_edge);
    kept = okay_before_reset(done_edge, reset_edge);
    wait_status((32'h1 << ST_STALE) | (32'h1 << ST_BUSY), 32'h0, 2000.0, "status copy after hresetn");
    if (done_error)
      fail($sformatf("%s: ERROR response", what));
    expect_read(CUT_FIRST, first, $sformatf("%s: SCHED[100], written before it", what));
    reg_read(CUT_WORD, data);
    expected = kept ? written : previous;
    if (data !== expected)
      fail($sformatf("%s: SCHED[200] reads 0x%08h, expected 0x%08h (%s)", what, data, expected,
                     kept ? "OKAY before the internal reset" : "dropped in its wait states"));
    if (kept)
      cut_kept[0]++;
    else
      cut_dropped[0]++;
    cut_trial++;
  endtask

  // A LOAD of N = 64 for slot 0, with a valid LOAD of N = 128 for slot 1 in bits 8:0 of the bus in reset.
  // The block's queue and slots show whether a load command arrived, and which, and the codeword that
  // follows must pair with the command that firmware meant.
  task automatic cut_load(input int reset_edge, input int reset_cycles, output int done_edge);
    int step_index;
    logic [31:0] first;
    logic [31:0] expected;
    bit done_error;
    bit kept;
    string what;
    step_index = cut_tiny + cut_trial % 2;
    first = 32'h0C00_0000 | 32'(cut_trial);
    wait_status((32'h1 << ST_BUSY) | (32'h1 << ST_CMD_BUSY), 32'h0, 2000.0, "channel idle before the cut LOAD");
    pause_watch();

    // counted from the start, since llr_ready may rise before the OKAY is seen
    loads_posted++;
    ahb_cut_write(1'b1, CUT_FIRST, first, REG_LOAD, load_word(KIND_PLAIN, 6, 0), reset_edge, reset_cycles, 1'b1,
                  RESET_BUS | load_word(KIND_PLAIN, 7, 1), done_edge, done_error);
    what = cut_text("LOAD", reset_edge, reset_cycles, 1'b1, done_edge);
    kept = okay_before_reset(done_edge, reset_edge);
    if (done_error)
      fail($sformatf("%s: ERROR response", what));
    expected = kept ? ((32'h1 << ST_LOAD_ACTIVE) | (32'h1 << ST_SLOT_BUSY)) : 32'h0;
    expect_status((32'h1 << ST_LOAD_ACTIVE) | (32'h1 << ST_LOAD_QUEUED) | (32'h3 << ST_SLOT_BUSY) | ST_LOADED_MASK,
                  expected, $sformatf("%s: %s", what, kept ? "one load command for slot 0 expected"
                                                           : "no load command expected"));
    expect_read(CUT_FIRST, first, $sformatf("%s: SCHED[100], written before it", what));
    if (!kept) begin
      loads_posted--;
      post_load(step_index, 0);
    end
    stream_step(step_index);
    start_step(step_index, 0);
    wait_finished(started_steps.size(), 5000.0);
    expect_irq(IRQ_LOAD_ERR, 1'b0, what);
    if (kept)
      cut_kept[1]++;
    else
      cut_dropped[1]++;
    cut_trial++;
  endtask

  // The sweeps start five edges before the end of an uncut data phase, which a trial with hresetn well after
  // it measures, and end one edge after it.
  task automatic run_hreset_command();
    int natural;
    int done_edge;
    int errors_before;
    load_case("plain_64_k40", cut_tiny);
    bring_up(1, 100, 0);
    write_maps(cut_tiny);
    pause_watch();

    // window writes
    cut_window_write(40, 2, 1'b1, natural);
    note($sformatf("a window write behind another ends its data phase at edge %0d", natural));
    for (int hold_data = 0; hold_data < 2; hold_data++)
      for (int reset_edge = (natural > 6 ? natural - 5 : 2); reset_edge <= natural + 1; reset_edge++)
        for (int reset_cycles = 2; reset_cycles <= 4; reset_cycles++)
          cut_window_write(reset_edge, reset_cycles, hold_data == 0, done_edge);

    // load commands, up to the first miss, after which the stream no longer pairs with the commands
    errors_before = error_count;
    cut_load(40, 2, natural);
    note($sformatf("a LOAD behind a window write ends its data phase at edge %0d", natural));
    for (int reset_edge = (natural > 6 ? natural - 5 : 2); reset_edge <= natural + 1; reset_edge++)
      for (int reset_cycles = 2; reset_cycles <= 4 && error_count == errors_before; reset_cycles += 2)
        cut_load(reset_edge, reset_cycles, done_edge);

    note($sformatf("window writes: %0d carried out, %0d dropped; load commands: %0d carried out, %0d dropped",
                   cut_kept[0], cut_dropped[0], cut_kept[1], cut_dropped[1]));
    if (cut_dropped[0] == 0 || cut_dropped[1] == 0)
      fail("the sweep never cut a command in its wait states");
    wait_output_drained(2000);
  endtask

  // WINDOW READS CUT BY RST_DEC_N
  // SCHED[w1] is read, then SCHED[w2], and rst_dec_n falls 0 to 15 clk_dec cycles after the second read's
  // address phase for 2 to 5 cycles. The read answers OKAY with its own word if clk_dec carried it out before
  // the reset, and ERROR otherwise, never OKAY with other data.
  localparam int READ_FIRST = 16;
  localparam int READ_WORDS = 32;

  int read_okay = 0;
  int read_error = 0;

  function automatic logic [31:0] read_word(input int word);
    return 32'h0A00_0000 | (32'(word) << 8) | 32'(word);
  endfunction

  task automatic cut_window_read(input int trial, input int offset, input int reset_cycles);
    int first;
    int second;
    logic [11:0] address;
    logic [31:0] data;
    bit error;
    first = READ_FIRST + trial % READ_WORDS;
    second = READ_FIRST + (trial + 5) % READ_WORDS;
    address = WIN_SCHED + 12'(4 * second);
    wait_status((32'h1 << ST_BUSY) | (32'h1 << ST_DEC_RESET), 32'h0, 2000.0, "block ready for a window read");
    expect_read(WIN_SCHED + 12'(4 * first), read_word(first), $sformatf("trial %0d: first window read", trial));
    fork
      ahb_read(address, data, error);
      begin
        do
          hclk_edge();
        while (!(address_phase_at_edge && haddr_at_edge === address));
        dec_cycles(offset);
        #(0.31 * dec_period);
        rst_dec_n = 1'b0;
        llr_generation++;
        repeat (reset_cycles)
          dec_edge();
        #(0.43 * dec_period);
        rst_dec_n = 1'b1;
      end
    join
    loads_posted = 0;
    codewords_taken = 0;
    forget_decodes();
    if (!error && data !== read_word(second))
      fail($sformatf({"trial %0d: read of SCHED[%0d] with rst_dec_n low from %0d clk_dec cycles after its address ",
                      "phase for %0d cycles answered OKAY with 0x%08h, expected 0x%08h or ERROR"},
                     trial, second, offset, reset_cycles, data, read_word(second)));
    if (error)
      read_error++;
    else
      read_okay++;
  endtask

  task automatic run_dec_reset_read();
    int trial;
    bring_up(1, 100, 0);
    pause_watch();
    ahb_begin();
    for (int word = READ_FIRST; word < READ_FIRST + READ_WORDS; word++)
      ahb_push_write(WIN_SCHED + 12'(4 * word), read_word(word));
    ahb_run();
    foreach (ahb_list[i])
      if (ahb_list[i].error)
        fail($sformatf("window write to 0x%03h got ERROR", ahb_list[i].addr));
    loaded_image = -1;

    trial = 0;
    for (int reset_cycles = 2; reset_cycles <= 5; reset_cycles++)
      for (int offset = 0; offset <= 15; offset++)
        cut_window_read(trial++, offset, reset_cycles);
    note($sformatf("window reads cut by rst_dec_n: %0d OKAY with their own word, %0d ERROR", read_okay, read_error));
    if (read_okay == 0 || read_error == 0)
      fail("the sweep never crossed the read's execution in clk_dec");

    // the schedule memory keeps its contents through the resets
    wait_status((32'h1 << ST_BUSY) | (32'h1 << ST_DEC_RESET), 32'h0, 2000.0, "block ready after the resets");
    for (int word = READ_FIRST; word < READ_FIRST + READ_WORDS; word++)
      expect_read(WIN_SCHED + 12'(4 * word), read_word(word), "schedule word after the clk_dec resets");
    firmware_ready(1'b1);
  endtask

  // LLR STREAM CUT BY RST_DEC_N
  // An N = 64 codeword streams with llr_valid held high, and rst_dec_n falls so that edge 3, counted from the
  // first edge that samples it low, meets each of the codeword's beats in turn. The loader's reset acts at that
  // edge, so a beat may be taken up to edge 2 and none from edge 3 until a load command after the reset.
  // llr_valid stays high through the reset with beat 0 on offer again, and the load command lets the whole
  // codeword in, which must then decode bit-exact.
  int cut_stream_trial = 0;
  bit cut_stream_watch = 1'b0;
  int cut_stream_edge = 0;        // 1 at the first edge that samples rst_dec_n low
  int cut_stream_beat = 0;        // beat on offer
  int cut_stream_pulse;
  bit cut_stream_met[int];        // beats on offer at edge 3

  always @(posedge clk_dec) begin
    if (cut_stream_watch) begin
      if (cut_stream_edge > 0 || rst_dec_n === 1'b0)
        cut_stream_edge++;
      if (cut_stream_edge == 3)
        cut_stream_met[cut_stream_beat] = 1'b1;
      if (cut_stream_edge >= 3 && llr_valid === 1'b1 && llr_ready === 1'b1)
        fail($sformatf("trial %0d: beat %0d taken at edge %0d after rst_dec_n fell, pin low %0d edges, no load since",
                       cut_stream_trial, cut_stream_beat, cut_stream_edge, cut_stream_pulse));
    end
  end

  task automatic cut_stream(input int step_index, input int offset, input int pulse);
    step_t step;
    int waited;
    step = steps[step_index];
    cut_stream_pulse = pulse;
    cut_stream_edge = 0;
    cut_stream_beat = 0;
    pause_watch();
    post_load(step_index, 0);

    // llr_ready rises with nothing on offer
    waited = 0;
    do begin
      dec_edge();
      waited++;
    end while (llr_ready_at_edge !== 1'b1 && waited < 200);
    if (llr_ready_at_edge !== 1'b1) begin
      fail($sformatf("trial %0d: llr_ready low 200 cycles after the load command", cut_stream_trial));
      return;
    end

    // Beat 0 is offered for edge 4 from here and taken there, and edge 3 of the reset falls offset edges later.
    cut_stream_watch = 1'b1;
    fork
      begin
        dec_cycles(3);
        llr_valid <= 1'b1;
        llr_data <= llr_mem[step.llr_first];
        llr_last <= 1'b0;
        forever begin
          dec_edge();
          if (cut_stream_edge >= 3)
            break;
          if (llr_ready_at_edge === 1'b1) begin
            cut_stream_beat++;
            llr_data <= llr_mem[step.llr_first + cut_stream_beat];
            llr_last <= (cut_stream_beat == step.beats - 1);
          end
        end

        // the source starts the codeword again and keeps llr_valid high
        cut_stream_beat = 0;
        llr_data <= llr_mem[step.llr_first];
        llr_last <= 1'b0;
      end
      begin
        dec_cycles(offset + 1);
        #(0.31 * dec_period);
        rst_dec_n = 1'b0;
        llr_generation++;
        repeat (pulse)
          dec_edge();
        #(0.43 * dec_period);
        rst_dec_n = 1'b1;
      end
    join
    loads_posted = 0;
    codewords_taken = 0;
    forget_decodes();
    firmware_ready(1'b1);
    expect_status(ST_LOADED_MASK | (32'h1 << ST_LOAD_ACTIVE) | (32'h1 << ST_LOAD_QUEUED), 32'h0,
                  $sformatf("trial %0d: no slot loaded and no load command after the reset", cut_stream_trial));

    // recovery with the same codeword, llr_valid still high
    cut_stream_watch = 1'b0;
    fork
      stream_step(step_index);
    join_none
    post_load(step_index, 0);
    start_step(step_index, 0);
    wait_finished(1, 5000.0);
    wait_output_drained(2000);
    cut_stream_trial++;
  endtask

  task automatic run_dec_reset_stream();
    int first;
    load_case("plain_64_k40", first);
    bring_up(1, 100, 0);
    write_maps(first);
    for (int pulse = 2; pulse <= 5; pulse += 3)
      for (int offset = 0; offset < steps[first].beats; offset++)
        cut_stream(first, offset, pulse);
    for (int beat = 0; beat < steps[first].beats; beat++)
      if (!cut_stream_met.exists(beat))
        fail($sformatf("no trial had beat %0d on offer at the edge at which the reset acts", beat));
    note($sformatf("%0d streams cut by rst_dec_n, each decoded after a new load command", cut_stream_trial));
  endtask

  initial begin
    bit mine;
    #0.001;
    take_turn("hreset_command", mine);
    if (mine) begin
      run_hreset_command();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("dec_reset_read", mine);
    if (mine) begin
      run_dec_reset_read();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("dec_reset_stream", mine);
    if (mine) begin
      run_dec_reset_stream();
      end_turn();
    end
  end
