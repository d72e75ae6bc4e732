  // RUN HELPERS
  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    wait_status(32'h1 << ST_STALE, 32'h0, 2000.0, "status copy");
    read_status(status);
    if ((status & mask) !== value)
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, status, value, mask));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              input string what);
    logic [31:0] rdata;
    bit error;
    if (write)
      ahb_write(addr, data, error);
    else
      ahb_read(addr, rdata, error);
    if (!error)
      fail($sformatf("%s: %s of 0x%03h got OKAY, expected ERROR", what, write ? "write" : "read", addr));
  endtask

  // A START the block must refuse with START_ERR: no frame is expected from it.
  task automatic refused_start(input int step_index, input int slot, input string what);
    step_t step;
    logic [31:0] flags;
    step = steps[step_index];
    clear_irq(32'h1 << IRQ_START_ERR);
    reg_write(REG_DEC_CFG, cfg_word(step.log2n, step.upper, step.harq, slot));
    reg_write(REG_START, 32'h1);
    wait_status(32'h1 << ST_STALE, 32'h0, 2000.0, "status copy after START");
    read_irq(flags);
    if (!flags[IRQ_START_ERR])
      fail($sformatf("%s: START not refused, IRQ_STATUS 0x%08h", what, flags));
    clear_irq(32'h1 << IRQ_START_ERR);
  endtask

  // A third load command, refused on arrival and never queued, so it takes no codeword
  task automatic refused_load(input int kind, input int log2n, input int slot, input string what);
    logic [31:0] flags;
    clear_irq(32'h1 << IRQ_LOAD_ERR);
    reg_write(REG_LOAD, load_word(kind, log2n, slot));
    wait_status(32'h1 << ST_STALE, 32'h0, 2000.0, "status copy after LOAD");
    ahb_cycles(20);
    read_irq(flags);
    if (!flags[IRQ_LOAD_ERR])
      fail($sformatf("%s: load command not refused, IRQ_STATUS 0x%08h", what, flags));
    clear_irq(32'h1 << IRQ_LOAD_ERR);
  endtask

  task automatic bring_up(input int ready_mode, input int ready_percent, input int gap_percent);
    dec_ready_mode = ready_mode;
    dec_ready_percent = ready_percent;
    llr_gap_percent = gap_percent;
    power_up(1'b0);
    firmware_ready(1'b1);
  endtask

  // WORKLOAD
  // Back-to-back rate-1/2 N = 2048 frames of random LLRs, the next one streaming in
  // while the current one decodes. Its activity is the power workload.
  task automatic run_workload();
    int first;
    int order[$];
    int slots[$];
    load_case("random_2048", first);
    bring_up(2, 90, 10);
    write_maps(first);
    for (int i = 0; i < 16; i++) begin
      order.push_back(first + i % 8);
      slots.push_back(i % 2);
    end
    $display("FIGURE power_from_ns %0d", int'($realtime));
    run_steps(order, slots, 1'b1, 2);
    wait_output_drained(20000);
    $display("FIGURE power_to_ns %0d", int'($realtime));
    if (results_checked != 16)
      fail($sformatf("DEC_CYCLES seen for %0d of 16 frames", results_checked));
    $display("FIGURE decode_cycles %0d", worst_cycles);
  endtask

  // HARQ
  // Failure and hold, sleep, maps and retransmission while asleep, wake, extended decode.
  task automatic run_harq();
    int harq;
    int random;
    int corners;
    int nodes;
    int words;
    int sent_before;
    int order[$];
    int slots[$];
    logic [31:0] data;
    load_case("harq_1024", harq);
    load_case("random_harq_1024", random);
    load_case("tb_corners", corners);
    load_case("tb_nodes", nodes);
    load_cycles("tb_nodes", nodes);
    load_case("tb_pc_words", words);
    bring_up(2, 70, 20);

    // first transmission fails and is held
    clear_irq(32'h7FF);
    run_steps('{harq}, '{0}, 1'b0, 1);
    expect_status((32'h1 << ST_HELD) | (32'h1 << ST_HELD_SLOT), 32'h1 << ST_HELD, "slot 0 held");
    expect_irq(IRQ_HOLD, 1'b1, "HOLD after the failed first transmission");
    expect_irq(IRQ_CRC_FAIL, 1'b1, "CRC_FAIL after the failed first transmission");

    // sleep, and refuse a START while asleep
    sleep_request();
    // STATUS comes from a status copy, which may lag the acknowledge by one refresh.
    wait_status(ST_POWER_MASK, POWER_ASLEEP << 4, 100.0, "asleep after the handshake");
    refused_start(harq + 1, 0, "START while asleep");

    // extended maps and the retransmission while VDD_DEC is off
    write_maps(harq + 1);
    reg_read(WIN_SCHED, data);
    if (data !== sched_mem[256 * steps[harq + 1].image])
      fail($sformatf("SCHED[0] reads 0x%08h after a write while asleep", data));
    reg_read(WIN_BTYPE + 12'(4 * 128), data);
    if (data !== btype_mem[256 * steps[harq + 1].image + 128])
      fail($sformatf("BTYPE[128] reads 0x%08h after a write while asleep", data));
    // its beats are offered before its load command and wait for it
    sent_before = llr_beats_sent;
    fork
      stream_step(harq + 1);
    join_none
    ahb_cycles(100);
    if (llr_beats_sent != sent_before)
      fail("retransmission beats taken before their load command");
    post_load(harq + 1, 0);
    wait_status(32'h1 << ST_SLOT_LOADED, 32'h1 << ST_SLOT_LOADED, 3000.0, "retransmission loaded while asleep");
    expect_status(ST_POWER_MASK, POWER_ASLEEP << 4, "still asleep after the load");

    // wake, and START as soon as the acknowledge falls
    wake_request();
    start_step(harq + 1, 0);
    wait_finished(started_steps.size(), 20000.0);
    expect_irq(IRQ_START_ERR, 1'b0, "START right after the acknowledge fell");
    expect_status(32'h1 << ST_HELD, 32'h0, "hold released by the extended decode");

    // random pairs in both slots, maps reloaded between the decodes
    for (int i = 0; i < 4; i++) begin
      order.push_back(random + i);
      slots.push_back(i / 2);
    end
    run_steps(order, slots, 1'b0, 1);
    expect_status(32'h1 << ST_HELD, 32'h0, "no hold after both extended decodes");

    // an RPC node on a one-off tie of class sums, extended decodes whose PC-frozen bits
    // read the copy store at every word boundary, in both slots, and nodes of two bits
    run_steps('{corners, corners + 1, corners + 2, corners + 3, corners + 4, corners + 5}, '{0, 0, 0, 1, 1, 0},
              1'b0, 1);
    expect_status(32'h1 << ST_HELD, 32'h0, "no hold after the corner decodes");

    // an extended decode whose PC-frozen bits start a new source word every third bit, then
    // one whose first PC-frozen bit comes after fewer copied bits than the ranks cached before
    run_steps('{words, words + 1, words + 2, words + 3}, '{0, 0, 1, 1}, 1'b0, 1);
    expect_status(32'h1 << ST_HELD, 32'h0, "no hold after the source-word decodes");

    // ties of the SPC2, PCR and RPC rules inside real decodes, each decode's DEC_CYCLES
    // against the cycle model, then small rate-0 nodes and a rate-0 first half
    for (int i = 0; i < 5; i++) begin
      run_steps('{nodes + i}, '{steps[nodes + i].slot}, 1'b0, 1);
      expect_cycles(nodes + i);
    end
  endtask

  // HOLD
  // A second failure while a slot is held, refused load commands, RELEASE.
  task automatic run_hold();
    int long_case;
    int short_case;
    int pass;
    int plain;
    load_case("harq_1024", long_case);
    load_case("harq_512", short_case);
    load_case("tb_new_pass_256", pass);
    load_case("plain_256_k160", plain);
    bring_up(2, 60, 20);

    run_steps('{long_case}, '{0}, 1'b0, 1);
    expect_status((32'h1 << ST_HELD) | (32'h1 << ST_HELD_SLOT), 32'h1 << ST_HELD, "slot 0 held");

    // second failure: reported, not held
    clear_irq(32'h7FF);
    run_steps('{short_case}, '{1}, 1'b0, 1);
    expect_irq(IRQ_HOLD_DROP, 1'b1, "HOLD_DROP on a second failure");
    expect_irq(IRQ_HOLD, 1'b0, "no second HOLD");
    expect_status((32'h1 << ST_HELD) | (32'h1 << ST_HELD_SLOT), 32'h1 << ST_HELD, "slot 0 still held");

    // the other slot keeps serving codewords (refused load commands are
    // scenarios of +test=models)
    run_steps('{plain}, '{1}, 1'b0, 1);

    // a passing first transmission frees its slot
    run_steps('{pass}, '{1}, 1'b0, 1);
    expect_status((32'h1 << ST_HELD) | (32'h1 << ST_HELD_SLOT), 32'h1 << ST_HELD, "slot 0 held after a pass");

    // the extended decode releases the hold
    run_steps('{long_case + 1}, '{0}, 1'b0, 1);
    expect_status(32'h1 << ST_HELD, 32'h0, "hold released");

    // hold slot 1 and RELEASE it while its retransmission streams in: the hold ends,
    // the retransmission is still decoded
    run_steps('{short_case}, '{1}, 1'b0, 1);
    expect_status((32'h1 << ST_HELD) | (32'h1 << ST_HELD_SLOT), (32'h1 << ST_HELD) | (32'h1 << ST_HELD_SLOT),
                  "slot 1 held");
    write_maps(short_case + 1);
    post_load(short_case + 1, 1);
    fork
      stream_step(short_case + 1);
    join_none
    dec_cycles(20);
    reg_write(REG_RELEASE, 32'h1);
    held_slot = -1;
    expect_status(32'h1 << ST_HELD, 32'h0, "RELEASE ends the hold");
    start_step(short_case + 1, 1);
    wait_finished(started_steps.size(), 20000.0);

    // a RELEASE with nothing held does nothing, and the slot takes new codewords again
    reg_write(REG_RELEASE, 32'h1);
    run_steps('{pass}, '{1}, 1'b0, 1);
  endtask

  // RESET OF THE CLK_DEC DOMAIN ALONE
  task automatic run_reset_dec();
    int coded;
    int sent_before;
    logic [31:0] status;
    logic [31:0] flags;
    real released;
    load_case("rate_half_2048", coded);
    bring_up(2, 50, 10);
    write_maps(coded);

    // traffic: two decodes, output draining, a third codeword streaming in
    post_load(coded, 0);
    post_load(coded + 1, 1);
    fork
      begin
        stream_step(coded);
        stream_step(coded + 1);
      end
    join_none
    start_step(coded, 0);
    start_next(coded + 1, 1);
    wait_finished(1, 20000.0);
    post_load(coded + 2, 0);
    fork
      stream_step(coded + 2);
    join_none
    dec_cycles(300);

    // reset in mid-traffic, the hclk side answering but refusing commands
    pause_watch();
    fork
      dec_reset(60);
      begin
        dec_cycles(6);
        read_status(status);
        if (!status[ST_DEC_RESET])
          fail($sformatf("STATUS 0x%08h during the clk_dec reset, DEC_RESET expected", status));
        expect_error(1'b1, REG_LOAD, load_word(KIND_PLAIN, 11, 0), "LOAD during the clk_dec reset");
        expect_error(1'b0, WIN_SCHED, 32'h0, "window read during the clk_dec reset");
      end
    join
    released = $realtime;
    forget_decodes();

    // first cycle after the reset: a beat is offered and a load command written
    sent_before = llr_beats_sent;
    fork
      stream_step(coded + 2);
    join_none
    hclk_edge();
    ahb_begin();
    ahb_push_write(REG_LOAD, load_word(KIND_PLAIN, 11, 0));
    ahb_run(1'b1);
    if (!ahb_list[0].error)
      fail("LOAD in the first hclk cycle after rst_dec_n rose got OKAY while the domain is in reset");

    // DEC_RESET falls about 19 ns after the pin rises. Slots are then empty, and a load
    // command lets the waiting codeword in
    do
      read_status(status);
    while (status[ST_DEC_RESET] && $realtime - released < 35.0);
    if (status[ST_DEC_RESET])
      fail($sformatf("STATUS 0x%08h %0.1f ns after rst_dec_n rose, DEC_RESET still set", status,
                     $realtime - released));
    read_irq(flags);
    if (!flags[IRQ_DEC_RESET])
      fail($sformatf("IRQ_STATUS 0x%08h after the clk_dec reset, DEC_RESET expected", flags));
    clear_irq(32'h7FF);
    firmware_ready(1'b1);
    expect_status(ST_LOADED_MASK | (32'h1 << ST_HELD) | (32'h1 << ST_LOAD_ACTIVE), 32'h0,
                  "slots and loads cleared by the clk_dec reset");
    if (llr_beats_sent != sent_before)
      fail("beats taken after the clk_dec reset before any load command");
    post_load(coded + 2, 0);

    // memories kept: decode without rewriting the maps
    start_step(coded + 2, 0);
    wait_finished(1, 20000.0);
    wait_output_drained(20000);

    // reset while asleep: the acknowledge stays high and the core stays asleep
    sleep_request();
    pause_watch();
    dec_reset(12);
    forget_decodes();
    wait_status((32'h1 << ST_DEC_RESET) | (32'h1 << ST_STALE), 32'h0, 2000.0, "out of the clk_dec reset");
    dec_cycles(200);
    expect_status(ST_POWER_MASK, POWER_ASLEEP << 4, "asleep after a clk_dec reset while asleep");
    if (ack_at_edge !== 1'b1)
      fail("pwr_sleep_ack low after a clk_dec reset while asleep");
    wake_request();
    firmware_ready(1'b1);
    run_steps('{coded + 3}, '{1}, 1'b1, 1);

    // both resets in mid-traffic, then the block starts afresh
    post_load(coded + 4, 0);
    fork
      stream_step(coded + 4);
    join_none
    start_step(coded + 4, 0);
    dec_cycles(400);
    pause_watch();
    fork
      dec_reset(30);
      begin
        hclk_edge();
        ahb_reset(12);
      end
    join
    forget_decodes();
    firmware_ready(1'b1);
    run_steps('{coded + 5, coded + 6}, '{1, 0}, 1'b1, 2);

    // reset with a beat on offer and dec_ready low: the beat is withdrawn
    wait_output_drained(20000);
    dec_ready_mode = 0;
    run_steps('{coded + 7}, '{1}, 1'b0, 1);
    dec_cycles(50);
    pause_watch();
    dec_reset(20);
    forget_decodes();
    firmware_ready(1'b1);
  endtask

  // RESET OF THE HCLK DOMAIN ALONE
  task automatic run_reset_ahb();
    int coded;
    int done_edge;
    bit done_error;
    logic [31:0] kept;
    logic [31:0] status;
    load_case("rate_half_2048", coded);
    bring_up(2, 60, 10);
    write_maps(coded);

    // window write with its OKAY given, hresetn sampled low at the next edge
    reg_write(REG_IRQ_ENABLE, 32'h7FF);
    reg_write(REG_DEC_CFG, 32'h13B);
    pause_watch();
    reg_write(WIN_SCHED + 12'(4 * 254), 32'h0ABC_DEF1);
    ahb_reset(4);
    ahb_begin();
    ahb_push_read(REG_STATUS);
    ahb_run(1'b1);
    status = ahb_list[0].rdata;
    if (ahb_list[0].error)
      fail("STATUS read in the first cycle after hresetn rose got ERROR");
    else if (status[ST_STALE] && status[15:0] !== 16'h0023)
      fail($sformatf("STATUS 0x%08h right after hresetn, expected the reset value 0x0023 below bit 16", status));
    expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after hresetn");
    expect_read(REG_DEC_CFG, 32'h0, "DEC_CFG after hresetn");
    expect_read(REG_LOAD, 32'h0, "LOAD after hresetn");
    if (irq_at_edge !== 1'b0)
      fail("irq high after hresetn");
    wait_status((32'h1 << ST_STALE) | (32'h1 << ST_BUSY), 32'h0, 200.0, "status copy after hresetn");
    expect_read(WIN_SCHED + 12'(4 * 254), 32'h0ABC_DEF1, "window write completed through hresetn");

    // window write with hresetn sampled low from the first edge of its data phase, carried out
    // only if its OKAY came before the internal reset
    reg_write(WIN_SCHED + 12'(4 * 253), 32'h0765_4321);
    pause_watch();
    ahb_cut_write(1'b0, '0, '0, WIN_SCHED + 12'(4 * 253), 32'h0123_4567, 1, 8, 1'b0, '0, done_edge, done_error);
    kept = okay_before_reset(done_edge, 1) ? 32'h0123_4567 : 32'h0765_4321;
    wait_status((32'h1 << ST_STALE) | (32'h1 << ST_BUSY), 32'h0, 200.0, "status copy after hresetn");
    expect_read(WIN_SCHED + 12'(4 * 253), kept, $sformatf("window write cut by hresetn, data phase ended at edge %0d",
                                                          done_edge));

    // window read in its data phase when hresetn falls: the next read gets its own data
    pause_watch();
    fork
      begin
        logic [31:0] discarded;
        bit discarded_error;
        ahb_read(WIN_SCHED + 12'(4 * 254), discarded, discarded_error);
      end
      begin
        do
          hclk_edge();
        while (!address_phase_at_edge);
        hresetn <= 1'b0;
      end
    join
    ahb_cycles(4);
    hresetn <= 1'b1;
    wait_status((32'h1 << ST_STALE) | (32'h1 << ST_BUSY), 32'h0, 200.0, "status copy after hresetn");
    expect_read(WIN_SCHED + 12'(4 * 253), kept, "window read after a read cut by hresetn");
    expect_irq(IRQ_DEC_RESET, 1'b0, "no flag from the first status copy");

    // mid-traffic, decodes and streams carry on and a window access right after is refused
    post_load(coded, 0);
    post_load(coded + 1, 1);
    fork
      begin
        stream_step(coded);
        stream_step(coded + 1);
      end
    join_none
    start_step(coded, 0);
    start_next(coded + 1, 1);
    wait_status(32'h1 << ST_RUNNING, 32'h1 << ST_RUNNING, 5000.0, "decode running");
    ahb_cycles(40);
    pause_watch();
    hclk_edge();
    ahb_reset(6);
    ahb_begin();
    ahb_push_read(WIN_SCHED);
    ahb_run(1'b1);
    if (!ahb_list[0].error)
      fail("window read in the first cycle after hresetn got OKAY during a decode");
    reg_read(REG_STATUS, status);
    wait_finished(2, 20000.0);

    // hresetn one hclk cycle after START: the START runs intact
    post_load(coded + 2, 0);
    stream_step(coded + 2);
    pause_watch();
    start_step(coded + 2, 0);
    ahb_reset(5);
    wait_finished(3, 20000.0);

    // hresetn while the START is in its data phase: the START runs with the configuration it
    // copied if its OKAY came before the internal reset, and is dropped otherwise
    post_load(coded + 3, 1);
    stream_step(coded + 3);
    reg_write(REG_DEC_CFG, cfg_word(11, 0, 0, 1));
    pause_watch();
    ahb_cut_write(1'b0, '0, '0, REG_START, 32'h1, 1, 6, 1'b0, '0, done_edge, done_error);
    wait_status(32'h1 << ST_STALE, 32'h0, 200.0, "status copy after hresetn");
    if (okay_before_reset(done_edge, 1)) begin
      expect_frame(coded + 3, 1);
      record_start(coded + 3, 1);
    end else begin
      expect_status((32'h1 << ST_START_PENDING) | (32'h1 << ST_RUNNING), 32'h0,
                    $sformatf("START cut by hresetn, data phase ended at edge %0d", done_edge));
      start_step(coded + 3, 1);
    end
    wait_finished(4, 20000.0);

    // hresetn while asleep: the acknowledge stays high
    wait_output_drained(20000);
    sleep_request();
    pause_watch();
    hclk_edge();
    ahb_reset(8);
    wait_status(32'h1 << ST_STALE, 32'h0, 200.0, "status copy after hresetn");
    ahb_cycles(80);
    expect_status(ST_POWER_MASK, POWER_ASLEEP << 4, "asleep after hresetn while asleep");
    if (ack_at_edge !== 1'b1)
      fail("pwr_sleep_ack low after hresetn while asleep");
    wake_request();
    firmware_ready(1'b0);
    run_steps('{coded + 4}, '{0}, 1'b1, 1);

    // hresetn with the channel idle and the core awake, at several points of the copy cycle
    for (int offset = 0; offset < 8; offset++)
      reset_ahb_idle(offset);
  endtask

  // STATUS read in every cycle after hresetn alone. Until the first status copy it reads the reset view
  // (ASLEEP); the first copy shows AWAKE with STALE and BUSY still 1, and STALE falls with the second copy.
  // Read k shows the state after edge k + 1, edge 1 being the first that samples hresetn high.
  task automatic reset_ahb_idle(input int offset);
    localparam int READS = 20;
    int first_copy;
    int fresh;
    logic [31:0] status;
    string trial;
    trial = $sformatf("hresetn with the channel idle, trial %0d", offset);
    pause_watch();
    expect_status(ST_POWER_MASK | (32'h1 << ST_CMD_BUSY) | (32'h1 << ST_STALE), POWER_AWAKE << 4,
                  $sformatf("%s, before the reset", trial));
    ahb_cycles(offset);
    ahb_reset(3);
    ahb_begin();
    repeat (READS)
      ahb_push_read(REG_STATUS);
    ahb_run(1'b1);
    first_copy = -1;
    fresh = -1;
    foreach (ahb_list[k]) begin
      status = ahb_list[k].rdata;
      if (ahb_list[k].error) begin
        fail($sformatf("%s: STATUS read %0d got ERROR", trial, k));
        return;
      end
      if (first_copy < 0 && status[5:4] == 2'(POWER_ASLEEP)) begin
        if (status[15:0] !== 16'h0023)
          fail($sformatf("%s: STATUS read %0d is 0x%08h, expected the reset value 0x0023 below bit 16",
                         trial, k, status));
        continue;
      end
      if (first_copy < 0) begin
        first_copy = k;
        if (status[ST_STALE] !== 1'b1 || status[ST_BUSY] !== 1'b1)
          fail($sformatf("%s: the first status copy (read %0d, 0x%08h) shows STALE %b BUSY %b, expected both 1",
                         trial, k, status, status[ST_STALE], status[ST_BUSY]));
      end
      if (status[5:4] != 2'(POWER_AWAKE))
        fail($sformatf("%s: STATUS read %0d is 0x%08h after the first copy, expected AWAKE", trial, k, status));
      if (fresh < 0 && !status[ST_STALE])
        fresh = k;
      else if (fresh >= 0 && (status[ST_STALE] || status[ST_BUSY]))
        fail($sformatf("%s: STATUS read %0d is 0x%08h, STALE or BUSY back to 1 with no command", trial, k, status));
    end
    if (first_copy < 0)
      fail($sformatf("%s: no status copy in %0d reads", trial, READS));
    else if (fresh < 0)
      fail($sformatf("%s: STALE still 1 after %0d reads", trial, READS));
    else if (fresh + 1 > 13)
      fail($sformatf("%s: STALE fell at edge %0d, more than 12 hclk cycles after edge 1", trial, fresh + 1));
    else
      note($sformatf("%s: first copy at edge %0d, STALE fell at edge %0d", trial, first_copy + 1, fresh + 1));
  endtask

  // CONFIGURATION AND REGISTER ACCESS
  task automatic run_config();
    int long_case;
    int short_case;
    logic [31:0] data;
    logic [31:0] status;
    load_case("plain_2048_k1500", long_case);
    load_case("plain_64_k40", short_case);
    bring_up(2, 80, 10);

    // register map
    expect_read(REG_ID, ID_VALUE, "ID");
    reg_write(REG_ID, 32'h0);
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_read(REG_START, 32'h0, "START reads 0");
    expect_read(REG_RELEASE, 32'h0, "RELEASE reads 0");
    expect_error(1'b0, 12'h02C, 32'h0, "unmapped address");
    expect_error(1'b1, 12'h3FC, 32'h0, "unmapped address");
    expect_error(1'b0, 12'hC00, 32'h0, "unmapped address");
    expect_error(1'b1, 12'hFFC, 32'h0, "unmapped address");
    expect_error(1'b0, 12'h006, 32'h0, "misaligned address");
    ahb_begin();
    ahb_push_read(REG_STATUS);
    ahb_list[0].size = 3'd1;
    ahb_push_write(REG_IRQ_ENABLE, 32'h1);
    ahb_list[1].size = 3'd0;
    ahb_run();
    if (!ahb_list[0].error || !ahb_list[1].error)
      fail("halfword read or byte write got OKAY, expected ERROR");
    expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a refused byte write");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(REG_IRQ_ENABLE, 32'h7FF, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_DEC_CFG, 32'hFFFF_FFFF);
    expect_read(REG_DEC_CFG, 32'h13F, "DEC_CFG");
    expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a DEC_CFG write");

    // only NONSEQ and SEQ with hready high are transfers
    ahb_raw_write(2'b00, REG_DEC_CFG, 32'h0000_0107, 1);
    ahb_raw_write(2'b01, REG_DEC_CFG, 32'h0000_0107, 1);
    expect_read(REG_DEC_CFG, 32'h13F, "DEC_CFG after IDLE and BUSY transfers");
    other_slave_wait = 1'b1;
    ahb_raw_write(2'b10, REG_DEC_CFG, 32'h0000_0107, 3);
    other_slave_wait = 1'b0;
    expect_read(REG_DEC_CFG, 32'h13F, "DEC_CFG after an address phase with hready low");
    ahb_raw_write(2'b11, REG_DEC_CFG, 32'h0000_0107, 1);
    expect_read(REG_DEC_CFG, 32'h107, "DEC_CFG after a SEQ transfer");

    // invalid load commands and START configurations
    expect_error(1'b1, REG_LOAD, load_word(3, 8, 0), "LOAD with KIND 3");
    expect_error(1'b1, REG_LOAD, load_word(KIND_PLAIN, 5, 0), "plain LOAD with LOG2N 5");
    expect_error(1'b1, REG_LOAD, load_word(KIND_PLAIN, 12, 0), "plain LOAD with LOG2N 12");
    expect_error(1'b1, REG_LOAD, load_word(KIND_NEW, 11, 0), "new LOAD with LOG2N 11");
    expect_error(1'b1, REG_LOAD, load_word(KIND_RETX, 11, 0), "retransmission LOAD with LOG2N 11");
    reg_write(REG_DEC_CFG, cfg_word(5, 0, 0, 0));
    expect_error(1'b1, REG_START, 32'h1, "START with LOG2N 5");
    reg_write(REG_DEC_CFG, cfg_word(11, 1, 0, 0));
    expect_error(1'b1, REG_START, 32'h1, "START with LOG2N 11 and UPPER");
    reg_write(REG_DEC_CFG, cfg_word(9, 1, 1, 0));
    expect_error(1'b1, REG_START, 32'h1, "START with UPPER and HARQ");
    reg_write(REG_DEC_CFG, cfg_word(6, 0, 1, 0));
    expect_error(1'b1, REG_START, 32'h1, "START with HARQ and LOG2N 6");
    expect_status((32'h1 << ST_START_PENDING) | (32'h1 << ST_RUNNING), 32'h0, "nothing started");

    // configuration written in the cycle after START
    write_maps(long_case);
    post_load(long_case, 0);
    expect_read(REG_LOAD, load_word(KIND_PLAIN, 11, 0), "LOAD reads the last command");
    stream_step(long_case);
    ahb_begin();
    ahb_push_write(REG_DEC_CFG, cfg_word(11, 0, 0, 0));
    ahb_push_write(REG_START, 32'h1);
    ahb_push_write(REG_DEC_CFG, cfg_word(6, 0, 0, 1));
    ahb_push_write(REG_DEC_CFG, cfg_word(7, 1, 0, 1));
    ahb_run();
    foreach (ahb_list[i])
      if (ahb_list[i].error)
        fail($sformatf("transfer %0d of DEC_CFG, START, DEC_CFG got ERROR", i));
    expect_frame(long_case, 0);
    record_start(long_case, 0);

    // accesses during the decode: windows refused, registers served
    read_status(status);
    if (!status[ST_BUSY])
      fail($sformatf("STATUS 0x%08h right after START, BUSY expected", status));
    expect_error(1'b0, WIN_SCHED, 32'h0, "window read during a decode");
    expect_error(1'b1, WIN_SCHED, 32'hDEAD_BEEF, "window write during a decode");
    expect_error(1'b1, WIN_BTYPE + 12'h004, 32'hDEAD_BEEF, "window write during a decode");
    reg_read(REG_RESULT, data);
    reg_read(REG_DEC_CYCLES, data);
    reg_read(REG_FRAMES, data);
    expect_read(REG_DEC_CFG, cfg_word(7, 1, 0, 1), "DEC_CFG written after START");
    wait_finished(1, 20000.0);
    expect_read(WIN_SCHED, sched_mem[256 * steps[long_case].image], "SCHED[0] after a refused write");
    expect_read(WIN_BTYPE + 12'h004, btype_mem[256 * steps[long_case].image + 1], "BTYPE[1] after a refused write");

    // interrupt line
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_DONE);
    clear_irq(32'h7FF);
    ahb_cycles(2);
    if (irq_at_edge !== 1'b0)
      fail("irq high with IRQ_STATUS cleared");
    post_load(long_case + 1, 1);
    stream_step(long_case + 1);
    start_step(long_case + 1, 1);
    fork
      begin
        real start;
        start = $realtime;
        while (irq_at_edge !== 1'b1 && $realtime - start < 5000.0)
          hclk_edge();
        if (irq_at_edge !== 1'b1)
          fail("irq did not rise on DONE");
      end
    join
    wait_finished(2, 20000.0);
    clear_irq(32'h1 << IRQ_DONE);
    ahb_cycles(2);
    if (irq_at_edge !== 1'b0)
      fail("irq still high after DONE was cleared");
    wait_output_drained(20000);
    wait_status(32'h1 << ST_STALE, 32'h0, 2000.0, "status copy");
    expect_irq(IRQ_DELIVERED, 1'b1, "DELIVERED after the last beat");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // a third load command while two wait is refused
    write_maps(short_case);
    post_load(short_case, 0);
    post_load(short_case + 1, 1);
    expect_status((32'h1 << ST_LOAD_ACTIVE) | (32'h1 << ST_LOAD_QUEUED),
                  (32'h1 << ST_LOAD_ACTIVE) | (32'h1 << ST_LOAD_QUEUED), "two load commands queued");
    refused_load(KIND_PLAIN, 6, 0, "third load command");
    stream_step(short_case);
    stream_step(short_case + 1);
    start_step(short_case, 0);
    start_next(short_case + 1, 1);
    wait_finished(4, 20000.0);
    load_against_last_beat(short_case);
  endtask

  // A third load command against the last beat of the active codeword, which is sent
  // later at each step until the command is refused twice. On the way the command
  // reaches the queue in the cycle that the active command leaves it. A
  // command written after the last beat was taken finds one command queued and must be
  // taken. One that arrives while both are queued is refused and takes no codeword.
  task automatic load_against_last_beat(input int step_index);
    int taken_count;
    int refused_count;
    taken_count = 0;
    refused_count = 0;
    for (int delay = 0; delay < 40 && refused_count < 2; delay++) begin
      real last_taken;
      real load_written;
      logic [31:0] flags;
      clear_irq(32'h1 << IRQ_LOAD_ERR);
      post_load(step_index, 0);
      post_load(step_index + 1, 1);
      start_step(step_index, 0);
      llr_partial = 1'b1;
      llr_send(steps[step_index].llr_first, steps[step_index].beats - 1);
      llr_partial = 1'b0;
      // the command channel is idle again after the START
      ahb_cycles(10);
      fork
        reg_write(REG_LOAD, load_word(KIND_PLAIN, steps[step_index].log2n, 0));
        begin
          do
            hclk_edge();
          while (!(address_phase_at_edge && haddr_at_edge === REG_LOAD));
          load_written = $realtime;
        end
        begin
          dec_cycles(delay);
          llr_send(steps[step_index].llr_first + steps[step_index].beats - 1, 1);
          last_taken = $realtime;
        end
      join
      wait_status(32'h1 << ST_STALE, 32'h0, 2000.0, "status copy after LOAD");
      read_irq(flags);
      if (flags[IRQ_LOAD_ERR]) begin
        refused_count++;
        if (last_taken < load_written - ahb_period)
          fail($sformatf("load command written %0.1f ns after the last beat was taken got LOAD_ERR",
                         load_written - ahb_period - last_taken));
      end else begin
        taken_count++;
        loads_posted++;
      end
      stream_step(step_index + 1);
      start_next(step_index + 1, 1);
      if (!flags[IRQ_LOAD_ERR]) begin
        stream_step(step_index);
        start_next(step_index, 0);
      end
      wait_finished(started_steps.size(), 20000.0);
    end
    note($sformatf("third load command taken %0d times, refused %0d times", taken_count, refused_count));
    if (taken_count == 0 || refused_count == 0)
      fail("the sweep never crossed the last row's write");
  endtask

  // BACKPRESSURE ON BOTH STREAMS
  task automatic run_stream();
    int coded;
    int order[$];
    int slots[$];
    logic [31:0] status;
    load_case("rate_half_2048", coded);
    bring_up(2, 30, 40);
    write_maps(coded);

    // random gaps on both streams
    for (int i = 0; i < 4; i++) begin
      order.push_back(coded + i);
      slots.push_back(i % 2);
    end
    run_steps(order, slots, 1'b1, 2);
    wait_output_drained(20000);

    // full-rate drain while the next decode gathers, and a codeword without llr_last
    dec_ready_mode = 1;
    llr_gap_percent = 0;
    run_steps('{coded + 4, coded + 5, coded + 6}, '{0, 1, 0}, 1'b1, 2);
    llr_drop_last = 1'b1;
    clear_irq(32'h7FF);
    run_steps('{coded + 7}, '{1}, 1'b1, 1);
    llr_drop_last = 1'b0;
    expect_irq(IRQ_STREAM_ERR, 1'b1, "STREAM_ERR for a missing llr_last");
    wait_output_drained(20000);

    // an early llr_last ends its codeword, and the next beat starts the next codeword
    clear_irq(32'h7FF);
    post_load(coded + 2, 0);
    post_load(coded + 3, 1);
    llr_early_last = 100;
    stream_step(coded + 2);
    llr_early_last = -1;
    stream_step(coded + 3);
    expect_irq(IRQ_STREAM_ERR, 1'b1, "STREAM_ERR for an early llr_last");
    frame_known = 1'b0;
    start_next(coded + 2, 0);
    frame_known = 1'b1;
    start_next(coded + 3, 1);
    wait_finished(started_steps.size(), 20000.0);
    wait_output_drained(20000);

    // output held: two frames fill the buffer and a third START waits
    dec_ready_mode = 0;
    post_load(coded + 6, 0);
    post_load(coded + 7, 1);
    stream_step(coded + 6);
    stream_step(coded + 7);
    start_step(coded + 6, 0);
    start_next(coded + 7, 1);
    wait_finished(started_steps.size(), 20000.0);
    post_load(coded + 1, 0);
    stream_step(coded + 1);
    start_step(coded + 1, 0);
    dec_cycles(3000);
    expect_status((32'h1 << ST_START_PENDING) | ST_HALF_MASK, (32'h1 << ST_START_PENDING) | ST_HALF_MASK,
                  "third START pending while the output is held");
    reg_read(REG_FRAMES, status);
    if (int'(16'(int'(status[15:0]) - frames_base)) != started_steps.size() - 1)
      fail($sformatf("FRAMES 0x%08h: a decode ran with both buffer halves full", status));
    refused_start(coded, 1, "START while one is pending");
    dec_ready_mode = 1;
    wait_finished(started_steps.size(), 20000.0);
    wait_output_drained(20000);

    // each frame's last beat waits: its half stays reserved until that beat is taken
    dec_ready_mode = 3;
    post_load(coded + 2, 0);
    post_load(coded + 3, 1);
    stream_step(coded + 2);
    stream_step(coded + 3);
    start_next(coded + 2, 0);
    start_next(coded + 3, 1);
    wait_finished(started_steps.size(), 20000.0);
    post_load(coded + 4, 0);
    stream_step(coded + 4);
    start_next(coded + 4, 0);
    dec_cycles(2000);
    expect_status((32'h1 << ST_START_PENDING) | ST_HALF_MASK, (32'h1 << ST_START_PENDING) | ST_HALF_MASK,
                  "START pending while last beats wait");
    dec_ready_mode = 1;
    wait_finished(started_steps.size(), 20000.0);
  endtask

  // SCHEDULE ERRORS
  // The model's case (a source needed inside its own node), then a type code of 9, a gap,
  // a tiled decode without END, word 255 without END, a first transmission that stops on
  // an error and so is not held, a node longer than the code, a RATE1 node of 128, a
  // RATE0 node of 128 with pc, a pc field that disagrees with the types and a 513th
  // copied bit.
  task automatic run_sched_error();
    int first;
    load_case("tb_sched_error", first);
    bring_up(2, 70, 10);
    clear_irq(32'h7FF);
    run_steps('{first}, '{0}, 1'b0, 1);
    expect_irq(IRQ_SCHED_ERR, 1'b1, "SCHED_ERR");
    expect_irq(IRQ_CRC_FAIL, 1'b1, "CRC_FAIL with a schedule error");
    run_steps('{first + 1}, '{0}, 1'b0, 1);
    for (int i = 2; first + i < steps.size(); i++) begin
      clear_irq(32'h7FF);
      run_steps('{first + i}, '{steps[first + i].slot}, 1'b0, 1);
      expect_irq(IRQ_SCHED_ERR, 1'b1, $sformatf("SCHED_ERR of step %0d", i));
    end
    expect_irq(IRQ_HOLD, 1'b0, "no hold after a schedule error");
    expect_status(32'h1 << ST_HELD, 32'h0, "no hold after a schedule error");
  endtask

  // CODE LENGTHS
  // Each codeword streams in while a decode of another length runs, with every -127
  // of the stream sent as -128.
  task automatic run_lengths();
    int sizes;
    int first;
    int order[$];
    int slots[$];
    string coded[7] = '{"plain_64_k40", "plain_2048_k1500", "plain_128_k64", "plain_1024_k700",
                        "plain_256_k160", "plain_1024_k200", "plain_512_k256"};
    load_case("random_sizes", sizes);
    order = '{sizes + 5, sizes + 0, sizes + 4, sizes + 1, sizes + 3, sizes + 2};
    foreach (coded[i]) begin
      load_case(coded[i], first);
      order.push_back(first);
    end
    load_case("random_harq_1024", first);
    order.push_back(first);
    load_case("plain_512_k256", first);
    order.push_back(first + 1);
    foreach (order[i])
      slots.push_back(i % 2);
    bring_up(2, 80, 10);
    llr_send_minus_128 = 1'b1;
    run_steps(order, slots, 1'b1, 2);
    // Every codeword of this run ends on its llr_last at its last beat, 64 to 2,048 bits.
    expect_irq(IRQ_STREAM_ERR, 1'b0, "no STREAM_ERR for codewords of every length that end on llr_last");
    reg_write(REG_RELEASE, 32'h1);
    held_slot = -1;
    expect_status(32'h1 << ST_HELD, 32'h0, "RELEASE after the first transmission");
  endtask

  // POWER HANDSHAKE
  task automatic run_power();
    int coded;
    logic [31:0] cycles_before;
    logic [31:0] cycles_after;
    load_case("rate_half_2048", coded);
    dec_ready_mode = 2;
    dec_ready_percent = 60;
    llr_gap_percent = 10;

    // reset with the request high: the block stays asleep and acknowledges
    power_up(1'b1);
    sleep_request();
    wait_status((32'h1 << ST_DEC_RESET) | (32'h1 << ST_STALE) | ST_POWER_MASK, POWER_ASLEEP << 4, 3000.0,
                "asleep after reset with the request high");
    count_from_here();

    // loader and windows work while asleep, START is refused
    write_maps(coded);
    post_load(coded, 0);
    stream_step(coded);
    wait_status(32'h1 << ST_SLOT_LOADED, 32'h1 << ST_SLOT_LOADED, 3000.0, "codeword loaded while asleep");
    refused_start(coded, 0, "START while asleep");

    // wake, and START in the first cycle after the acknowledge falls
    wake_request();
    ahb_begin();
    ahb_push_write(REG_DEC_CFG, cfg_word(11, 0, 0, 0));
    ahb_push_write(REG_START, 32'h1);
    ahb_run(1'b1);
    expect_frame(coded, 0);
    record_start(coded, 0);
    wait_finished(1, 20000.0);
    expect_irq(IRQ_START_ERR, 1'b0, "START right after the acknowledge fell");
    expect_irq(IRQ_POWER, 1'b1, "POWER flag after the wake");

    // sleep request during a decode: START refused while sleeping, the decode finishes
    post_load(coded + 1, 1);
    stream_step(coded + 1);
    post_load(coded + 2, 0);
    stream_step(coded + 2);
    start_step(coded + 1, 1);
    wait_status(32'h1 << ST_RUNNING, 32'h1 << ST_RUNNING, 5000.0, "decode running");
    hclk_edge();
    pwr_sleep_req <= 1'b1;
    wait_status(ST_POWER_MASK, POWER_SLEEPING << 4, 2000.0, "sleeping while the decode runs");
    refused_start(coded + 2, 0, "START while sleeping");
    sleep_request();
    wait_finished(2, 20000.0);
    wait_output_drained(20000);

    // a START pending through sleep and wake
    wake_request();
    wait_status(ST_POWER_MASK, POWER_AWAKE << 4, 2000.0, "awake");
    post_load(coded + 3, 1);
    start_step(coded + 2, 0);
    wait_status((32'h1 << ST_START_PENDING) | (32'h1 << ST_STALE), 32'h0, 5000.0, "START launched");
    start_step(coded + 3, 1);
    sleep_request();
    stream_step(coded + 3);
    expect_status((32'h1 << ST_START_PENDING) | ST_POWER_MASK, (32'h1 << ST_START_PENDING) | (POWER_ASLEEP << 4),
                  "START pending while asleep");
    wake_request();
    wait_finished(4, 20000.0);

    // repeated sleep and wake, each START right after the acknowledge falls
    for (int i = 4; i < 8; i++) begin
      post_load(coded + i, i % 2);
      stream_step(coded + i);
      sleep_request();
      ahb_cycles(random_below(20));
      wake_request();
      ahb_begin();
      ahb_push_write(REG_DEC_CFG, cfg_word(11, 0, 0, i % 2));
      ahb_push_write(REG_START, 32'h1);
      ahb_run(1'b1);
      expect_frame(coded + i, i % 2);
      record_start(coded + i, i % 2);
      wait_finished(i + 1, 20000.0);
      expect_irq(IRQ_START_ERR, 1'b0, "START right after the acknowledge fell");
    end

    // A sleep longer than the range of the cycle counter, which holds at 65,535 until the
    // next launch restarts it. The same codeword then takes as many cycles as before.
    reg_read(REG_DEC_CYCLES, cycles_before);
    post_load(coded + 7, 1);
    stream_step(coded + 7);
    wait_output_drained(20000);
    pause_watch();
    sleep_request();
    ahb_cycles(27000);
    wake_request();
    start_step(coded + 7, 1);
    wait_finished(9, 20000.0);
    reg_read(REG_DEC_CYCLES, cycles_after);
    if (cycles_after[15:0] !== cycles_before[15:0])
      fail($sformatf("DEC_CYCLES %0d after a sleep of 67 us, %0d for the same codeword before",
                     cycles_after[15:0], cycles_before[15:0]));
  endtask

  // PROTOCOL MODEL COUNTEREXAMPLES
  // One scenario for each directed run of the protocol models, in sequence on one
  // block. M6 and C3 run in +test=stream and in the reset runs.

  // A load command the block refuses after it is taken with OKAY: its codeword's
  // beats are still taken and dropped.
  task automatic refused_drain_load(input int step_index, input int slot);
    reg_write(REG_LOAD, load_word(steps[step_index].kind, $clog2(steps[step_index].length), slot));
    loads_posted++;
  endtask

  // Each scenario starts from both resets, so that one miss does not spill into the next.
  task automatic scenario(input string name);
    note($sformatf("scenario %s", name));
    fresh_block();
    clear_irq(32'h7FF);
  endtask

  // +scenario=NAME runs one scenario alone, to repeat a miss.
  function automatic bit picked(input string name);
    string only;
    return !$value$plusargs("scenario=%s", only) || only == name;
  endfunction

  // Cases of the scenarios
  int model_harq;
  int model_random;
  int model_pair;
  int short_code;
  int wide_code;
  int mid_code;
  int tiny;
  int coded_model;

  // M1: a queued load whose slot is held meanwhile is refused and its codeword dropped
  task automatic model_load_refused_drain();
    scenario("load_refused_drain (M1)");
    write_maps(model_harq);
    post_load(model_harq, 0);
    stream_step(model_harq);
    start_step(model_harq, 0);
    wait_status(32'h1 << ST_RUNNING, 32'h1 << ST_RUNNING, 5000.0, "first transmission running");
    refused_drain_load(short_code, 0);
    post_load(wide_code, 1);
    fork
      begin
        stream_step(short_code);
        stream_step(wide_code);
      end
    join_none
    wait_finished(started_steps.size(), 20000.0);
    wait_status(32'h1 << (ST_SLOT_LOADED + 1), 32'h1 << (ST_SLOT_LOADED + 1), 5000.0,
                "codeword after the refused one loaded into slot 1");
    expect_irq(IRQ_LOAD_ERR, 1'b1, "load into a slot held meanwhile");
    write_maps(wide_code);
    start_step(wide_code, 1);
    wait_finished(started_steps.size(), 20000.0);
    reg_write(REG_RELEASE, 32'h1);
    held_slot = -1;
    expect_status(32'h1 << ST_HELD, 32'h0, "hold released");
  endtask

  // M2 and C1: a load into a loaded slot with no START for it is refused
  task automatic model_load_unstarted_slot();
    scenario("load_unstarted_slot (M2, C1)");
    write_maps(tiny);
    post_load(mid_code, 1);
    refused_drain_load(mid_code + 1, 1);
    start_step(tiny, 0);
    stream_step(mid_code);
    dec_cycles(100);
    expect_irq(IRQ_LOAD_ERR, 1'b1, "second load into a loaded slot without a START");
    stream_step(mid_code + 1);
    post_load(tiny, 0);
    stream_step(tiny);
    wait_finished(started_steps.size(), 20000.0);
    write_maps(mid_code);
    start_step(mid_code, 1);
    wait_finished(started_steps.size(), 20000.0);
  endtask

  // M3: RELEASE refuses the retransmission still queued for the held slot, so it never
  // joins a codeword held later in that slot
  task automatic model_release_queued_retx();
    scenario("release_queued_retx (M3)");
    write_maps(model_random + 2);
    post_load(model_random + 2, 1);
    stream_step(model_random + 2);
    start_step(model_random + 2, 1);
    wait_finished(started_steps.size(), 20000.0);
    expect_status((32'h1 << ST_HELD) | (32'h1 << ST_HELD_SLOT), (32'h1 << ST_HELD) | (32'h1 << ST_HELD_SLOT),
                  "first transmission held in slot 1");

    // a codeword for slot 0 is announced first, so the retransmission command queues
    post_load(tiny, 0);
    clear_irq(32'h7FF);
    refused_drain_load(model_random + 3, 1);
    reg_write(REG_RELEASE, 32'h1);
    held_slot = -1;
    stream_step(tiny);
    stream_step(model_random + 3);
    expect_irq(IRQ_LOAD_ERR, 1'b1, "retransmission queued behind a RELEASE");

    // a later failure held in slot 1 keeps its own LLRs
    write_maps(model_pair);
    post_load(model_pair, 1);
    stream_step(model_pair);
    start_step(model_pair, 1);
    wait_finished(started_steps.size(), 20000.0);
    write_maps(model_pair + 1);
    post_load(model_pair + 1, 1);
    stream_step(model_pair + 1);
    start_step(model_pair + 1, 1);
    wait_finished(started_steps.size(), 20000.0);
  endtask

  // M4: a second retransmission command for one hold is refused and the first kept,
  // and so is one with no hold at all
  task automatic model_retx_second();
    scenario("retx_second (M4)");
    write_maps(model_pair);
    post_load(model_pair, 1);
    stream_step(model_pair);
    start_step(model_pair, 1);
    wait_finished(started_steps.size(), 20000.0);
    post_load(model_pair + 1, 1);
    stream_step(model_pair + 1);
    clear_irq(32'h7FF);
    refused_drain_load(model_pair + 1, 1);
    stream_step(model_pair + 1);
    expect_irq(IRQ_LOAD_ERR, 1'b1, "second retransmission for one hold");
    write_maps(model_pair + 1);
    start_step(model_pair + 1, 1);
    wait_finished(started_steps.size(), 20000.0);
    clear_irq(32'h7FF);
    refused_drain_load(model_pair + 1, 1);
    stream_step(model_pair + 1);
    expect_irq(IRQ_LOAD_ERR, 1'b1, "retransmission with no hold");
    expect_status(32'h1 << ST_HELD, 32'h0, "no hold after a refused retransmission");
  endtask

  // M5: a window write in any of the 21 hclk cycles after START is refused
  task automatic model_window_after_start();
    logic [31:0] original;
    scenario("window_after_start (M5)");
    write_maps(tiny);
    original = sched_mem[256 * steps[tiny].image];
    for (int gap = 0; gap <= 20; gap++) begin
      post_load(tiny + gap % 2, gap % 2);
      stream_step(tiny + gap % 2);
      ahb_begin();
      ahb_push_write(REG_DEC_CFG, cfg_word(6, 0, 0, gap % 2));
      ahb_push_write(REG_START, 32'h1);
      repeat (gap)
        ahb_push_gap();
      ahb_push_write(WIN_SCHED, ~original);
      ahb_run();
      if (ahb_list[0].error || ahb_list[1].error)
        fail("DEC_CFG or START got ERROR");
      if (!ahb_list[ahb_list.size() - 1].error)
        fail($sformatf("window write %0d cycles after START got OKAY", gap));
      expect_frame(tiny + gap % 2, gap % 2);
      record_start(tiny + gap % 2, gap % 2);
      wait_finished(started_steps.size(), 20000.0);
    end
    expect_read(WIN_SCHED, original, "schedule word 0 after the refused writes");
  endtask

  // M7: hresetn while the sequencer waits for a decode to end before sleeping
  task automatic model_hreset_sleeping();
    scenario("hreset_sleeping (M7)");
    write_maps(coded_model);
    post_load(coded_model, 0);
    stream_step(coded_model);
    start_step(coded_model, 0);
    wait_status(32'h1 << ST_RUNNING, 32'h1 << ST_RUNNING, 5000.0, "decode running");
    hclk_edge();
    pwr_sleep_req <= 1'b1;
    wait_status(ST_POWER_MASK, POWER_SLEEPING << 4, 2000.0, "sleeping while the decode runs");
    pause_watch();
    hclk_edge();
    ahb_reset(6);
    sleep_request();
    wait_status((32'h1 << ST_STALE) | ST_POWER_MASK, POWER_ASLEEP << 4, 2000.0, "asleep after hresetn");
    wait_finished(started_steps.size(), 20000.0);
    wake_request();
    firmware_ready(1'b0);
  endtask

  // M8: rst_dec_n and a request rising close together, every offset within 5 hclk cycles
  task automatic model_rst_dec_awake_request();
    scenario("rst_dec_awake_request (M8)");
    for (int offset = -5; offset <= 5; offset++) begin
      pause_watch();
      hclk_edge();
      fork
        begin
          if (offset > 0)
            ahb_cycles(offset);
          dec_reset(12);
        end
        begin
          if (offset < 0)
            ahb_cycles(-offset);
          pwr_sleep_req <= 1'b1;
        end
      join
      sleep_request();
      wait_status((32'h1 << ST_DEC_RESET) | (32'h1 << ST_STALE) | ST_POWER_MASK, POWER_ASLEEP << 4, 2000.0,
                  "asleep after a clk_dec reset and a request");
      wake_request();
      firmware_ready(1'b1);
      forget_decodes();
    end
  endtask

  // M9 and C4: the acknowledge falls only when the core is awake, START at the fall
  task automatic model_wake_ack_order();
    scenario("wake_ack_order (M9, C4)");
    write_maps(tiny);
    post_load(tiny, 0);
    stream_step(tiny);
    sleep_request();
    wake_request();
    ahb_begin();
    ahb_push_write(REG_DEC_CFG, cfg_word(6, 0, 0, 0));
    ahb_push_write(REG_START, 32'h1);
    ahb_run(1'b1);
    expect_frame(tiny, 0);
    record_start(tiny, 0);
    expect_status(ST_POWER_MASK, POWER_AWAKE << 4, "awake after the acknowledge fell");
    wait_finished(started_steps.size(), 20000.0);
    expect_irq(IRQ_START_ERR, 1'b0, "START as the acknowledge fell");
  endtask

  // C5: a codeword streams at full rate into slot 1 while slot 0 starts its decode
  task automatic model_core_read_priority();
    int waits_before;
    scenario("core_read_priority (C5)");
    write_maps(coded_model);
    llr_gap_percent = 0;
    post_load(coded_model + 1, 0);
    stream_step(coded_model + 1);
    post_load(coded_model + 2, 1);
    start_step(coded_model + 1, 0);
    waits_before = llr_wait_cycles;
    stream_step(coded_model + 2);
    note($sformatf("llr_ready low in %0d cycles of the stream", llr_wait_cycles - waits_before));
    start_next(coded_model + 2, 1);
    wait_finished(started_steps.size(), 20000.0);
  endtask

  task automatic run_models();
    load_case("harq_1024", model_harq);
    load_case("random_harq_1024", model_random);
    load_case("harq_512", model_pair);
    load_case("plain_256_k160", short_code);
    load_case("plain_512_k256", wide_code);
    load_case("plain_128_k64", mid_code);
    load_case("plain_64_k40", tiny);
    load_case("rate_half_2048", coded_model);
    dec_ready_mode = 2;
    dec_ready_percent = 80;
    llr_gap_percent = 10;
    if (picked("load_refused_drain"))
      model_load_refused_drain();
    if (picked("load_unstarted_slot"))
      model_load_unstarted_slot();
    if (picked("release_queued_retx"))
      model_release_queued_retx();
    if (picked("retx_second"))
      model_retx_second();
    if (picked("window_after_start"))
      model_window_after_start();
    if (picked("hreset_sleeping"))
      model_hreset_sleeping();
    if (picked("rst_dec_awake_request"))
      model_rst_dec_awake_request();
    if (picked("wake_ack_order"))
      model_wake_ack_order();
    if (picked("core_read_priority"))
      model_core_read_priority();
  endtask

  // RANDOM MIX
  // Batches of decodes of random lengths and stream settings, with a sleep, a reset of
  // either domain or a HARQ pair drawn between batches.
  task automatic run_random();
    int pool[$];
    int pair;
    int first;
    string names[9] = '{"plain_64_k40", "plain_128_k64", "plain_256_k160", "plain_512_k256",
                        "plain_1024_k200", "plain_1024_k700", "plain_2048_k1500", "random_sizes",
                        "rate_half_2048"};
    foreach (names[i]) begin
      load_case(names[i], first);
      for (int step = first; step < steps.size(); step++)
        pool.push_back(step);
    end
    load_case("harq_512", pair);
    bring_up(2, 70, 20);
    for (int batch = 0; batch < 12; batch++) begin
      int order[$];
      int slots[$];
      int count;
      count = 1 + random_below(3);
      for (int i = 0; i < count; i++) begin
        order.push_back(pool[random_below(pool.size())]);
        slots.push_back((batch + i) % 2);
      end
      dec_ready_mode = 1 + random_below(2);
      dec_ready_percent = 20 + random_below(80);
      llr_gap_percent = random_below(60);
      run_steps(order, slots, random_below(2), 1 + random_below(2));
      case (random_below(5))
        0: begin
          sleep_request();
          ahb_cycles(random_below(40));
          wake_request();
          wait_status(ST_POWER_MASK, POWER_AWAKE << 4, 2000.0, "awake");
        end
        1: begin
          pause_watch();
          ahb_reset(2 + random_below(8));
          wait_status(32'h1 << ST_STALE, 32'h0, 2000.0, "status copy after hresetn");
          watch_results = 1'b1;
        end
        2: begin
          wait_output_drained(20000);
          pause_watch();
          dec_reset(random_below(20));
          forget_decodes();
          firmware_ready(1'b1);
        end
        3: begin
          run_steps('{pair}, '{1}, 1'b0, 1);
          run_steps('{pair + 1}, '{1}, 1'b0, 1);
        end
        default: ;
      endcase
    end
  endtask

  // WAKE WITH A RESET
  // One wake an offset: a rst_dec_n pulse of the minimum width at each clk_dec cycle from
  // the request's fall to past the acknowledge's fall, then hresetn at each hclk cycle,
  // then both. After a reset of one domain, pwr_sleep_ack falls only once the block is
  // awake: a START in the first hclk cycle the bus allows is taken, its decode is
  // bit-exact and STATUS reads awake. After every wake the acknowledge is low and the
  // block awake.
  localparam int DEC_PULSE_CYCLES = 2;
  localparam int AHB_PULSE_CYCLES = 2;
  localparam int ACK_LAG_HCLK = 4;
  localparam int POWER_UP_HCLK = 16;

  // Order of the reset and the acknowledge's fall in one wake
  localparam int WAKE_RESET_FIRST = 0;
  localparam int WAKE_RACE = 1;
  localparam int WAKE_ACK_FIRST = 2;

  int wake_counts[3];

  // DEC_CFG and START from the cycle the caller woke in
  task automatic start_at_once(input int step_index, input int slot, input string what);
    ahb_begin();
    ahb_push_write(REG_DEC_CFG, cfg_word(steps[step_index].log2n, 0, 0, slot));
    ahb_push_write(REG_START, 32'h1);
    ahb_run(1'b1);
    if (ahb_list[0].error) begin
      fail($sformatf("%s: DEC_CFG in the first cycle after pwr_sleep_ack fell got ERROR", what));
      return;
    end
    if (ahb_list[1].error) begin
      fail($sformatf("%s: START in the first cycle after pwr_sleep_ack fell got ERROR", what));
      return;
    end
    expect_frame(step_index, slot);
    record_start(step_index, slot);
  endtask

  // The START at the acknowledge's fall is accepted and its decode is bit-exact. A clk_dec
  // reset emptied the slot, so the codeword is then loaded behind the START.
  task automatic judge_start(input int step_index, input int slot, input bit load_after, input string what);
    logic [31:0] status;
    logic [31:0] flags;
    wait_status(32'h1 << ST_STALE, 32'h0, 2000.0, "status copy after START");
    read_status(status);
    read_irq(flags);
    if (flags[IRQ_START_ERR] || (status & (ST_POWER_MASK | (32'h1 << ST_DEC_RESET))) != 32'h0) begin
      fail($sformatf("%s: START after pwr_sleep_ack fell refused, STATUS 0x%08h, IRQ_STATUS 0x%08h",
                     what, status, flags));
      return;
    end
    if (load_after) begin
      post_load(step_index, slot);
      stream_step(step_index);
    end
    wait_finished(started_steps.size(), 5000.0);
    wait_output_drained(2000);
  endtask

  // The handshake ends awake with the acknowledge low, and a decode runs if none did.
  task automatic judge_after(input int step_index, input int slot, input bit decode, input bit load_needed,
                             input string what);
    if (ack_at_edge !== 1'b0)
      fail($sformatf("%s: pwr_sleep_ack %b after the wake", what, ack_at_edge));
    expect_status(ST_POWER_MASK | (32'h1 << ST_DEC_RESET), 32'h0, what);
    if (!decode)
      return;
    if (load_needed) begin
      post_load(step_index, slot);
      fork
        stream_step(step_index);
      join_none
    end
    start_step(step_index, slot);
    wait_finished(started_steps.size(), 5000.0);
    wait_output_drained(2000);
  endtask

  // rst_dec_n low for the minimum width, off the clock edges. The reset empties the slots
  // and the loader and clears FRAMES, so the bench starts its counts afresh.
  real dec_pulse_fell = -1.0;

  task automatic dec_pulse();
    #(0.31 * dec_period);
    rst_dec_n = 1'b0;
    dec_pulse_fell = $realtime;
    llr_generation++;
    loads_posted = 0;
    codewords_taken = 0;
    forget_decodes();
    frames_base = 0;
    delivered_base = 0;
    delivered_counted = dec_frames_checked;
    repeat (DEC_PULSE_CYCLES)
      dec_edge();
    #(0.43 * dec_period);
    rst_dec_n = 1'b1;
  endtask

  // Wakes without a reset, seen from the request's fall to the acknowledge seen low
  real wake_min_ns = 1.0e9;
  real wake_max_ns = 0.0;

  // One wake with rst_dec_n pulsed offset clk_dec cycles after the request falls. The
  // sequencer takes the reset at the third clk_dec edge that samples the pin low, and its
  // acknowledge reaches the pin up to ACK_LAG_HCLK cycles later and the bench one sample
  // after that. A START at the fall is judged when the reset reached the sequencer before
  // any wake could have ended, or when the acknowledge fell later than in any wake without
  // a reset. In between, the wake may have ended just ahead of the reset.
  task automatic wake_dec_reset(input int step_index, input int slot, input int offset);
    int outcome;
    real request_fell;
    real ack_lag;
    string what;
    what = $sformatf("rst_dec_n %0d cycles into the wake", offset);
    ack_lag = real'(ACK_LAG_HCLK + 1) * ahb_period + 3.0 * dec_period;
    pause_watch();
    clear_irq(32'h7FF);
    sleep_request();
    dec_pulse_fell = -1.0;
    outcome = WAKE_RESET_FIRST;
    hclk_edge();
    pwr_sleep_req <= 1'b0;
    request_fell = $realtime;
    fork
      begin
        repeat (offset)
          dec_edge();
        dec_pulse();
      end

      // the power controller and the firmware
      begin
        real start;
        start = $realtime;
        while (ack_at_edge !== 1'b0 && $realtime - start < 3000.0)
          hclk_edge();
        if (ack_at_edge !== 1'b0) begin
          fail($sformatf("%s: pwr_sleep_ack did not fall within 3 us", what));
        end else if (dec_pulse_fell < 0.0) begin
          outcome = WAKE_ACK_FIRST;
        end else if (dec_pulse_fell - request_fell >= wake_min_ns - ack_lag
                     && $realtime - request_fell <= wake_max_ns + ahb_period + dec_period) begin
          outcome = WAKE_RACE;
        end else begin
          start_at_once(step_index, slot, what);
        end
      end
    join
    wake_counts[outcome]++;
    if (outcome == WAKE_RESET_FIRST) begin
      judge_start(step_index, slot, 1'b1, what);
      judge_after(step_index, slot, 1'b0, 1'b0, what);
    end else begin
      firmware_ready(1'b1);
      judge_after(step_index, slot, 1'b1, 1'b1, what);
    end
    expect_irq(IRQ_DEC_RESET, 1'b1, what);
  endtask

  // One wake with hresetn pulsed offset hclk cycles after the request falls. The handshake
  // does not see hresetn, so a START right after the pulse is taken whatever the order.
  task automatic wake_ahb_reset(input int step_index, input int slot, input int offset);
    int outcome;
    bit ack_low;
    string what;
    what = $sformatf("hresetn %0d cycles into the wake", offset);
    clear_irq(32'h7FF);
    post_load(step_index, slot);
    stream_step(step_index);
    wait_status(32'h1 << (ST_SLOT_LOADED + slot), 32'h1 << (ST_SLOT_LOADED + slot), 2000.0, "codeword loaded");
    pause_watch();
    forget_decodes();
    count_from_here();
    sleep_request();
    outcome = WAKE_RESET_FIRST;
    ack_low = 1'b0;
    hclk_edge();
    pwr_sleep_req <= 1'b0;
    for (int edge_index = 0; edge_index < 1200; edge_index++) begin
      hclk_edge();
      if (edge_index == offset)
        hresetn <= 1'b0;
      if (edge_index == offset + AHB_PULSE_CYCLES)
        hresetn <= 1'b1;
      if (ack_at_edge === 1'b0 && !ack_low) begin
        ack_low = 1'b1;
        if (edge_index < offset)
          outcome = WAKE_ACK_FIRST;
      end
      // first cycle that both the acknowledge and the bus allow
      if (ack_low && edge_index >= offset + AHB_PULSE_CYCLES) begin
        start_at_once(step_index, slot, what);
        break;
      end
    end
    if (!ack_low)
      fail($sformatf("%s: pwr_sleep_ack did not fall within 3 us", what));
    wake_counts[outcome]++;
    judge_start(step_index, slot, 1'b0, what);
    judge_after(step_index, slot, 1'b0, 1'b0, what);
  endtask

  // One wake with both resets low together offset hclk cycles after the request falls,
  // for the power-up width. That is a new start of the handshake: the acknowledge may fall
  // before the block is awake, but never rises without a request, and the block wakes.
  task automatic wake_both_resets(input int step_index, input int slot, input int offset);
    string what;
    what = $sformatf("both resets %0d cycles into the wake", offset);
    wait_output_drained(2000);
    pause_watch();
    sleep_request();
    hclk_edge();
    pwr_sleep_req <= 1'b0;
    ahb_cycles(offset);
    hresetn <= 1'b0;
    rst_dec_n <= 1'b0;
    llr_generation++;
    loads_posted = 0;
    codewords_taken = 0;
    forget_decodes();
    ahb_cycles(POWER_UP_HCLK);
    hresetn <= 1'b1;
    #(0.37 * dec_period);
    rst_dec_n = 1'b1;
    firmware_ready(1'b1);
    judge_after(step_index, slot, 1'b1, 1'b1, what);
  endtask

  task automatic run_wake_reset();
    int tiny;
    int dec_offsets;
    int ahb_offsets;
    real request_fell;
    load_case("plain_64_k40", tiny);
    bring_up(1, 100, 0);
    write_maps(tiny);

    // wakes without a reset, from several phases of the two clocks
    pause_watch();
    for (int i = 0; i < 8; i++) begin
      real wake_ns;
      sleep_request();
      dec_cycles(random_below(3));
      hclk_edge();
      pwr_sleep_req <= 1'b0;
      request_fell = $realtime;
      wake_request();
      wake_ns = $realtime - request_fell;
      if (wake_ns < wake_min_ns)
        wake_min_ns = wake_ns;
      if (wake_ns > wake_max_ns)
        wake_max_ns = wake_ns;
    end
    note($sformatf("pwr_sleep_ack seen low %0.1f to %0.1f ns after the request fell", wake_min_ns, wake_max_ns));

    // rst_dec_n at each clk_dec cycle, up to 8 cycles after the acknowledge is seen low
    wake_counts = '{0, 0, 0};
    dec_offsets = int'($ceil(wake_max_ns / dec_period)) + 8;
    for (int offset = 0; offset <= dec_offsets; offset++)
      wake_dec_reset(tiny + offset % 2, offset % 2, offset);
    note($sformatf("rst_dec_n: %0d STARTs at the acknowledge's fall, %0d wakes racing it, %0d resets after it",
                   wake_counts[WAKE_RESET_FIRST], wake_counts[WAKE_RACE], wake_counts[WAKE_ACK_FIRST]));
    if (wake_counts[WAKE_RESET_FIRST] == 0)
      fail("no wake judged a START at the acknowledge's fall");

    // hresetn at each hclk cycle, up to 3 cycles after the acknowledge is seen low
    wake_counts = '{0, 0, 0};
    ahb_offsets = int'($ceil(wake_max_ns / ahb_period)) + 3;
    for (int offset = 0; offset <= ahb_offsets; offset++)
      wake_ahb_reset(tiny + offset % 2, offset % 2, offset);
    note($sformatf("hresetn: %0d pulses before the acknowledge's fall, %0d after it", wake_counts[WAKE_RESET_FIRST],
                   wake_counts[WAKE_ACK_FIRST]));

    // both resets at each hclk cycle
    for (int offset = 0; offset <= ahb_offsets; offset++)
      wake_both_resets(tiny + offset % 2, offset % 2, offset);

    // either pulse while asleep with the request high starts no wake
    pause_watch();
    sleep_request();
    dec_edge();
    dec_pulse();
    wait_status((32'h1 << ST_DEC_RESET) | (32'h1 << ST_STALE), 32'h0, 2000.0, "out of the clk_dec reset");
    hclk_edge();
    ahb_reset(AHB_PULSE_CYCLES);
    wait_status(32'h1 << ST_STALE, 32'h0, 2000.0, "status copy after hresetn");
    ahb_cycles(40);
    expect_status(ST_POWER_MASK, POWER_ASLEEP << 4, "asleep after both pulses with the request high");
    if (ack_at_edge !== 1'b1)
      fail("pwr_sleep_ack low after both pulses with the request high");
    wake_request();
    firmware_ready(1'b1);
    run_steps('{tiny}, '{0}, 1'b1, 1);
  endtask

  // RUN SELECTION
  // One process a run keeps each run's code apart for the compiler. +test=A,B runs A and
  // then B on one block, and B starts from both resets.
  string run_list[$];
  int    run_turn = 0;

  initial begin
    string tests;
    int from;
    $timeformat(-9, 3, "", 0);
    tests = test_name;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
    from = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        run_list.push_back(tests.substr(from, i - 1));
        from = i + 1;
      end
    end
    test_name = run_list[0];
    foreach (run_list[i])
      if (!(run_list[i] inside {"workload", "harq", "hold", "reset_dec", "reset_ahb", "config", "stream",
                                "sched_error", "lengths", "power", "models", "random", "wake_reset",
                                "load_queue", "queue_hold", "queue_reset_power", "hreset_command",
                                "dec_reset_read", "dec_reset_stream", "rate0_copied"}))
        fail($sformatf("unknown test %s", run_list[i]));
  end

  // Wait for a run's turn. A later run starts once the output of the one before has drained.
  task automatic take_turn(input string name, output bit mine);
    int index;
    index = -1;
    foreach (run_list[i])
      if (run_list[i] == name && index < 0)
        index = i;
    mine = (index >= 0);
    if (!mine)
      return;
    wait (run_turn == index);
    test_name = name;
    if (index > 0) begin
      wait_output_drained(20000);
      pause_watch();
      llr_generation++;
      forget_decodes();
      loads_posted = 0;
      codewords_taken = 0;
    end
  endtask

  task automatic end_turn();
    run_turn++;
    if (run_turn == run_list.size())
      finish_run();
  endtask

  initial begin
    bit mine;
    #0.001;
    take_turn("workload", mine);
    if (mine) begin
      run_workload();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("harq", mine);
    if (mine) begin
      run_harq();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("hold", mine);
    if (mine) begin
      run_hold();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("reset_dec", mine);
    if (mine) begin
      run_reset_dec();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("reset_ahb", mine);
    if (mine) begin
      run_reset_ahb();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("config", mine);
    if (mine) begin
      run_config();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("stream", mine);
    if (mine) begin
      run_stream();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("sched_error", mine);
    if (mine) begin
      run_sched_error();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("lengths", mine);
    if (mine) begin
      run_lengths();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("power", mine);
    if (mine) begin
      run_power();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("models", mine);
    if (mine) begin
      run_models();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("random", mine);
    if (mine) begin
      run_random();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #0.001;
    take_turn("wake_reset", mine);
    if (mine) begin
      run_wake_reset();
      end_turn();
    end
  end

  // Drain the output, then judge the run.
  task automatic finish_run();
    logic [31:0] frames;
    wait_output_drained(20000);
    pause_watch();

    // the status copy follows the last delivery within about 20 ns
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_FRAMES, frames);
      if (16'(int'(frames[31:16]) - delivered_base) == 16'(dec_frames_checked - delivered_counted))
        break;
    end
    if (16'(int'(frames[31:16]) - delivered_base) != 16'(dec_frames_checked - delivered_counted))
      fail($sformatf("FRAMES 0x%08h counts %0d frames delivered, the bench took %0d", frames,
                     16'(int'(frames[31:16]) - delivered_base), dec_frames_checked - delivered_counted));
    if (dec_frames_checked + frames_dropped != frame_serial)
      fail($sformatf("%0d of %0d expected frames checked, %0d dropped by resets", dec_frames_checked,
                     frame_serial, frames_dropped));
    note($sformatf("%0d frames, %0d beats checked, %0d results read, %0d not seen",
                   dec_frames_checked, dec_beats_checked, results_checked, results_missed));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", error_count);
    $finish;
  endtask
