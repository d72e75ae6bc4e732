  // RUN STATE
  string       test_name = "workload";
  int unsigned seed = 1;
  int          error_count = 0;
  bit          keep_going = 1'b0;
  real         watchdog_ns = 150000.0;

  // Outputs are judged once the power-up reset has acted.
  bit          judge_outputs = 1'b0;

  // The background poll of decode results runs while this is set.
  bit          watch_results = 1'b0;

  // Load commands taken with OKAY and codewords sent since the last clk_dec reset
  int          loads_posted = 0;
  int          codewords_taken = 0;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_DEC_CFG = 12'h010;
  localparam logic [11:0] REG_START = 12'h014;
  localparam logic [11:0] REG_LOAD = 12'h018;
  localparam logic [11:0] REG_RELEASE = 12'h01C;
  localparam logic [11:0] REG_RESULT = 12'h020;
  localparam logic [11:0] REG_DEC_CYCLES = 12'h024;
  localparam logic [11:0] REG_FRAMES = 12'h028;
  localparam logic [11:0] WIN_SCHED = 12'h400;
  localparam logic [11:0] WIN_BTYPE = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h5044_4543;

  // STATUS fields
  localparam int ST_BUSY = 0;
  localparam int ST_STALE = 1;
  localparam int ST_START_PENDING = 2;
  localparam int ST_RUNNING = 3;
  localparam int ST_HELD = 6;
  localparam int ST_HELD_SLOT = 7;
  localparam int ST_SLOT_LOADED = 8;
  localparam int ST_SLOT_BUSY = 10;
  localparam int ST_LOAD_ACTIVE = 12;
  localparam int ST_LOAD_QUEUED = 13;
  localparam int ST_CMD_BUSY = 16;
  localparam int ST_DEC_RESET = 17;
  localparam logic [31:0] ST_POWER_MASK = 32'h0000_0030;
  localparam logic [31:0] ST_HALF_MASK = 32'h0000_C000;
  localparam logic [31:0] ST_LOADED_MASK = 32'h0000_0300;
  localparam int POWER_AWAKE = 0;
  localparam int POWER_SLEEPING = 1;
  localparam int POWER_ASLEEP = 2;

  // IRQ_STATUS flags
  localparam int IRQ_DONE = 0;
  localparam int IRQ_DELIVERED = 1;
  localparam int IRQ_CRC_FAIL = 2;
  localparam int IRQ_SCHED_ERR = 3;
  localparam int IRQ_HOLD = 4;
  localparam int IRQ_HOLD_DROP = 5;
  localparam int IRQ_START_ERR = 6;
  localparam int IRQ_LOAD_ERR = 7;
  localparam int IRQ_STREAM_ERR = 8;
  localparam int IRQ_POWER = 9;
  localparam int IRQ_DEC_RESET = 10;

  localparam int KIND_PLAIN = 0;
  localparam int KIND_NEW = 1;
  localparam int KIND_RETX = 2;

  // CASE FILES
  typedef struct packed {
    int kind;
    int length;
    int slot;
    int log2n;
    int upper;
    int harq;
    int out_bits;
    int crc_ok;
    int sched_error;
    int image;
    int llr_first;
    int beats;
    int out_first;
    int out_words;
  } step_t;

  logic [31:0] meta_file [0:4095];
  logic [31:0] sched_mem [0:8191];
  logic [31:0] btype_mem [0:8191];
  logic [63:0] llr_mem [0:32767];
  logic [63:0] expect_mem [0:4095];
  int          images_used = 0;
  int          llr_used = 0;
  int          expect_used = 0;
  step_t       steps[$];

  // Report a mismatch. A run stops at the first one, and +keep_going lists them all.
  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL: %0t ns %s: %s", $realtime, test_name, message);
    if (!keep_going)
      $error("%s", message);
  endtask

  task automatic note(input string message);
    $display("%0t ns %s: %s", $realtime, test_name, message);
  endtask

  function automatic int unsigned random_below(input int unsigned limit);
    return (limit == 0) ? 0 : ($urandom % limit);
  endfunction

  // EDGE SAMPLES
  // Each output as it stood at the last edge of its clock. The bench's processes wake
  // 10 ps after an edge and read these, so every simulator orders them the same way.
  logic        hready_at_edge;
  logic        hresp_at_edge;
  logic [31:0] hrdata_at_edge;
  logic        irq_at_edge;
  logic        ack_at_edge;
  logic        address_phase_at_edge;
  logic [11:0] haddr_at_edge;
  logic        llr_ready_at_edge;

  always @(posedge hclk) begin
    hready_at_edge <= hready;
    hresp_at_edge <= hresp;
    hrdata_at_edge <= hrdata;
    irq_at_edge <= irq;
    ack_at_edge <= pwr_sleep_ack;
    address_phase_at_edge <= (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1);
    haddr_at_edge <= haddr;
  end

  always @(posedge clk_dec)
    llr_ready_at_edge <= llr_ready;

  task automatic hclk_edge();
    @(posedge hclk);
    #(0.01);
  endtask

  task automatic dec_edge();
    @(posedge clk_dec);
    #(0.01);
  endtask

  task automatic dec_cycles(input int count);
    repeat (count)
      dec_edge();
  endtask

  task automatic ahb_cycles(input int count);
    repeat (count)
      hclk_edge();
  endtask

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL: %0t ns %s: watchdog expired", $realtime, test_name);
    $error("watchdog expired");
    $finish;
  end
