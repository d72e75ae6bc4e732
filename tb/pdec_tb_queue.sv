  // LOAD QUEUE FREED AT THE LAST BEAT
  // Only a running decode reads the channel and holds the loader's rows back. To place a last beat inside its
  // reads, the bench launches an N = 2048 decode at a known clk_dec edge: both buffer halves are full, its
  // START waits for a half, and the bench frees one by taking a frame's last beat.

  // Cases of the runs
  int queue_tiny;
  int queue_coded;
  int queue_pass;
  int queue_pair;
  int queue_harq;

  // Read window, in clk_dec edges after the edge that frees the half
  int window_open = 0;
  int window_close = 0;

  // Posted write to its clk_dec execution, with margin
  localparam int CROSSING_EDGES = 6;
  localparam logic [31:0] ST_BUSY_MASK = 32'h0000_0C00;

  real half_freed_at = 0.0;

  logic llr_valid_at_edge;

  always @(posedge clk_dec)
    llr_valid_at_edge <= llr_valid;

  function automatic int edges_since(input real start);
    return int'($floor(($realtime - start) / dec_period + 0.5));
  endfunction

  // START of a step whose frame is only counted
  task automatic start_unknown(input int step_index, input int slot);
    frame_known = 1'b0;
    start_step(step_index, slot);
    frame_known = 1'b1;
  endtask

  task automatic expect_no_load_error(input string what);
    logic [31:0] flags;
    wait_status(32'h1 << ST_STALE, 32'h0, 2000.0, "status copy after LOAD");
    read_irq(flags);
    if (flags[IRQ_LOAD_ERR])
      fail($sformatf("%s got LOAD_ERR, IRQ_STATUS 0x%08h", what, flags));
  endtask

  // Part of a codeword, the rest sent later
  task automatic send_beats(input int step_index, input int first_beat, input int count);
    llr_partial = 1'b1;
    llr_send(steps[step_index].llr_first + first_beat, count);
    llr_partial = 1'b0;
  endtask

  // Maps of a step, once no decode is pending or running
  task automatic maps_for(input int step_index);
    wait_status(32'h1 << ST_BUSY, 32'h0, 20000.0, "BUSY before the maps");
    write_maps(step_index);
  endtask

  // OUTPUT HELD, LAUNCH AT A KNOWN EDGE
  task automatic fill_half(input int step_index, input int slot);
    dec_ready_mode = 0;
    if (steps[step_index].image != loaded_image)
      maps_for(step_index);
    post_load(step_index, slot);
    stream_step(step_index);
    start_next(step_index, slot);
    wait_finished(started_steps.size(), 20000.0);
  endtask

  // Loaded N = 2048 decode whose START waits for a half
  task automatic waiting_decode(input int step_index, input int slot);
    expect_status(ST_HALF_MASK, ST_HALF_MASK, "both buffer halves full");
    maps_for(step_index);
    post_load(step_index, slot);
    stream_step(step_index);
    start_next(step_index, slot);
    expect_status((32'h1 << ST_START_PENDING) | (32'h1 << ST_RUNNING), 32'h1 << ST_START_PENDING,
                  "START waiting for a buffer half");
  endtask

  // The edge that takes the first held frame's last beat frees its half. The result poll stops, so that the
  // commands that follow find the bus free.
  task automatic free_half();
    int frames;
    pause_watch();
    frames = dec_frames_checked;
    dec_ready_mode = 1;
    while (dec_frames_checked == frames)
      dec_edge();
    half_freed_at = $realtime - 0.01;
  endtask

  task automatic wait_edge_after_half(input int edge_count);
    while (edges_since(half_freed_at) < edge_count)
      dec_edge();
  endtask

  // Beats first_beat to last_beat at full rate, the last taken at edge window_open + offset
  task automatic end_in_window(input int step_index, input int first_beat, input int last_beat, input int offset);
    wait_edge_after_half(window_open + offset - 2 - (last_beat - first_beat));
    llr_send(steps[step_index].llr_first + first_beat, last_beat - first_beat + 1);
  endtask

  // Command or event at posted_at seen in clk_dec while the rows wait
  task automatic expect_in_window(input real posted_at, input string what);
    int arrival;
    arrival = int'($ceil((posted_at - half_freed_at) / dec_period)) + CROSSING_EDGES;
    note($sformatf("%s reaches clk_dec by edge %0d; the read window holds rows from edge %0d to %0d", what,
                   arrival, window_open, window_close));
    if (arrival >= window_close - 1)
      fail($sformatf("%s reaches clk_dec by edge %0d, after the read window closes at edge %0d: the case is not forced",
                     what, arrival, window_close));
  endtask

  // The next codeword's first beat is taken only once the rows are written.
  task automatic expect_rows_held(input int sent_before, input real last_taken, input string what);
    int held;
    while (llr_beats_sent == sent_before)
      dec_edge();
    held = int'($floor(($realtime - last_taken) / dec_period + 0.5));
    note($sformatf("%s: next codeword's first beat taken %0d cycles after the last beat", what, held));
    if (held < 16)
      fail($sformatf("%s: next codeword's first beat taken %0d cycles after the last beat, so the rows did not wait",
                     what, held));
  endtask

  // CALIBRATION
  // A probe codeword streams at full rate across the launch; the edges at which it is held back give the read
  // window. The probe and the decode are then checked like any other.
  task automatic measure_window();
    int sent_before;
    scenario("read_window");
    llr_gap_percent = 0;
    fill_half(queue_tiny, 0);
    fill_half(queue_tiny + 1, 1);
    waiting_decode(queue_coded, 1);
    post_load(queue_coded + 1, 0);
    sent_before = llr_beats_sent;
    window_open = 0;
    window_close = 0;
    fork
      stream_step(queue_coded + 1);
      begin
        while (llr_beats_sent < sent_before + 32)
          dec_edge();
        free_half();
        for (int edge_count = 1; edge_count <= 600 && window_close == 0; edge_count++) begin
          dec_edge();
          if (window_open == 0 && llr_valid_at_edge === 1'b1 && llr_ready_at_edge !== 1'b1)
            window_open = edge_count;
          else if (window_open != 0 && llr_ready_at_edge === 1'b1)
            window_close = edge_count;
        end
      end
    join
    note($sformatf("channel reads hold the stream back from edge %0d to edge %0d after the half is freed",
                   window_open, window_close));
    if (window_open == 0 || window_close == 0)
      fail("no channel read window seen after the launch");
    else if (window_close - window_open < 30)
      fail($sformatf("read window of %0d edges, too short to hold rows while a command crosses",
                     window_close - window_open));
    start_next(queue_coded + 1, 0);
    wait_finished(started_steps.size(), 20000.0);
    wait_output_drained(20000);
  endtask

  // RACE: THIRD LOAD JUST AFTER THE LAST BEAT
  // Slot 1 is decoded while codeword K streams into slot 0, and K's last row waits for the channel reads. A
  // third command written just after K's last beat finds one command queued (K has left), is taken, and its
  // codeword goes to its own slot. K's START comes while K's last beat is due and waits for SLOT_LOADED and
  // for the running decode.
  task automatic queue_race();
    int decode;
    int keep;
    int queued;
    int third;
    real last_taken;
    real posted;
    scenario("race");
    decode = queue_coded + 2;
    keep = queue_coded + 3;
    queued = queue_coded + 4;
    third = queue_coded + 5;
    llr_gap_percent = 0;
    fill_half(queue_tiny, 0);
    fill_half(queue_tiny + 1, 1);
    waiting_decode(decode, 1);
    clear_irq(32'h7FF);
    post_load(keep, 0);
    send_beats(keep, 0, steps[keep].beats - 1);
    post_load(queued, 1);
    expect_status((32'h1 << ST_LOAD_ACTIVE) | (32'h1 << ST_LOAD_QUEUED),
                  (32'h1 << ST_LOAD_ACTIVE) | (32'h1 << ST_LOAD_QUEUED), "two load commands queued");
    free_half();
    fork
      begin
        end_in_window(keep, steps[keep].beats - 1, steps[keep].beats - 1, 0);
        last_taken = $realtime;
      end
      start_step(keep, 0);
    join
    reg_write(REG_LOAD, load_word(KIND_PLAIN, steps[third].log2n, 0));
    posted = $realtime;
    expect_in_window(posted, "third load command");
    expect_no_load_error($sformatf("third load command written %0.1f ns after the last beat was taken",
                                   posted - last_taken));
    if (error_count == 0) begin
      loads_posted++;
      expect_status((32'h1 << ST_LOAD_ACTIVE) | (32'h1 << ST_LOAD_QUEUED),
                    (32'h1 << ST_LOAD_ACTIVE) | (32'h1 << ST_LOAD_QUEUED), "second and third commands queued");
      fork
        begin
          stream_step(queued);
          stream_step(third);
        end
      join_none
      start_next(queued, 1);
      start_next(third, 0);
    end
    wait_finished(started_steps.size(), 20000.0);
    wait_output_drained(20000);
  endtask

  // The same race with a codeword that ends early on llr_last: the early last beat pops the queue, STREAM_ERR
  // is set, and the slot counts as loaded once the rows are written.
  task automatic queue_early_last();
    int decode;
    int early;
    int queued;
    int third;
    real last_taken;
    real posted;
    scenario("early_last");
    decode = queue_coded + 6;
    early = queue_coded + 7;
    queued = queue_coded;
    third = queue_coded + 1;
    llr_gap_percent = 0;
    fill_half(queue_tiny, 1);
    fill_half(queue_tiny + 1, 0);
    waiting_decode(decode, 0);
    clear_irq(32'h7FF);
    post_load(early, 1);
    send_beats(early, 0, 101);
    post_load(queued, 0);
    free_half();
    fork
      begin
        end_in_window(early, 101, 101, 0);
        last_taken = $realtime;
      end
      start_unknown(early, 1);
    join
    reg_write(REG_LOAD, load_word(KIND_PLAIN, steps[third].log2n, 1));
    posted = $realtime;
    expect_in_window(posted, "load command after an early llr_last");
    expect_no_load_error($sformatf("load command written %0.1f ns after an early llr_last", posted - last_taken));
    expect_irq(IRQ_STREAM_ERR, 1'b1, "STREAM_ERR for an early llr_last");
    if (error_count == 0) begin
      loads_posted++;
      fork
        begin
          stream_step(queued);
          stream_step(third);
        end
      join_none
      start_next(queued, 0);
      start_next(third, 1);
    end
    wait_finished(started_steps.size(), 20000.0);
    wait_output_drained(20000);
  endtask

  // STATUS WHILE THE ROWS WAIT
  // From K's last beat until slot 0 reads loaded, STATUS is read back to back, so that every status copy is
  // seen. Copies taken while the last row waits show the queue empty (LOAD_ACTIVE 0) and slot 0 busy but not
  // loaded.
  task automatic queue_status_rows();
    int decode;
    int keep;
    int in_flight;
    real start;
    logic [31:0] status;
    logic [31:0] rows_waiting;
    scenario("status_rows");
    decode = queue_coded + 5;
    keep = queue_coded + 6;
    llr_gap_percent = 0;
    fill_half(queue_tiny, 0);
    fill_half(queue_tiny + 1, 1);
    waiting_decode(decode, 1);
    post_load(keep, 0);
    send_beats(keep, 0, steps[keep].beats - 1);
    free_half();
    end_in_window(keep, steps[keep].beats - 1, steps[keep].beats - 1, 0);
    rows_waiting = (32'h1 << 10) | (32'h1 << ST_RUNNING);
    in_flight = 0;
    start = $realtime;
    do begin
      read_status(status);
      if ((status & ((32'h1 << ST_LOAD_ACTIVE) | (32'h1 << ST_LOAD_QUEUED) | (32'h1 << ST_SLOT_LOADED) |
                     (32'h1 << 10) | (32'h1 << ST_RUNNING))) == rows_waiting)
        in_flight++;
    end while (!status[ST_SLOT_LOADED] && $realtime - start < 2000.0);
    note($sformatf("%0d STATUS reads show slot 0's rows in flight with no load command", in_flight));
    if (!status[ST_SLOT_LOADED])
      fail($sformatf("slot 0 not loaded 2 us after its last beat, STATUS 0x%08h", status));
    else if (in_flight == 0)
      fail("no STATUS read showed slot 0 busy and not loaded with LOAD_ACTIVE 0 while its rows waited");
    start_step(keep, 0);
    wait_finished(started_steps.size(), 20000.0);
    wait_output_drained(20000);
  endtask

  // N = 64 WITH BOTH ROWS HELD
  // An N = 64 codeword's two rows both wait for the channel reads when its last beat is taken, and a stray
  // retransmission behind it is refused while they wait. Its codeword is dropped once the rows are written.
  task automatic queue_short_held();
    int decode;
    real last_taken;
    int sent_before;
    scenario("short_held");
    decode = queue_coded + 1;
    llr_gap_percent = 0;
    fill_half(queue_tiny, 0);
    fill_half(queue_tiny + 1, 1);
    waiting_decode(decode, 1);
    clear_irq(32'h7FF);
    post_load(queue_tiny, 0);
    send_beats(queue_tiny, 0, 3);
    refused_drain_load(queue_pair + 1, 0);
    free_half();
    end_in_window(queue_tiny, 3, 7, 4);
    last_taken = $realtime;
    sent_before = llr_beats_sent;
    fork
      stream_step(queue_pair + 1);
      expect_rows_held(sent_before, last_taken, "N = 64 codeword");
    join
    expect_irq(IRQ_LOAD_ERR, 1'b1, "stray retransmission refused");
    expect_irq(IRQ_STREAM_ERR, 1'b0, "no STREAM_ERR");
    wait_finished(started_steps.size(), 20000.0);
    expect_status(ST_LOADED_MASK, 32'h1 << ST_SLOT_LOADED, "N = 64 codeword loaded, nothing in slot 1");
    maps_for(queue_tiny);
    start_step(queue_tiny, 0);
    wait_finished(started_steps.size(), 20000.0);
    wait_output_drained(20000);
  endtask

  // THIRD LOAD AGAINST THE LAST BEAT
  // The active codeword's last beat is sent one cycle later at each step against a third command. The head
  // leaves one cycle after its last beat, so a command that arrives up to the cycle of the last beat finds two
  // queued, is refused and takes no codeword; from the cycle after, it is queued and takes its own. A command
  // written after the last beat was taken is never refused, and the outcome turns within one cycle.
  task automatic queue_third_load_sweep();
    int first;
    int second;
    int taken_count;
    int refused_count;
    real latest_taken;
    real earliest_refused;
    scenario("third_load_sweep");
    first = queue_tiny;
    second = queue_tiny + 1;
    llr_gap_percent = 0;
    dec_ready_mode = 1;
    write_maps(first);
    taken_count = 0;
    refused_count = 0;
    latest_taken = -1.0e9;
    earliest_refused = 1.0e9;
    for (int delay = 0; delay < 30 && refused_count < 3; delay++) begin
      real last_taken;
      real load_written;
      real offset;
      logic [31:0] flags;
      clear_irq(32'h1 << IRQ_LOAD_ERR);
      post_load(first, 0);
      post_load(second, 1);
      start_step(first, 0);
      send_beats(first, 0, steps[first].beats - 1);
      pause_watch();
      ahb_cycles(10);
      fork
        reg_write(REG_LOAD, load_word(KIND_PLAIN, steps[first].log2n, 0));
        begin
          do
            hclk_edge();
          while (!(address_phase_at_edge && haddr_at_edge === REG_LOAD));
          load_written = $realtime;
        end
        begin
          dec_cycles(delay);
          llr_send(steps[first].llr_first + steps[first].beats - 1, 1);
          last_taken = $realtime;
        end
      join
      offset = last_taken - load_written;
      wait_status(32'h1 << ST_STALE, 32'h0, 2000.0, "status copy after LOAD");
      read_irq(flags);
      if (flags[IRQ_LOAD_ERR]) begin
        refused_count++;
        if (offset < earliest_refused)
          earliest_refused = offset;
        if (offset < 0.0)
          fail($sformatf("load command written %0.1f ns after the last beat was taken got LOAD_ERR", -offset));
      end else begin
        taken_count++;
        loads_posted++;
        if (offset > latest_taken)
          latest_taken = offset;
      end
      stream_step(second);
      start_next(second, 1);
      if (!flags[IRQ_LOAD_ERR]) begin
        stream_step(first);
        start_next(first, 0);
      end
      wait_finished(started_steps.size(), 20000.0);
    end
    note($sformatf("third load command taken %0d times (last beat up to %0.2f ns after its write), refused %0d times (from %0.2f ns)",
                   taken_count, latest_taken, refused_count, earliest_refused));
    if (taken_count == 0 || refused_count == 0)
      fail("the sweep never crossed the last beat");
    else if (latest_taken > earliest_refused + dec_period + 0.05)
      fail($sformatf("third load command taken with the last beat %0.2f ns after its write, refused at %0.2f ns",
                     latest_taken, earliest_refused));
    wait_output_drained(20000);
  endtask

  // START AGAINST THE LAST BEAT
  // The START of a codeword is carried out at each cycle from before its last beat to after its last row. The
  // slot held the other codeword before, so a launch ahead of SLOT_LOADED would decode a stale row.
  task automatic queue_start_sweep();
    scenario("start_sweep");
    llr_gap_percent = 0;
    dec_ready_mode = 1;
    write_maps(queue_tiny);
    for (int delay = 0; delay < 16; delay++) begin
      int step_index;
      step_index = queue_tiny + delay % 2;
      post_load(step_index, 0);
      send_beats(step_index, 0, steps[step_index].beats - 1);
      pause_watch();
      fork
        start_step(step_index, 0);
        begin
          dec_cycles(delay);
          llr_send(steps[step_index].llr_first + steps[step_index].beats - 1, 1);
        end
      join
      wait_finished(started_steps.size(), 20000.0);
    end
    wait_output_drained(20000);
  endtask

  // BACK-TO-BACK LOADS INTO ALTERNATE SLOTS
  // E4: rows are written while their codeword streams, so each codeword's rows take its own slot from the
  // start of its stream. A refused command between two kept ones writes nothing.
  task automatic queue_alternate();
    int order[$];
    int slots[$];
    scenario("alternate");
    llr_gap_percent = 0;
    dec_ready_mode = 1;
    write_maps(queue_coded);

    // two codewords back to back at full rate before any decode
    post_load(queue_coded, 0);
    post_load(queue_coded + 1, 1);
    stream_step(queue_coded);
    stream_step(queue_coded + 1);
    wait_status(ST_LOADED_MASK, ST_LOADED_MASK, 2000.0, "both slots loaded");
    start_step(queue_coded, 0);
    start_next(queue_coded + 1, 1);
    wait_finished(started_steps.size(), 20000.0);

    // a second command for slot 0 with no START for its first codeword, refused between two kept codewords
    clear_irq(32'h7FF);
    post_load(queue_coded + 2, 0);
    refused_drain_load(queue_coded + 3, 0);
    stream_step(queue_coded + 2);
    post_load(queue_coded + 4, 1);
    stream_step(queue_coded + 3);
    stream_step(queue_coded + 4);
    expect_irq(IRQ_LOAD_ERR, 1'b1, "command for a loaded slot without START");
    wait_status(ST_LOADED_MASK, ST_LOADED_MASK, 2000.0, "both slots loaded around the dropped codeword");
    start_step(queue_coded + 2, 0);
    start_next(queue_coded + 4, 1);
    wait_finished(started_steps.size(), 20000.0);

    // streams back to back while the other slot decodes
    for (int i = 0; i < 6; i++) begin
      order.push_back(queue_coded + (i + 5) % 8);
      slots.push_back(i % 2);
    end
    run_steps(order, slots, 1'b1, 2);
    wait_output_drained(20000);
  endtask

  // N = 64
  // Two rows a codeword: back to back into alternate slots, a third command written just after the second's
  // last beat, then codewords streaming while the other slot decodes.
  task automatic queue_short();
    int order[$];
    int slots[$];
    real last_taken;
    real posted;
    scenario("short");
    llr_gap_percent = 0;
    dec_ready_mode = 1;
    write_maps(queue_tiny);
    post_load(queue_tiny, 0);
    start_step(queue_tiny, 0);
    post_load(queue_tiny + 1, 1);
    stream_step(queue_tiny);
    stream_step(queue_tiny + 1);
    last_taken = $realtime;
    pause_watch();
    clear_irq(32'h7FF);
    reg_write(REG_LOAD, load_word(KIND_PLAIN, 6, 0));
    posted = $realtime;
    loads_posted++;
    expect_no_load_error($sformatf("N = 64 load command written %0.1f ns after the last beat", posted - last_taken));
    start_next(queue_tiny + 1, 1);
    stream_step(queue_tiny + 1);
    start_next(queue_tiny + 1, 0);
    wait_finished(started_steps.size(), 20000.0);
    for (int i = 0; i < 8; i++) begin
      order.push_back(queue_tiny + (i / 2) % 2);
      slots.push_back(i % 2);
    end
    run_steps(order, slots, 1'b1, 2);
    wait_output_drained(20000);
  endtask

  task automatic run_load_queue();
    load_case("plain_64_k40", queue_tiny);
    load_case("rate_half_2048", queue_coded);
    load_case("harq_512", queue_pair);
    dec_ready_mode = 1;
    llr_gap_percent = 0;
    measure_window();
    if (picked("race"))
      queue_race();
    if (picked("early_last"))
      queue_early_last();
    if (picked("status_rows"))
      queue_status_rows();
    if (picked("short_held"))
      queue_short_held();
    if (picked("third_load_sweep"))
      queue_third_load_sweep();
    if (picked("start_sweep"))
      queue_start_sweep();
    if (picked("alternate"))
      queue_alternate();
    if (picked("short"))
      queue_short();
  endtask

  // HOLD AND RELEASE
  // E1: slot 1 held, K (new, slot 0) queued ahead of R (retransmission, slot 1), R cancelled by RELEASE, and
  // the START for slot 0 pending. K's last row is written in the cycle in which R becomes the head. K's slot
  // is loaded and launched, and R's slot is never marked loaded, so a load into it afterwards is taken.
  task automatic queue_release_cancelled();
    int keep;
    int held_first;
    int plain;
    scenario("release_cancelled");
    keep = queue_pass;
    held_first = queue_pair;
    plain = queue_tiny + 1;
    llr_gap_percent = 0;
    dec_ready_mode = 1;
    run_steps('{held_first}, '{1}, 1'b0, 1);
    expect_status((32'h1 << ST_HELD) | (32'h1 << ST_HELD_SLOT), (32'h1 << ST_HELD) | (32'h1 << ST_HELD_SLOT),
                  "slot 1 held");
    maps_for(keep);
    clear_irq(32'h7FF);
    post_load(keep, 0);
    refused_drain_load(held_first + 1, 1);
    reg_write(REG_RELEASE, 32'h1);
    held_slot = -1;
    start_step(keep, 0);
    stream_step(keep);
    stream_step(held_first + 1);
    wait_finished(started_steps.size(), 20000.0);
    expect_irq(IRQ_LOAD_ERR, 1'b1, "retransmission cancelled by RELEASE");
    expect_status((32'h1 << ST_HELD) | ST_LOADED_MASK | ST_BUSY_MASK, 32'h0,
                  "hold ended, nothing loaded after the dropped retransmission");
    clear_irq(32'h7FF);
    maps_for(plain);
    post_load(plain, 1);
    stream_step(plain);
    wait_status(32'h1 << (ST_SLOT_LOADED + 1), 32'h1 << (ST_SLOT_LOADED + 1), 2000.0,
                "codeword loaded into the dropped retransmission's slot");
    expect_irq(IRQ_LOAD_ERR, 1'b0, "load into the dropped retransmission's slot");
    start_step(plain, 1);
    wait_finished(started_steps.size(), 20000.0);
    wait_output_drained(20000);
  endtask

  // The same with K's last row held by the channel reads: K, then a stray retransmission refused as the next
  // head while K's rows wait, and K's START pending. K is launched once the running decode ends.
  task automatic queue_refused_behind();
    int decode;
    int keep;
    real last_taken;
    int sent_before;
    scenario("refused_behind");
    decode = queue_coded + 2;
    keep = queue_coded + 3;
    llr_gap_percent = 0;
    fill_half(queue_tiny, 0);
    fill_half(queue_tiny + 1, 1);
    waiting_decode(decode, 1);
    clear_irq(32'h7FF);
    post_load(keep, 0);
    send_beats(keep, 0, steps[keep].beats - 1);
    refused_drain_load(queue_pair + 1, 1);
    free_half();
    fork
      begin
        end_in_window(keep, steps[keep].beats - 1, steps[keep].beats - 1, 0);
        last_taken = $realtime;
        sent_before = llr_beats_sent;
        fork
          stream_step(queue_pair + 1);
          expect_rows_held(sent_before, last_taken, "codeword K");
        join
      end
      start_step(keep, 0);
    join
    expect_irq(IRQ_LOAD_ERR, 1'b1, "stray retransmission refused");
    wait_finished(started_steps.size(), 20000.0);
    expect_status(ST_LOADED_MASK | (32'h1 << ST_START_PENDING), 32'h0, "K launched, nothing loaded in slot 1");
    wait_output_drained(20000);
  endtask

  // RELEASE while the rows of an accepted retransmission wait for the channel reads: the hold ends, the rows
  // are written, the extended decode runs, and the slot is freed after it.
  task automatic queue_release_rows();
    int decode;
    int first_tx;
    int retx;
    real last_taken;
    real posted;
    scenario("release_rows");
    decode = queue_coded + 4;
    first_tx = queue_harq;
    retx = queue_harq + 1;
    llr_gap_percent = 0;
    fill_half(first_tx, 0);
    expect_status((32'h1 << ST_HELD) | (32'h1 << ST_HELD_SLOT), 32'h1 << ST_HELD, "slot 0 held");
    fill_half(queue_tiny + 1, 1);
    waiting_decode(decode, 1);
    clear_irq(32'h7FF);
    post_load(retx, 0);
    send_beats(retx, 0, steps[retx].beats - 1);
    free_half();
    end_in_window(retx, steps[retx].beats - 1, steps[retx].beats - 1, 0);
    last_taken = $realtime;
    reg_write(REG_RELEASE, 32'h1);
    posted = $realtime;
    held_slot = -1;
    expect_in_window(posted, "RELEASE");
    expect_status(32'h1 << ST_HELD, 32'h0, "RELEASE ends the hold");
    wait_finished(started_steps.size(), 20000.0);
    expect_status((32'h1 << ST_SLOT_LOADED) | (32'h1 << ST_BUSY), 32'h1 << ST_SLOT_LOADED,
                  "retransmission loaded after RELEASE");
    expect_irq(IRQ_LOAD_ERR, 1'b0, "no load refused");
    maps_for(retx);
    start_step(retx, 0);
    wait_finished(started_steps.size(), 20000.0);
    expect_status(ST_BUSY_MASK | (32'h1 << ST_HELD), 32'h0, "slot freed after the extended decode");
    run_steps('{queue_tiny}, '{0}, 1'b0, 1);
    wait_output_drained(20000);
  endtask

  task automatic run_queue_hold();
    load_case("plain_64_k40", queue_tiny);
    load_case("rate_half_2048", queue_coded);
    load_case("harq_512", queue_pair);
    load_case("harq_1024", queue_harq);
    load_case("tb_new_pass_256", queue_pass);
    dec_ready_mode = 1;
    llr_gap_percent = 0;
    if (picked("release_cancelled"))
      queue_release_cancelled();
    measure_window();
    if (picked("refused_behind"))
      queue_refused_behind();
    if (picked("release_rows"))
      queue_release_rows();
  endtask

  // RESET AND POWER
  // rst_dec_n while the rows wait: they are dropped with the rest of the loader and the slots are empty. In the
  // first cycle after the reset a beat is on offer and a load command is written; the command gets ERROR while
  // the hclk side still sees the reset, the beat waits for the next command, and the codeword goes to its slot.
  task automatic queue_reset_rows();
    int decode;
    int keep;
    int after;
    int sent_before;
    logic [31:0] status;
    real released;
    scenario("reset_rows");
    decode = queue_coded + 5;
    keep = queue_coded + 6;
    after = queue_coded + 3;
    llr_gap_percent = 0;
    fill_half(queue_tiny, 0);
    fill_half(queue_tiny + 1, 1);
    waiting_decode(decode, 1);
    post_load(keep, 0);
    send_beats(keep, 0, steps[keep].beats - 1);
    post_load(queue_coded + 7, 1);
    free_half();
    end_in_window(keep, steps[keep].beats - 1, steps[keep].beats - 1, 0);

    // the clk_dec logic is in reset from the fourth edge after the pin falls
    if (edges_since(half_freed_at) + 5 >= window_close - 1)
      fail($sformatf("rst_dec_n takes effect at edge %0d, after the read window closes at edge %0d: the case is not forced",
                     edges_since(half_freed_at) + 5, window_close));
    dec_reset(20);
    released = $realtime;
    forget_decodes();

    // first cycle after the reset, another codeword for the same slot
    sent_before = llr_beats_sent;
    fork
      stream_step(after);
    join_none
    hclk_edge();
    ahb_begin();
    ahb_push_write(REG_LOAD, load_word(KIND_PLAIN, 11, 0));
    ahb_run(1'b1);
    if (!ahb_list[0].error)
      fail("LOAD in the first hclk cycle after rst_dec_n rose got OKAY while the domain is in reset");
    do
      read_status(status);
    while (status[ST_DEC_RESET] && $realtime - released < 35.0);
    if (status[ST_DEC_RESET])
      fail($sformatf("STATUS 0x%08h %0.1f ns after rst_dec_n rose, DEC_RESET still set", status,
                     $realtime - released));
    clear_irq(32'h7FF);
    firmware_ready(1'b1);
    expect_status(ST_LOADED_MASK | ST_BUSY_MASK | (32'h1 << ST_HELD) | (32'h1 << ST_LOAD_ACTIVE) |
                  (32'h1 << ST_LOAD_QUEUED) | ST_HALF_MASK, 32'h0,
                  "slots, loads and buffer cleared by rst_dec_n during the row writes");
    if (llr_beats_sent != sent_before)
      fail("beats taken after the clk_dec reset before any load command");
    post_load(after, 0);
    start_step(after, 0);
    wait_finished(started_steps.size(), 20000.0);
    run_steps('{decode, keep}, '{1, 0}, 1'b1, 2);
    wait_output_drained(20000);
  endtask

  // Sleep request while the rows wait: the sleep waits for the running decode, the rows are written, the
  // loader keeps working while asleep, and the START pending for the slot is launched after the wake.
  task automatic queue_sleep_rows();
    int decode;
    int keep;
    int later;
    real requested;
    scenario("sleep_rows");
    decode = queue_coded + 1;
    keep = queue_coded + 2;
    later = queue_coded + 3;
    llr_gap_percent = 0;
    fill_half(queue_tiny, 0);
    fill_half(queue_tiny + 1, 1);
    waiting_decode(decode, 1);
    post_load(keep, 0);
    send_beats(keep, 0, steps[keep].beats - 1);
    free_half();
    fork
      end_in_window(keep, steps[keep].beats - 1, steps[keep].beats - 1, 0);
      start_step(keep, 0);
    join
    hclk_edge();
    pwr_sleep_req <= 1'b1;
    requested = $realtime + ahb_period;
    expect_in_window(requested, "sleep request");
    sleep_request();
    wait_status((32'h1 << ST_SLOT_LOADED) | (32'h1 << ST_START_PENDING) | (32'h1 << ST_RUNNING) | ST_POWER_MASK,
                (32'h1 << ST_SLOT_LOADED) | (32'h1 << ST_START_PENDING) | (POWER_ASLEEP << 4), 100.0,
                "asleep with the codeword loaded and its START pending");
    post_load(later, 1);
    stream_step(later);
    wait_status(ST_LOADED_MASK | ST_POWER_MASK, ST_LOADED_MASK | (POWER_ASLEEP << 4), 2000.0,
                "second codeword loaded while asleep");
    wake_request();
    start_next(later, 1);
    wait_finished(started_steps.size(), 20000.0);
    wait_output_drained(20000);
  endtask

  task automatic run_queue_reset_power();
    load_case("plain_64_k40", queue_tiny);
    load_case("rate_half_2048", queue_coded);
    dec_ready_mode = 1;
    llr_gap_percent = 0;
    measure_window();
    if (picked("reset_rows"))
      queue_reset_rows();
    if (picked("sleep_rows"))
      queue_sleep_rows();
  endtask

  initial begin
    bit mine;
    #0.001;
    take_turn("load_queue", mine);
    if (mine) begin
      run_load_queue();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("queue_hold", mine);
    if (mine) begin
      run_queue_hold();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("queue_reset_power", mine);
    if (mine) begin
      run_queue_reset_power();
      end_turn();
    end
  end
