// ============================================================
// koto_crd.sv
// Koto-CRD top level, slab banks and four lanes
// ============================================================

module koto_crd (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // Fill port
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [10:0]  fill_addr,
  input  logic [255:0] fill_data,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Lane 0
  output logic [127:0] lane0_out_data,
  output logic         lane0_out_valid,
  output logic [1:0]   lane0_out_frame,
  output logic         lane0_fwd_clk,
  input  logic [3:0]   lane0_credit,
  input  logic         lane0_ret_clk,
  input  logic         lane0_ret_rst_n,

  // Lane 1
  output logic [127:0] lane1_out_data,
  output logic         lane1_out_valid,
  output logic [1:0]   lane1_out_frame,
  output logic         lane1_fwd_clk,
  input  logic [3:0]   lane1_credit,
  input  logic         lane1_ret_clk,
  input  logic         lane1_ret_rst_n,

  // Lane 2
  output logic [127:0] lane2_out_data,
  output logic         lane2_out_valid,
  output logic [1:0]   lane2_out_frame,
  output logic         lane2_fwd_clk,
  input  logic [3:0]   lane2_credit,
  input  logic         lane2_ret_clk,
  input  logic         lane2_ret_rst_n,

  // Lane 3
  output logic [127:0] lane3_out_data,
  output logic         lane3_out_valid,
  output logic [1:0]   lane3_out_frame,
  output logic         lane3_fwd_clk,
  input  logic [3:0]   lane3_credit,
  input  logic         lane3_ret_clk,
  input  logic         lane3_ret_rst_n,

  // Test
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic               muxed_core_clk;
  logic               muxed_cfg_clk;
  logic               core_rst_async_n;
  logic               core_rst_sync_n;
  logic               core_logic_rst_n;
  logic [3:0]         lane_rst_n;
  logic               cfg_rst_async_n;
  logic               cfg_rst_sync_n;

  logic [15:0]        fill_write;
  logic [15:0]        fill_hit;
  logic [7:0]         fill_row;
  logic [127:0]       write_data_even;
  logic [127:0]       write_data_odd;

  logic [3:0]         req_valid;
  logic [3:0][11:0]   req_addr;
  logic [3:0]         req_credit;
  logic [3:0][15:0]   head_request;
  logic [3:0][7:0]    head_row;
  logic [3:0]         pop;
  logic [15:0][3:0]   lane_grant;

  logic [15:0][3:0]   bank_lane;
  logic [15:0][127:0] bank_data;
  logic [3:0][15:0]   crossbar_valid;
  logic [3:0]         rd_valid;
  logic [3:0][127:0]  rd_data;

  logic [3:0]         lane_enable;
  logic [3:0]         lane_range_log2;
  logic [3:0][8:0]    lane_first_block;
  logic [3:0][9:0]    lane_block_count;
  logic [3:0][3:0]    lane_init_credits;
  logic [3:0]         stat_busy;
  logic [3:0]         stat_done;
  logic [3:0]         stat_wait_ret;
  logic [3:0][15:0]   stat_malformed;
  logic [3:0][15:0]   stat_bursts;
  logic [3:0][5:0]    stat_latency_max;

  // Scan clock select
  koto_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (muxed_core_clk)
  );

  koto_clock_mux u_cfg_clock_mux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (muxed_cfg_clk)
  );

  // Resets
  koto_reset_control u_reset_control (
    .core_clk         (muxed_core_clk),
    .cfg_clk          (muxed_cfg_clk),
    .core_rst_in_n    (core_rst_n),
    .cfg_rst_in_n     (cfg_rst_n),
    .core_rst_async_n (core_rst_async_n),
    .core_rst_sync_n  (core_rst_sync_n),
    .core_rst_n       (core_logic_rst_n),
    .lane_rst_n       (lane_rst_n),
    .cfg_rst_async_n  (cfg_rst_async_n),
    .cfg_rst_n        (cfg_rst_sync_n)
  );

  // Configuration
  koto_config u_config (
    .cfg_clk           (muxed_cfg_clk),
    .cfg_rst_n         (cfg_rst_sync_n),
    .cfg_rst_async_n   (cfg_rst_async_n),
    .core_clk          (muxed_core_clk),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .stat_busy         (stat_busy),
    .stat_done         (stat_done),
    .stat_wait_ret     (stat_wait_ret),
    .stat_malformed    (stat_malformed),
    .stat_bursts       (stat_bursts),
    .stat_latency_max  (stat_latency_max),
    .lane_enable       (lane_enable),
    .lane_range_log2   (lane_range_log2),
    .lane_first_block  (lane_first_block),
    .lane_block_count  (lane_block_count),
    .lane_init_credits (lane_init_credits)
  );

  // Fill port
  koto_fill_port u_fill_port (
    .clk             (muxed_core_clk),
    .rst_sync_n      (core_rst_sync_n),
    .rst_async_n     (core_rst_async_n),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .write_pair      (fill_write),
    .hit_pair        (fill_hit),
    .write_row       (fill_row),
    .write_data_even (write_data_even),
    .write_data_odd  (write_data_odd)
  );

  // Request queues
  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    koto_request_queue u_queue (
      .clk          (muxed_core_clk),
      .rst_n        (core_logic_rst_n),
      .push         (req_valid[lane]),
      .push_addr    (req_addr[lane]),
      .pop          (pop[lane]),
      .head_request (head_request[lane]),
      .head_row     (head_row[lane]),
      .credit       (req_credit[lane])
    );
  end

  // Bank arbiter
  koto_bank_arbiter u_arbiter (
    .clk          (muxed_core_clk),
    .rst_n        (core_logic_rst_n),
    .fill_hit     (fill_hit),
    .head_request (head_request),
    .lane_grant   (lane_grant),
    .pop          (pop)
  );

  // Bank pairs
  for (genvar pair = 0; pair < 16; pair++) begin : g_bank
    koto_bank u_bank (
      .clk         (muxed_core_clk),
      .rst_n       (core_logic_rst_n),
      .test_enable (scan_en),
      .fill_write  (fill_write[pair]),
      .fill_row    (fill_row),
      .write_data  ((pair % 2 == 0) ? write_data_even : write_data_odd),
      .lane_grant  (lane_grant[pair]),
      .lane_row    (head_row),
      .out_lane    (bank_lane[pair]),
      .out_data    (bank_data[pair])
    );
  end

  // Crossbar, one select a lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_crossbar
    for (genvar pair = 0; pair < 16; pair++) begin : g_valid
      assign crossbar_valid[lane][pair] = bank_lane[pair][lane];
    end

    koto_crossbar u_crossbar (
      .clk         (muxed_core_clk),
      .rst_n       (core_logic_rst_n),
      .test_enable (scan_en),
      .bank_valid  (crossbar_valid[lane]),
      .bank_data   (bank_data),
      .rd_valid    (rd_valid[lane]),
      .rd_data     (rd_data[lane])
    );
  end

  // Lane 0
  koto_lane u_lane0 (
    .core_clk         (core_clk),
    .tx_clk           (core_clk),
    .ret_clk          (lane0_ret_clk),
    .scan_clk         (scan_clk),
    .rst_n            (lane_rst_n[0]),
    .ret_rst_n        (lane0_ret_rst_n),
    .req_valid        (req_valid[0]),
    .req_addr         (req_addr[0]),
    .req_credit       (req_credit[0]),
    .rd_valid         (rd_valid[0]),
    .rd_data          (rd_data[0]),
    .cfg_enable       (lane_enable[0]),
    .cfg_range_log2   (lane_range_log2),
    .cfg_first_block  (lane_first_block[0]),
    .cfg_block_count  (lane_block_count[0]),
    .cfg_init_credits (lane_init_credits[0]),
    .stat_busy        (stat_busy[0]),
    .stat_done        (stat_done[0]),
    .stat_wait_ret    (stat_wait_ret[0]),
    .stat_malformed   (stat_malformed[0]),
    .stat_bursts      (stat_bursts[0]),
    .stat_latency_max (stat_latency_max[0]),
    .out_data         (lane0_out_data),
    .out_valid        (lane0_out_valid),
    .out_frame        (lane0_out_frame),
    .fwd_clk          (lane0_fwd_clk),
    .credit           (lane0_credit),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  // Lane 1
  koto_lane u_lane1 (
    .core_clk         (core_clk),
    .tx_clk           (core_clk),
    .ret_clk          (lane1_ret_clk),
    .scan_clk         (scan_clk),
    .rst_n            (lane_rst_n[1]),
    .ret_rst_n        (lane1_ret_rst_n),
    .req_valid        (req_valid[1]),
    .req_addr         (req_addr[1]),
    .req_credit       (req_credit[1]),
    .rd_valid         (rd_valid[1]),
    .rd_data          (rd_data[1]),
    .cfg_enable       (lane_enable[1]),
    .cfg_range_log2   (lane_range_log2),
    .cfg_first_block  (lane_first_block[1]),
    .cfg_block_count  (lane_block_count[1]),
    .cfg_init_credits (lane_init_credits[1]),
    .stat_busy        (stat_busy[1]),
    .stat_done        (stat_done[1]),
    .stat_wait_ret    (stat_wait_ret[1]),
    .stat_malformed   (stat_malformed[1]),
    .stat_bursts      (stat_bursts[1]),
    .stat_latency_max (stat_latency_max[1]),
    .out_data         (lane1_out_data),
    .out_valid        (lane1_out_valid),
    .out_frame        (lane1_out_frame),
    .fwd_clk          (lane1_fwd_clk),
    .credit           (lane1_credit),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  // Lane 2
  koto_lane u_lane2 (
    .core_clk         (core_clk),
    .tx_clk           (core_clk),
    .ret_clk          (lane2_ret_clk),
    .scan_clk         (scan_clk),
    .rst_n            (lane_rst_n[2]),
    .ret_rst_n        (lane2_ret_rst_n),
    .req_valid        (req_valid[2]),
    .req_addr         (req_addr[2]),
    .req_credit       (req_credit[2]),
    .rd_valid         (rd_valid[2]),
    .rd_data          (rd_data[2]),
    .cfg_enable       (lane_enable[2]),
    .cfg_range_log2   (lane_range_log2),
    .cfg_first_block  (lane_first_block[2]),
    .cfg_block_count  (lane_block_count[2]),
    .cfg_init_credits (lane_init_credits[2]),
    .stat_busy        (stat_busy[2]),
    .stat_done        (stat_done[2]),
    .stat_wait_ret    (stat_wait_ret[2]),
    .stat_malformed   (stat_malformed[2]),
    .stat_bursts      (stat_bursts[2]),
    .stat_latency_max (stat_latency_max[2]),
    .out_data         (lane2_out_data),
    .out_valid        (lane2_out_valid),
    .out_frame        (lane2_out_frame),
    .fwd_clk          (lane2_fwd_clk),
    .credit           (lane2_credit),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  // Lane 3
  koto_lane u_lane3 (
    .core_clk         (core_clk),
    .tx_clk           (core_clk),
    .ret_clk          (lane3_ret_clk),
    .scan_clk         (scan_clk),
    .rst_n            (lane_rst_n[3]),
    .ret_rst_n        (lane3_ret_rst_n),
    .req_valid        (req_valid[3]),
    .req_addr         (req_addr[3]),
    .req_credit       (req_credit[3]),
    .rd_valid         (rd_valid[3]),
    .rd_data          (rd_data[3]),
    .cfg_enable       (lane_enable[3]),
    .cfg_range_log2   (lane_range_log2),
    .cfg_first_block  (lane_first_block[3]),
    .cfg_block_count  (lane_block_count[3]),
    .cfg_init_credits (lane_init_credits[3]),
    .stat_busy        (stat_busy[3]),
    .stat_done        (stat_done[3]),
    .stat_wait_ret    (stat_wait_ret[3]),
    .stat_malformed   (stat_malformed[3]),
    .stat_bursts      (stat_bursts[3]),
    .stat_latency_max (stat_latency_max[3]),
    .out_data         (lane3_out_data),
    .out_valid        (lane3_out_valid),
    .out_frame        (lane3_out_frame),
    .fwd_clk          (lane3_fwd_clk),
    .credit           (lane3_credit),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32])
  );

  // The top's own chains are stitched in layout
  assign scan_out[7:0] = 8'd0;

endmodule
