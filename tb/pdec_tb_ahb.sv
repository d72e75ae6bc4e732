  // AHB TRANSFERS
  typedef struct packed {
    bit          write;
    bit          error;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
  } ahb_transfer_t;

  // A list entry with this size is a cycle without a transfer.
  localparam logic [2:0] AHB_GAP = 3'd7;

  ahb_transfer_t ahb_list[$];
  bit            ahb_lock = 1'b0;
  int            ahb_wait_limit = 2000;

  task automatic ahb_idle();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hsize <= 3'd2;
  endtask

  // Run ahb_list back to back, one address phase a cycle, results in place, and give
  // the bus back. The caller reads the results before it waits again.
  // With immediate set, the caller has just woken after an hclk edge and the first
  // address phase is driven at once. An ERROR does not cancel the next transfer.
  task automatic ahb_run(input bit immediate = 1'b0);
    int count;
    int next;
    int address_slot;
    int data_slot;
    int waits;
    bit sample;
    count = ahb_list.size();
    next = 0;
    address_slot = -1;
    data_slot = -1;
    waits = 0;
    sample = !immediate;
    while (next < count || address_slot >= 0 || data_slot >= 0) begin
      if (sample) begin
        hclk_edge();
        if (hready_at_edge !== 1'b1) begin
          waits++;
          if (waits > ahb_wait_limit) begin
            fail($sformatf("AHB hreadyout low for %0d cycles", waits));
            break;
          end
          continue;
        end
        if (data_slot >= 0) begin
          ahb_list[data_slot].rdata = hrdata_at_edge;
          ahb_list[data_slot].error = (hresp_at_edge === 1'b1);
          if (!ahb_list[data_slot].write && hresp_at_edge === 1'b0 && $isunknown(hrdata_at_edge))
            fail($sformatf("AHB read of 0x%03h returned unknown data", ahb_list[data_slot].addr));
          check_wait_states(ahb_list[data_slot], waits);
        end
        waits = 0;
      end
      sample = 1'b1;
      data_slot = address_slot;
      address_slot = -1;
      if (next < count) begin
        address_slot = next;
        next++;
      end
      if (address_slot >= 0 && ahb_list[address_slot].size == AHB_GAP) begin
        address_slot = -1;
      end
      if (address_slot >= 0) begin
        hsel <= 1'b1;
        htrans <= 2'b10;
        hwrite <= ahb_list[address_slot].write;
        haddr <= ahb_list[address_slot].addr;
        hsize <= ahb_list[address_slot].size;
        hburst <= 3'($urandom);
        hprot <= 4'($urandom);
      end else begin
        ahb_idle();
        haddr <= 12'($urandom);
      end
      if (data_slot >= 0 && ahb_list[data_slot].write)
        hwdata <= ahb_list[data_slot].wdata;
      else
        hwdata <= $urandom;
    end
    ahb_lock = 1'b0;
  endtask

  // Take the bus for one list of transfers, which ahb_run gives back
  task automatic ahb_begin();
    while (ahb_lock)
      hclk_edge();
    ahb_lock = 1'b1;
    ahb_list.delete();
  endtask

  // One write address phase driven by hand, held for cycles edges, then its data phase.
  // The bus must be idle and the target a simple register.
  task automatic ahb_raw_write(input logic [1:0] trans, input logic [11:0] addr, input logic [31:0] data,
                               input int cycles);
    ahb_begin();
    hsel <= 1'b1;
    htrans <= trans;
    hwrite <= 1'b1;
    haddr <= addr;
    hsize <= 3'd2;
    repeat (cycles)
      hclk_edge();
    ahb_idle();
    hwdata <= data;
    hclk_edge();
    ahb_lock = 1'b0;
  endtask

  // A write whose data phase hresetn cuts, behind an optional first write whose OKAY cycle
  // carries its address phase. Edges are counted from the write's address phase. hresetn is
  // first sampled low at edge reset_edge and stays low for reset_cycles edges. The master
  // keeps htrans at IDLE in reset, and with drive_bus set it drives reset_bus plus the edge
  // count (in bits 31:12) on hwdata from the cycle that ends at edge reset_edge, but never in
  // the first cycle of the data phase. done_edge is the edge at which the data phase ended.
  task automatic ahb_cut_write(input bit first_used, input logic [11:0] first_addr, input logic [31:0] first_data,
                               input logic [11:0] addr, input logic [31:0] data, input int reset_edge,
                               input int reset_cycles, input bit drive_bus, input logic [31:0] reset_bus,
                               output int done_edge, output bit done_error);
    int edge_count;
    ahb_begin();
    if (first_used)
      ahb_push_write(first_addr, first_data);
    ahb_push_write(addr, data);
    done_edge = -1;
    done_error = 1'b0;
    fork
      ahb_run();
      begin
        do
          hclk_edge();
        while (!(address_phase_at_edge && haddr_at_edge === addr));
        edge_count = 0;
        while (edge_count < reset_edge + reset_cycles || done_edge < 0) begin
          if (edge_count == reset_edge - 1)
            hresetn <= 1'b0;
          if (edge_count == reset_edge + reset_cycles - 1)
            hresetn <= 1'b1;
          if (drive_bus && edge_count >= 1 && edge_count >= reset_edge - 1
              && edge_count < reset_edge + reset_cycles - 1)
            hwdata <= reset_bus + (32'(edge_count) << 12);
          hclk_edge();
          edge_count++;
          if (done_edge < 0 && hready_at_edge === 1'b1) begin
            done_edge = edge_count;
            done_error = (hresp_at_edge === 1'b1);
          end
        end
      end
    join
  endtask

  // The hclk logic is in reset from the third edge that samples hresetn low, so a data phase
  // that ended by then was served before the reset.
  function automatic bit okay_before_reset(input int done_edge, input int reset_edge);
    return done_edge <= reset_edge + 2;
  endfunction

  // Simple registers answer without wait states, commands and window accesses with at
  // least one. Accesses close to an hclk reset take extra wait states.
  task automatic check_wait_states(input ahb_transfer_t transfer, input int waits);
    bit command;
    bit window;
    if (hclk_since_reset < waits + 8 || transfer.size != 3'd2)
      return;
    window = transfer.addr >= WIN_SCHED && transfer.addr < 12'hC00;
    command = transfer.write && transfer.addr inside {REG_START, REG_LOAD, REG_RELEASE};
    if ((command || window) && waits == 0)
      fail($sformatf("%s of 0x%03h without a wait state", transfer.write ? "write" : "read", transfer.addr));
    if (!command && !window && transfer.addr < 12'h02C && transfer.addr[1:0] == 2'b00 && waits != 0)
      fail($sformatf("%s of register 0x%03h with %0d wait states", transfer.write ? "write" : "read",
                     transfer.addr, waits));
  endtask

  task automatic ahb_push_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_list.push_back('{write: 1'b1, error: 1'b0, size: 3'd2, addr: addr, wdata: data, rdata: '0});
  endtask

  task automatic ahb_push_gap();
    ahb_list.push_back('{write: 1'b0, error: 1'b0, size: AHB_GAP, addr: '0, wdata: '0, rdata: '0});
  endtask

  task automatic ahb_push_read(input logic [11:0] addr);
    ahb_list.push_back('{write: 1'b0, error: 1'b0, size: 3'd2, addr: addr, wdata: '0, rdata: '0});
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output bit error);
    ahb_begin();
    ahb_push_write(addr, data);
    ahb_run();
    error = ahb_list[0].error;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    ahb_begin();
    ahb_push_read(addr);
    ahb_run();
    data = ahb_list[0].rdata;
    error = ahb_list[0].error;
  endtask

  // Accesses that must answer OKAY
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    ahb_write(addr, data, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h got ERROR, expected OKAY", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_read(addr, data, error);
    if (error)
      fail($sformatf("read of 0x%03h got ERROR, expected OKAY", addr));
  endtask

  // AHB PROTOCOL CHECKS
  logic [2:0] hreset_history = '1;
  logic       hresp_first = 1'b0;
  int         hclk_since_reset = 0;

  always @(posedge hclk) begin
    hreset_history <= {hreset_history[1:0], hresetn};
    hclk_since_reset <= (hresetn === 1'b1) ? hclk_since_reset + 1 : 0;
    hresp_first <= (hresp === 1'b1 && hreadyout === 1'b0);
  end

  // An ERROR response takes two cycles, the first with hreadyout low.
  always @(posedge hclk) begin
    if (judge_outputs && hresetn === 1'b1 && hresp === 1'b1 && hreadyout === 1'b1 && !hresp_first)
      fail("ERROR response without its first cycle (hresp high, hreadyout low)");
    if (judge_outputs && hresetn === 1'b1 && hresp_first && hresp !== 1'b1)
      fail("ERROR response dropped hresp in its second cycle");
  end

  // Slave outputs known after reset, and ready while the slave is held in reset
  always @(posedge hclk) begin
    if (judge_outputs && hreset_history == 3'b000 && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail("hreadyout must be 1 and hresp 0 while hresetn is held low");
    if (judge_outputs && hreset_history[2] === 1'b1 && $isunknown({hreadyout, hresp, irq, pwr_sleep_ack}))
      fail("unknown value on hreadyout, hresp, irq or pwr_sleep_ack");
  end
