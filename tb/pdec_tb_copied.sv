  // RATE-0 NODES OVER COPIED POSITIONS
  // The walk stops only on the listed schedule errors, so a rate-0 node may cover type-2 positions. It decides
  // them as 0 and writes them to the copy store at their ranks. Step 0 of the case is a plain N = 64 decode
  // with type 2 at positions 5, 6 and 7 only, all in rate-0 nodes, so its frame is three zero bits with a zero
  // CRC remainder. The other steps mix rate-0 nodes over copied and information bits with the nodes that the
  // patterns give, and PC-frozen bits read ranks of both.
  task automatic run_rate0_copied();
    int first;
    int errors_before;
    logic [31:0] status;
    load_case("tb_rate0_copied", first);
    if (steps[first].out_bits != 3 || steps[first].crc_ok != 1 || steps[first].out_words != 1 ||
        expect_mem[steps[first].out_first] !== 64'd0)
      fail("case tb_rate0_copied: step 0 must expect a frame of three zero bits with dec_crc_ok 1");
    bring_up(1, 100, 0);
    clear_irq(32'h7FF);

    // A decode that never ends fails here rather than at the watchdog, and the steps after it are not run.
    errors_before = error_count;
    for (int i = first; i < steps.size() && error_count == errors_before; i++) begin
      if (steps[i].image != loaded_image) begin
        wait_status(32'h1 << ST_BUSY, 32'h0, 2000.0, "BUSY before the maps");
        write_maps(i);
      end
      post_load(i, steps[i].slot);
      stream_step(i);
      start_step(i, steps[i].slot);
      wait_finished(started_steps.size(), 5000.0);
      if (error_count != errors_before) begin
        read_status(status);
        note($sformatf("step %0d of the case: STATUS 0x%08h", i - first, status));
      end else if (i == first)
        expect_irq(IRQ_DONE, 1'b1, "DONE after the decode of rate-0 nodes over copied positions");
    end
    wait_output_drained(2000);
  endtask

  initial begin
    bit mine;
    #0.001;
    take_turn("rate0_copied", mine);
    if (mine) begin
      run_rate0_copied();
      end_turn();
    end
  end
