// ============================================================
// koto_fill_port_tb.sv
// Fill beats cut by a core reset, read back
// ============================================================

module koto_fill_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import koto_bench_pkg::*;

  // ------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------

  localparam real RET_PERIOD_NS  = 1.41844;
  localparam real SAMPLE_LEAD_NS = 0.02;

  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_GEOMETRY = 8'h04;
  localparam logic [7:0] REG_CONTROL  = 8'h08;
  localparam logic [7:0] REG_STATUS   = 8'h0C;
  localparam int         LANE_RANGE   = 0;
  localparam int         LANE_ERRORS  = 8;
  localparam int         LANE_PERF    = 12;

  // Each run fills four range blocks of eight chirps at r = 9. Beat f then
  // holds chirp f / 256 of range blocks 2 (f mod 256) and the one after,
  // so 16 beats cover the region and one sweep of eight bursts reads it.
  localparam int RANGE_LOG2    = 9;
  localparam int REGION_BLOCKS = 4;
  localparam int REGION_CHIRPS = 8;
  localparam int REGION_BURSTS = REGION_BLOCKS * REGION_CHIRPS / 4;

  localparam int RESET_CYCLES  = 20;
  localparam int SWEEP_CYCLES  = 3000;
  localparam int FIRST_RANDOM  = 422;

  // ------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------

  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;

  logic         fill_valid;
  logic         fill_ready;
  logic [10:0]  fill_addr;
  logic [255:0] fill_data;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic [127:0] out_data   [LANES];
  logic         out_valid  [LANES];
  logic [1:0]   out_frame  [LANES];
  logic         fwd_clk    [LANES];
  logic [3:0]   credit     [LANES];
  logic         ret_clk    [LANES];
  logic         ret_rst_n  [LANES];

  logic [39:0]  scan_out;

  real    period_ns;
  string  test_name;
  int     reset_cycle;
  event   core_sample;
  event   cfg_sample;
  longint core_cycle;

  bit core_judge;
  bit lane_judge;

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------

  // cfg_clk rises in the same time step as every second core_clk rise.
  // Samples are taken just ahead of each rising edge.
  initial begin : core_clock
    real edge_ns;
    period_ns = 0.70922;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ns = period_ns;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_cycle = 0;
    edge_ns = 0.0;
    forever begin
      edge_ns += period_ns;
      #(edge_ns - SAMPLE_LEAD_NS - $realtime);
      -> core_sample;
      if (!cfg_clk)
        -> cfg_sample;
      #(edge_ns - $realtime);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      core_cycle++;
      #(edge_ns + period_ns / 2.0 - $realtime);
      core_clk = 1'b0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : ret_clock
    localparam real PHASE_NS = 0.113 + 0.171 * lane;

    initial begin
      real edge_ns;
      ret_clk[lane] = 1'b0;
      edge_ns = PHASE_NS;
      forever begin
        #(edge_ns - $realtime);
        ret_clk[lane] = 1'b1;
        edge_ns += RET_PERIOD_NS / 2.0;
        #(edge_ns - $realtime);
        ret_clk[lane] = 1'b0;
        edge_ns += RET_PERIOD_NS / 2.0;
      end
    end
  end

  // ------------------------------------------------------------
  // Design and receivers
  // ------------------------------------------------------------

  koto_crd dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (3'd0),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (3'd0),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .lane0_out_data  (out_data[0]),
    .lane0_out_valid (out_valid[0]),
    .lane0_out_frame (out_frame[0]),
    .lane0_fwd_clk   (fwd_clk[0]),
    .lane0_credit    (credit[0]),
    .lane0_ret_clk   (ret_clk[0]),
    .lane0_ret_rst_n (ret_rst_n[0]),
    .lane1_out_data  (out_data[1]),
    .lane1_out_valid (out_valid[1]),
    .lane1_out_frame (out_frame[1]),
    .lane1_fwd_clk   (fwd_clk[1]),
    .lane1_credit    (credit[1]),
    .lane1_ret_clk   (ret_clk[1]),
    .lane1_ret_rst_n (ret_rst_n[1]),
    .lane2_out_data  (out_data[2]),
    .lane2_out_valid (out_valid[2]),
    .lane2_out_frame (out_frame[2]),
    .lane2_fwd_clk   (fwd_clk[2]),
    .lane2_credit    (credit[2]),
    .lane2_ret_clk   (ret_clk[2]),
    .lane2_ret_rst_n (ret_rst_n[2]),
    .lane3_out_data  (out_data[3]),
    .lane3_out_valid (out_valid[3]),
    .lane3_out_frame (out_frame[3]),
    .lane3_fwd_clk   (fwd_clk[3]),
    .lane3_credit    (credit[3]),
    .lane3_ret_clk   (ret_clk[3]),
    .lane3_ret_rst_n (ret_rst_n[3]),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (40'd0),
    .scan_out        (scan_out)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : receiver
    koto_lane_receiver #(
      .LANE (lane)
    ) u_receiver (
      .fwd_clk    (fwd_clk[lane]),
      .out_data   (out_data[lane]),
      .out_valid  (out_valid[lane]),
      .out_frame  (out_frame[lane]),
      .ret_clk    (ret_clk[lane]),
      .ret_rst_n  (ret_rst_n[lane]),
      .core_rst_n (core_rst_n),
      .judge      (lane_judge),
      .credit     (credit[lane])
    );
  end

  // ------------------------------------------------------------
  // Block content
  // ------------------------------------------------------------

  // Well-formed random pool entries with distinct samples, so that the
  // samples read back name the one write that they came from
  int entry_list [$];
  int next_entry;

  function automatic void build_entry_list();
    entry_list.delete();
    for (int entry = FIRST_RANDOM; entry < POOL_SIZE; entry++) begin
      bit repeated = 0;
      if (pool_sample[entry][259:256] !== 4'h0 || $isunknown(pool_sample[entry]))
        continue;
      foreach (entry_list[index])
        if (pool_sample[entry_list[index]][255:0] === pool_sample[entry][255:0])
          repeated = 1;
      if (!repeated)
        entry_list.push_back(entry);
    end
  endfunction

  function automatic int take_entry();
    int entry = entry_list[next_entry % entry_list.size()];
    next_entry++;
    return entry;
  endfunction

  // ------------------------------------------------------------
  // Fill port
  // ------------------------------------------------------------

  typedef struct {
    int     address;
    int     low_entry;
    int     high_entry;
    longint edge_number;
  } beat_record_t;

  beat_record_t beat_log [$];

  bit     offer_pending;
  int     offer_address;
  int     offer_low;
  int     offer_high;
  longint taken_edge;
  int     taken_after_release;
  int     core_edges_since_release;
  event   beat_taken;

  // A held beat goes out on a falling edge. Every idle cycle carries a new
  // random address and data, which a fill register that loads when it
  // should not would pass on to a write.
  always @(negedge core_clk) begin
    if (offer_pending) begin
      fill_valid = 1'b1;
      fill_addr = 11'(offer_address);
      fill_data = {pool_block[offer_high], pool_block[offer_low]};
    end else begin
      fill_valid = 1'b0;
      fill_addr = 11'($urandom);
      fill_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n)
      core_edges_since_release++;
    else
      core_edges_since_release = 0;
  end

  // fill_ready is 0 in reset and for two edges after the release, and 1
  // from the fourth edge on
  always @(core_sample) begin
    if (core_judge) begin
      if ($isunknown(fill_ready))
        fail("fill_ready is unknown");
      else if (!core_rst_n && fill_ready !== 1'b0)
        fail("fill_ready is 1 while core_rst_n is asserted");
      else if (core_rst_n && core_edges_since_release < 2 && fill_ready !== 1'b0)
        fail($sformatf("fill_ready rose %0d edges after core_rst_n rose", core_edges_since_release));
      else if (core_rst_n && core_edges_since_release >= 3 && fill_ready !== 1'b1)
        fail("fill_ready is 0 outside core reset");
    end
    if (fill_valid === 1'b1 && fill_ready === 1'b1) begin
      beat_record_t record;
      if (!core_rst_n)
        fail("fill beat taken while core_rst_n is asserted");
      record.address = offer_address;
      record.low_entry = offer_low;
      record.high_entry = offer_high;
      record.edge_number = core_cycle + 1;
      beat_log.push_back(record);
      slab_entry[2 * offer_address] = offer_low;
      slab_entry[2 * offer_address + 1] = offer_high;
      taken_edge = core_cycle + 1;
      taken_after_release = core_edges_since_release + 1;
      offer_pending = 0;
      -> beat_taken;
    end
  end

  // Offered after the given idle cycles, and returns at the edge that takes it
  task automatic fill_beat(int address, int low_entry, int high_entry, int idle_cycles);
    repeat (idle_cycles) @(posedge core_clk);
    offer_address = address;
    offer_low = low_entry;
    offer_high = high_entry;
    offer_pending = 1;
    @(beat_taken);
    @(posedge core_clk);
  endtask

  function automatic int region_beat(int first_block, int chirp, int half);
    return (chirp * range_blocks(RANGE_LOG2) + first_block) / 2 + half;
  endfunction

  task automatic fill_region(int first_block);
    for (int chirp = 0; chirp < REGION_CHIRPS; chirp++)
      for (int half = 0; half < REGION_BLOCKS / 2; half++)
        fill_beat(region_beat(first_block, chirp, half), take_entry(), take_entry(),
                  $urandom_range(0, 3));
  endtask

  // ------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------

  task automatic cfg_drive_point();
    @(posedge cfg_clk);
    #(period_ns / 2.0);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    bit     address_done = 0;
    bit     data_done = 0;
    longint limit = core_cycle + 200;
    cfg_drive_point();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    while (!(address_done && data_done) && core_cycle < limit) begin
      bit address_now;
      bit data_now;
      @(cfg_sample);
      address_now = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now = s_axi_wvalid && s_axi_wready === 1'b1;
      cfg_drive_point();
      if (address_now) begin
        address_done = 1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1;
        s_axi_wvalid = 1'b0;
      end
    end
    forever begin
      @(cfg_sample);
      if (s_axi_bvalid === 1'b1 || core_cycle >= limit)
        break;
    end
    if (s_axi_bvalid !== 1'b1)
      fail($sformatf("write of register 0x%02h got no response", address));
    else if (s_axi_bresp !== 2'b00)
      fail($sformatf("write of register 0x%02h answered %b", address, s_axi_bresp));
    cfg_drive_point();
    s_axi_bready = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    longint limit = core_cycle + 200;
    cfg_drive_point();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    forever begin
      @(cfg_sample);
      if (s_axi_arready === 1'b1 || core_cycle >= limit)
        break;
    end
    cfg_drive_point();
    s_axi_arvalid = 1'b0;
    forever begin
      @(cfg_sample);
      if (s_axi_rvalid === 1'b1 || core_cycle >= limit)
        break;
    end
    data = s_axi_rdata;
    if (s_axi_rvalid !== 1'b1)
      fail($sformatf("read of register 0x%02h got no response", address));
    else if (s_axi_rresp !== 2'b00)
      fail($sformatf("read of register 0x%02h answered %b", address, s_axi_rresp));
    cfg_drive_point();
    s_axi_rready = 1'b0;
  endtask

  function automatic logic [7:0] lane_reg(int lane, int offset);
    return 8'(16 * (lane + 1) + offset);
  endfunction

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------

  task automatic core_quiet_point();
    @(negedge core_clk);
    #(period_ns * 0.2);
  endtask

  task automatic ret_reset(int lane);
    core_quiet_point();
    ret_rst_n[lane] = 1'b0;
    repeat (16) @(posedge core_clk);
    @(negedge ret_clk[lane]);
    #(0.3);
    ret_rst_n[lane] = 1'b1;
  endtask

  // Every reset asserted from time 0, held past the minimum, then released
  task automatic power_up();
    logic [31:0] id;
    repeat (4) @(posedge core_clk);
    core_judge = 1;
    repeat (12) @(posedge core_clk);
    lane_judge = 1;
    repeat (12) @(posedge core_clk);
    @(posedge cfg_clk);
    core_quiet_point();
    cfg_rst_n = 1'b1;
    core_quiet_point();
    core_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      @(negedge ret_clk[lane]);
      #(0.3);
      ret_rst_n[lane] = 1'b1;
    end
    repeat (8) @(posedge core_clk);
    reg_read(REG_ID, id);
    if (id[31:16] !== 16'h4B43 || (id[3:0] !== 4'd8 && id[3:0] !== 4'd4))
      fail($sformatf("ID reads %08h", id));
    decoders = (id[3:0] == 4'd4) ? 4 : 8;
  endtask

  // ------------------------------------------------------------
  // Read back through a lane
  // ------------------------------------------------------------

  int           capture_lane;
  bit           capture_on;
  int           capture_first;
  int           captured_beats;
  logic [255:0] block_samples [SLAB_BLOCKS];
  logic [7:0]   block_seen    [SLAB_BLOCKS];

  // Beats in stream order, placed by the corner-turn layout
  function automatic void capture_beat(logic [127:0] data);
    int         range_sample;
    int         first_address;
    int         address_step;
    logic [1:0] frame;
    beat_layout(RANGE_LOG2, capture_first, captured_beats / 8, captured_beats % 8, range_sample,
                first_address, address_step, frame);
    for (int sample = 0; sample < 4; sample++) begin
      int address = first_address + sample * address_step;
      block_samples[address][32 * range_sample +: 32] = data[32 * sample +: 32];
      block_seen[address][range_sample] = 1'b1;
    end
    captured_beats++;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : capture
    always @(negedge fwd_clk[lane])
      if (capture_on && capture_lane == lane && out_valid[lane] === 1'b1)
        capture_beat(out_data[lane]);
  end

  // The write that a block's samples came from, for the error message
  function automatic string block_source(int address, logic [255:0] samples);
    beat_record_t own;
    int           own_index = -1;
    for (int index = beat_log.size() - 1; index >= 0 && own_index < 0; index--)
      if (beat_log[index].address == address / 2)
        own_index = index;
    if (own_index < 0)
      return "data that the bench never wrote";
    own = beat_log[own_index];
    for (int index = beat_log.size() - 1; index >= 0; index--)
      for (int half = 0; half < 2; half++) begin
        int    entry = half ? beat_log[index].high_entry : beat_log[index].low_entry;
        string which = "even";
        if (half)
          which = "odd";
        if (index == own_index || samples !== pool_sample[entry][255:0])
          continue;
        if (beat_log[index].address == own.address)
          return $sformatf("the earlier beat to pair address 0x%03h (edge %0d), so the write of edge %0d was lost",
                           own.address, beat_log[index].edge_number, own.edge_number);
        if (index == own_index - 1)
          return $sformatf("the previous beat's data (pair address 0x%03h, %s block, edge %0d) in place of the beat of edge %0d",
                           beat_log[index].address, which, beat_log[index].edge_number, own.edge_number);
        return $sformatf("the data of another beat (pair address 0x%03h, %s block, edge %0d) in place of the beat of edge %0d",
                         beat_log[index].address, which, beat_log[index].edge_number, own.edge_number);
      end
    if ($isunknown(samples))
      return $sformatf("unknown data in place of the beat of edge %0d", own.edge_number);
    return $sformatf("data of no beat, such as idle-cycle data, in place of the beat of edge %0d",
                     own.edge_number);
  endfunction

  task automatic check_block(int address, string label);
    int entry = slab_entry[address];
    if (block_seen[address] !== 8'hFF)
      fail($sformatf("%s: block 0x%03h was not read back whole (range samples %b)", label, address,
                     block_seen[address]));
    else if (block_samples[address] !== pool_sample[entry][255:0])
      fail($sformatf("%s: block 0x%03h holds %s", label, address,
                     block_source(address, block_samples[address])));
  endtask

  // One sweep over the region: every block through the receiver's model,
  // and the named pair addresses by block
  task automatic read_region(int lane, int first_block, string label, int named [$]);
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] perf;
    longint      limit;
    for (int address = 0; address < SLAB_BLOCKS; address++)
      block_seen[address] = '0;
    capture_lane = lane;
    capture_first = first_block;
    captured_beats = 0;
    capture_on = 1;

    reg_write(REG_GEOMETRY, 32'(RANGE_LOG2));
    reg_write(lane_reg(lane, LANE_RANGE), (32'(REGION_BLOCKS) << 16) | 32'(first_block));
    sweep_range_log2[lane] = RANGE_LOG2;
    sweep_first_block[lane] = first_block;
    sweep_block_count[lane] = REGION_BLOCKS;
    sweep_case_offset[lane] = -1;
    rx_done[lane] = 0;
    arm_count[lane]++;
    reg_write(REG_CONTROL, 32'(1 << lane));

    limit = core_cycle + SWEEP_CYCLES;
    while (!rx_done[lane] && core_cycle < limit)
      @(posedge core_clk);
    if (!rx_done[lane])
      fail($sformatf("%s: lane %0d sent %0d of %0d bursts in %0d cycles", label, lane, rx_bursts[lane],
                     REGION_BURSTS, SWEEP_CYCLES));
    repeat (4) @(posedge core_clk);
    capture_on = 0;
    if (captured_beats != 8 * REGION_BURSTS)
      fail($sformatf("%s: lane %0d sent %0d beats, expected %0d", label, lane, captured_beats,
                     8 * REGION_BURSTS));

    reg_read(REG_STATUS, status);
    if (status[4 + lane] !== 1'b1 || status[lane] !== 1'b0)
      fail($sformatf("%s: lane %0d has sent its sweep but STATUS is %08h", label, lane, status));
    reg_read(lane_reg(lane, LANE_ERRORS), errors);
    reg_read(lane_reg(lane, LANE_PERF), perf);
    if (errors !== 32'h0)
      fail($sformatf("%s: lane %0d ERRORS %08h on well-formed blocks", label, lane, errors));
    if (perf[15:0] !== 16'(REGION_BURSTS))
      fail($sformatf("%s: lane %0d PERF BURSTS %0d, expected %0d", label, lane, perf[15:0],
                     REGION_BURSTS));

    foreach (named[index]) begin
      check_block(2 * named[index], label);
      check_block(2 * named[index] + 1, label);
    end
    for (int chirp = 0; chirp < REGION_CHIRPS; chirp++)
      for (int block = 0; block < REGION_BLOCKS; block++) begin
        int address = chirp * range_blocks(RANGE_LOG2) + first_block + block;
        bit listed = 0;
        foreach (named[index])
          if (named[index] == address / 2)
            listed = 1;
        if (!listed)
          check_block(address, label);
      end

    reg_write(REG_CONTROL, 32'h0);
    limit = core_cycle + 400;
    do
      reg_read(REG_STATUS, status);
    while ((status[lane] || status[4 + lane]) && core_cycle < limit);
    if (status[lane] || status[4 + lane])
      fail($sformatf("%s: lane %0d still busy or done after ENABLE fell, STATUS %08h", label, lane,
                     status));
  endtask

  // ------------------------------------------------------------
  // Run
  // ------------------------------------------------------------

  // A beat at pair address f is taken at edge t, after a neighbour beat,
  // and core_rst_n falls in the cycle that ends at edge t + k. Both blocks
  // of f must then hold that beat: neither the earlier content of f, nor
  // the neighbour's, which is the previous beat through the port, nor
  // idle-cycle data. A beat held on the pins through the release is taken
  // at the first edge with fill_ready.
  task automatic run_fill_reset(int k);
    int    lane = (k - 1) % LANES;
    int    first_block = 16 * k + 4;
    int    chirp = (k + 2) % REGION_CHIRPS;
    int    target = region_beat(first_block, chirp, 0);
    int    neighbour = region_beat(first_block, chirp, 1);
    int    after_reset = region_beat(first_block, (chirp + 3) % REGION_CHIRPS, 1);
    int    named [$];
    string label = $sformatf("reset in cycle %0d", k);
    next_entry = 40 * k;

    power_up();
    fill_region(first_block);
    repeat (4) @(posedge core_clk);
    named = '{target, neighbour};
    read_region(lane, first_block, "region before the reset", named);

    fill_beat(neighbour, take_entry(), take_entry(), 2);
    fill_beat(target, take_entry(), take_entry(), 1);
    repeat (k - 1) @(posedge core_clk);
    core_quiet_point();
    if (core_cycle - taken_edge != k - 1)
      fail($sformatf("%s: core_rst_n falls %0d cycles after the beat's edge", label,
                     core_cycle - taken_edge + 1));
    $display("%s: beat to pair address 0x%03h taken at edge %0d, core_rst_n falls before edge %0d",
             label, target, taken_edge, core_cycle + 1);
    core_rst_n = 1'b0;
    #0.001;
    if (fill_ready !== 1'b0)
      fail("fill_ready did not fall at once with core_rst_n");

    fork
      fill_beat(after_reset, take_entry(), take_entry(), RESET_CYCLES - 4);
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        core_quiet_point();
        core_rst_n = 1'b1;
      end
    join
    if (taken_after_release < 3 || taken_after_release > 4)
      fail($sformatf("%s: the beat held through the release was taken at edge %0d after it", label,
                     taken_after_release));

    ret_reset(lane);
    repeat (4) @(posedge core_clk);
    named = '{target, neighbour, after_reset};
    read_region(lane, first_block, label, named);
  endtask

  // ------------------------------------------------------------
  // Main
  // ------------------------------------------------------------

  initial begin : watchdog
    #(10_000.0);
    fail($sformatf("watchdog: test %s ran past 10 us of simulated time", test_name));
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin : main
    longint seed;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      ret_rst_n[lane] = 1'b0;
      stop_count[lane] = 0;
      stop_deadline[lane] = 0.0;
      arm_count[lane] = 0;
      hold_credits[lane] = 0;
      pregrant[lane] = 0;
      init_credits[lane] = 8;
      return_delay[lane] = 3;
      rx_bursts[lane] = 0;
      rx_sweep[lane] = 0;
      rx_total[lane] = 0;
      rx_done[lane] = 0;
      rx_in_burst[lane] = 0;
      rx_beat[lane] = 0;
      rx_outstanding[lane] = 0;
      rx_started[lane] = 0;
      rx_beats[lane] = 0;
      rx_old_blocks[lane] = 0;
      rx_new_blocks[lane] = 0;
    end
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    offer_pending = 0;
    core_edges_since_release = 0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    core_judge = 0;
    lane_judge = 0;
    capture_on = 0;
    error_count = 0;
    clear_slab();

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "fill_reset";
    if (!$value$plusargs("reset_cycle=%d", reset_cycle))
      reset_cycle = 1;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $readmemh("tests/cases/pool_blocks.hex", pool_block);
    $readmemh("tests/cases/pool_samples.hex", pool_sample);
    build_entry_list();
    $display("test %s, reset cycle %0d, core_clk period %0.5f ns", test_name, reset_cycle, period_ns);

    if (entry_list.size() < 160)
      fail($sformatf("tests/cases gives %0d usable pool entries", entry_list.size()));
    else if (test_name != "fill_reset")
      fail($sformatf("unknown test %s", test_name));
    else if (reset_cycle < 1 || reset_cycle > 3)
      fail($sformatf("reset cycle %0d, expected 1 to 3", reset_cycle));
    else
      run_fill_reset(reset_cycle);

    repeat (20) @(posedge core_clk);
    if (error_count == 0) begin
      $display("test %s, reset cycle %0d: %0d fill beats, %0.1f us", test_name, reset_cycle,
               beat_log.size(), $realtime / 1000.0);
      $display("BENCH PASS");
    end else begin
      $display("test %s, reset cycle %0d: %0d errors", test_name, reset_cycle, error_count);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  end

endmodule
