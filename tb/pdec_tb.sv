`timescale 1ns/1ps

module pdec_tb;

  // CLOCKS
  real  dec_period = 1.01725;
  real  ahb_period = 2.5;
  real  ahb_phase;
  logic clk_dec = 1'b0;
  logic hclk = 1'b0;

  // RESETS AND HANDSHAKE
  logic rst_dec_n = 1'b0;
  logic hresetn = 1'b0;
  logic pwr_sleep_req = 1'b1;
  logic pwr_sleep_ack;

  // LLR STREAM
  logic        llr_valid = 1'b0;
  logic        llr_last = 1'b0;
  logic [63:0] llr_data = '0;
  logic        llr_ready;

  // DECODED STREAM
  logic        dec_valid;
  logic        dec_last;
  logic        dec_crc_ok;
  logic [63:0] dec_data;
  logic        dec_ready = 1'b0;

  // AHB-LITE
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  logic        hready;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic [2:0]  hsize = 3'b010;
  logic [2:0]  hburst = 3'b000;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [31:0] hrdata;

  // TEST
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // The block is the only slave, so the bus ready is its own, except while the bench
  // plays another slave's wait state.
  logic other_slave_wait = 1'b0;

  assign hready = hreadyout && !other_slave_wait;

  pdec dut (
    .clk_dec       (clk_dec),
    .rst_dec_n     (rst_dec_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .llr_valid     (llr_valid),
    .llr_last      (llr_last),
    .llr_data      (llr_data),
    .llr_ready     (llr_ready),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .dec_crc_ok    (dec_crc_ok),
    .dec_data      (dec_data),
    .dec_ready     (dec_ready),
    .hsel          (hsel),
    .hwrite        (hwrite),
    .hready        (hready),
    .haddr         (haddr),
    .htrans        (htrans),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .hrdata        (hrdata),
    .pwr_sleep_req (pwr_sleep_req),
    .pwr_sleep_ack (pwr_sleep_ack),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "pdec_tb_common.sv"
  `include "pdec_tb_ahb.sv"
  `include "pdec_tb_stream.sv"
  `include "pdec_tb_firmware.sv"
  `include "pdec_tb_flow.sv"
  `include "pdec_tb_runs.sv"
  `include "pdec_tb_queue.sv"
  `include "pdec_tb_reset_cut.sv"
  `include "pdec_tb_copied.sv"

  // clk_dec from the plusarg that sign-off appends
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", dec_period));
    high = $floor(dec_period * 500.0) / 1000.0;
    forever begin
      #(high) clk_dec = 1'b1;
      #(dec_period - high) clk_dec = 1'b0;
    end
  end

  // hclk with a start phase drawn from the seed, so edges never line up
  initial begin
    int unsigned phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    ahb_phase = 0.3719 + 0.001 * real'(phase_seed % 997);
    #(ahb_phase);
    forever begin
      #(ahb_period / 2.0) hclk = 1'b1;
      #(ahb_period / 2.0) hclk = 1'b0;
    end
  end

endmodule
