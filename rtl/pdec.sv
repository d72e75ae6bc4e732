// Polar decoder top: streams, AHB-Lite slave, channel and configuration memories, output buffer and core power control.
module pdec
  import pdec_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic         clk_dec,
  input  logic         rst_dec_n,
  input  logic         hclk,
  input  logic         hresetn,

  // LLR STREAM
  input  logic         llr_valid,
  input  logic         llr_last,
  input  logic [63:0]  llr_data,
  output logic         llr_ready,

  // DECODED STREAM
  output logic         dec_valid,
  output logic         dec_last,
  output logic         dec_crc_ok,
  output logic [63:0]  dec_data,
  input  logic         dec_ready,

  // AHB-LITE
  input  logic         hsel,
  input  logic         hwrite,
  input  logic         hready,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,
  output logic [31:0]  hrdata,

  // POWER HANDSHAKE
  input  logic         pwr_sleep_req,
  output logic         pwr_sleep_ack,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // RESETS
  logic hclk_rst_n;
  logic dec_rst_n;

  pdec_reset_sync #(
    .STRETCH (0)
  ) u_hclk_reset (
    .clk       (hclk),
    .rst_pin_n (hresetn),
    .rst_n     (hclk_rst_n)
  );

  pdec_reset_sync #(
    .STRETCH (8)
  ) u_dec_reset (
    .clk       (clk_dec),
    .rst_pin_n (rst_dec_n),
    .rst_n     (dec_rst_n)
  );

  // AHB SLAVE
  logic         cmd_req;
  logic [2:0]   cmd_op;
  logic [8:0]   cmd_addr;
  logic [31:0]  cmd_data;
  logic         cmd_ack;
  logic [31:0]  rsp_data;
  logic         rsp_ok;
  logic         sts_req;
  logic         sts_ack;
  pdec_status_t sts_data;
  logic         pwr_req_hold;
  logic         pwr_ack;

  pdec_ahb u_ahb (
    .hclk          (hclk),
    .rst_n         (hclk_rst_n),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .pwr_sleep_req (pwr_sleep_req),
    .pwr_sleep_ack (pwr_sleep_ack),
    .pwr_req_hold  (pwr_req_hold),
    .pwr_ack_dec   (pwr_ack),
    .dec_rst_n     (dec_rst_n),
    .cmd_req       (cmd_req),
    .cmd_op        (cmd_op),
    .cmd_addr      (cmd_addr),
    .cmd_data      (cmd_data),
    .cmd_ack       (cmd_ack),
    .rsp_data      (rsp_data),
    .rsp_ok        (rsp_ok),
    .sts_req       (sts_req),
    .sts_data      (sts_data),
    .sts_ack       (sts_ack)
  );

  // CORE OUTPUTS AND CLAMPS
  logic                 core_busy_raw;
  logic                 core_done_raw;
  logic                 core_sched_error_raw;
  logic                 chan_rd_raw;
  logic [5:0]           chan_addr_a_raw;
  logic [5:0]           chan_addr_b_raw;
  logic                 chan_half_raw;
  logic                 sched_rd_raw;
  logic [7:0]           sched_addr_raw;
  logic                 btype_rd_raw;
  logic [7:0]           btype_addr_raw;
  logic                 node_valid_raw;
  logic [63:0]          node_bits_raw;
  logic [63:0]          node_mask_raw;
  logic [7:0]           core_scan_out_raw;

  logic                 core_busy;
  logic                 core_done;
  logic                 core_sched_error;
  logic                 chan_rd;
  logic [5:0]           chan_addr_a;
  logic [5:0]           chan_addr_b;
  logic                 chan_half;
  logic                 sched_rd;
  logic [7:0]           sched_addr;
  logic                 btype_rd;
  logic [7:0]           btype_addr;
  logic                 node_valid;
  logic [63:0]          node_bits;
  logic [63:0]          node_mask;
  logic [7:0]           core_scan_out;

  localparam int CLAMPED = 172;

  logic core_isolate;

  pdec_clamp_bank #(
    .WIDTH (CLAMPED)
  ) u_clamps (
    .data_in  ({core_busy_raw, core_done_raw, core_sched_error_raw, chan_rd_raw, chan_addr_a_raw,
                chan_addr_b_raw, chan_half_raw, sched_rd_raw, sched_addr_raw, btype_rd_raw, btype_addr_raw,
                node_valid_raw, node_bits_raw, node_mask_raw, core_scan_out_raw}),
    .enable   (!core_isolate),
    .data_out ({core_busy, core_done, core_sched_error, chan_rd, chan_addr_a,
                chan_addr_b, chan_half, sched_rd, sched_addr, btype_rd, btype_addr,
                node_valid, node_bits, node_mask, core_scan_out})
  );

  // POWER SEQUENCER
  logic       core_clk;
  logic       core_rst_n;
  logic [1:0] power_state;
  logic       sleep_request;
  logic       power_event;
  logic       core_active;

  pdec_power_seq u_power_seq (
    .clk           (clk_dec),
    .rst_n         (dec_rst_n),
    .rst_pin_n     (rst_dec_n),
    .bus_rst_pin_n (hresetn),
    .test_mode     (test_mode),
    .pwr_req_hold  (pwr_req_hold),
    .pwr_ack       (pwr_ack),
    .core_active   (core_active || core_busy),
    .power_state   (power_state),
    .sleep_request (sleep_request),
    .power_event   (power_event),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_isolate  (core_isolate)
  );

  // DECODER CONTROL
  logic         core_start;
  logic [3:0]   cfg_log2n;
  logic         cfg_upper;
  logic         cfg_slot;
  logic         cfg_harq;
  logic         load_valid;
  logic [3:0]   load_log2n;
  logic [1:0]   load_kind;
  logic         load_slot;
  logic         load_done;
  logic         load_last;
  logic         rows_slot;
  logic         rows_kept;
  logic         stream_error;
  logic         win_valid;
  logic         win_write;
  logic [8:0]   win_addr;
  logic [31:0]  win_wdata;
  logic [31:0]  win_rdata;
  logic         gather_half;
  logic         buf_write;
  logic [6:0]   buf_addr;
  logic [63:0]  buf_wdata;
  logic         frame_done;
  logic         frame_half;
  logic [6:0]   frame_words;
  logic [11:0]  frame_bits;
  logic         frame_crc_ok;
  logic         frame_sched_error;
  logic         frame_sent;

  pdec_ctrl u_ctrl (
    .clk               (clk_dec),
    .rst_n             (dec_rst_n),
    .cmd_req           (cmd_req),
    .cmd_op            (cmd_op),
    .cmd_addr          (cmd_addr),
    .cmd_data          (cmd_data),
    .cmd_ack           (cmd_ack),
    .rsp_data          (rsp_data),
    .rsp_ok            (rsp_ok),
    .sts_req           (sts_req),
    .sts_data          (sts_data),
    .sts_ack           (sts_ack),
    .power_state       (power_state),
    .sleep_request     (sleep_request),
    .power_event       (power_event),
    .core_active       (core_active),
    .core_start        (core_start),
    .cfg_log2n         (cfg_log2n),
    .cfg_upper         (cfg_upper),
    .cfg_slot          (cfg_slot),
    .cfg_harq          (cfg_harq),
    .core_done         (core_done),
    .load_valid        (load_valid),
    .load_log2n        (load_log2n),
    .load_kind         (load_kind),
    .load_slot         (load_slot),
    .load_done         (load_done),
    .load_last         (load_last),
    .rows_slot         (rows_slot),
    .rows_kept         (rows_kept),
    .stream_error      (stream_error),
    .win_valid         (win_valid),
    .win_write         (win_write),
    .win_addr          (win_addr),
    .win_wdata         (win_wdata),
    .win_rdata         (win_rdata),
    .gather_half       (gather_half),
    .gather_write      (buf_write),
    .frame_done        (frame_done),
    .frame_bits        (frame_bits),
    .frame_crc_ok      (frame_crc_ok),
    .frame_sched_error (frame_sched_error),
    .frame_sent        (frame_sent)
  );

  // LOADER AND CHANNEL MEMORY
  logic         row_valid;
  logic         row_macro;
  logic [5:0]   row_addr;
  logic [255:0] row_data;
  logic         row_accept;
  logic [8*LANES-1:0] chan_data;

  pdec_loader u_loader (
    .clk          (clk_dec),
    .rst_n        (dec_rst_n),
    .llr_valid    (llr_valid),
    .llr_last     (llr_last),
    .llr_data     (llr_data),
    .llr_ready    (llr_ready),
    .load_valid   (load_valid),
    .load_log2n   (load_log2n),
    .load_kind    (load_kind),
    .load_slot    (load_slot),
    .load_done    (load_done),
    .load_last    (load_last),
    .rows_slot    (rows_slot),
    .rows_kept    (rows_kept),
    .stream_error (stream_error),
    .row_valid    (row_valid),
    .row_macro    (row_macro),
    .row_addr     (row_addr),
    .row_data     (row_data),
    .row_accept   (row_accept)
  );

  pdec_chan_mem u_chan_mem (
    .clk         (clk_dec),
    .chan_rd     (chan_rd),
    .chan_addr_a (chan_addr_a),
    .chan_addr_b (chan_addr_b),
    .chan_half   (chan_half),
    .chan_data   (chan_data),
    .row_valid   (row_valid),
    .row_macro   (row_macro),
    .row_addr    (row_addr),
    .row_data    (row_data),
    .row_accept  (row_accept)
  );

  // SCHEDULE AND BIT-TYPE MEMORIES
  logic [31:0] sched_data;
  logic [31:0] btype_data;

  pdec_cfg_mem u_cfg_mem (
    .clk        (clk_dec),
    .sched_rd   (sched_rd),
    .sched_addr (sched_addr),
    .sched_data (sched_data),
    .btype_rd   (btype_rd),
    .btype_addr (btype_addr),
    .btype_data (btype_data),
    .win_valid  (win_valid),
    .win_write  (win_write),
    .win_addr   (win_addr),
    .win_wdata  (win_wdata),
    .win_rdata  (win_rdata)
  );

  // GATHER AND OUTPUT
  pdec_gather u_gather (
    .clk               (clk_dec),
    .rst_n             (dec_rst_n),
    .core_start        (core_start),
    .node_valid        (node_valid),
    .node_bits         (node_bits),
    .node_mask         (node_mask),
    .core_done         (core_done),
    .core_sched_error  (core_sched_error),
    .gather_half       (gather_half),
    .buf_write         (buf_write),
    .buf_addr          (buf_addr),
    .buf_wdata         (buf_wdata),
    .frame_done        (frame_done),
    .frame_half        (frame_half),
    .frame_words       (frame_words),
    .frame_bits        (frame_bits),
    .frame_crc_ok      (frame_crc_ok),
    .frame_sched_error (frame_sched_error)
  );

  pdec_out u_out (
    .clk            (clk_dec),
    .rst_n          (dec_rst_n),
    .frame_done     (frame_done),
    .frame_half     (frame_half),
    .frame_words    (frame_words),
    .frame_crc_ok   (frame_crc_ok),
    .frame_sent     (frame_sent),
    .buf_write      (buf_write),
    .buf_write_addr (buf_addr),
    .buf_wdata      (buf_wdata),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .dec_crc_ok     (dec_crc_ok),
    .dec_ready      (dec_ready)
  );

  // CORE
  pdec_core u_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (core_start),
    .cfg_log2n   (cfg_log2n),
    .cfg_upper   (cfg_upper),
    .cfg_slot    (cfg_slot),
    .cfg_harq    (cfg_harq),
    .busy        (core_busy_raw),
    .done        (core_done_raw),
    .sched_error (core_sched_error_raw),
    .chan_rd     (chan_rd_raw),
    .chan_addr_a (chan_addr_a_raw),
    .chan_addr_b (chan_addr_b_raw),
    .chan_half   (chan_half_raw),
    .chan_data   (chan_data),
    .sched_rd    (sched_rd_raw),
    .sched_addr  (sched_addr_raw),
    .sched_data  (sched_data),
    .btype_rd    (btype_rd_raw),
    .btype_addr  (btype_addr_raw),
    .btype_data  (btype_data),
    .node_valid  (node_valid_raw),
    .node_bits   (node_bits_raw),
    .node_mask   (node_mask_raw),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:0]),
    .scan_out    (core_scan_out_raw)
  );

  // SCAN
  // The top chains are stitched after placement; until then their outputs are tied low.
  assign scan_out = {4'd0, core_scan_out};

endmodule
