// ============================================================
// koto_crd_tb.sv
// Self-checking top-level testbench of koto_crd
// ============================================================

module koto_crd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import koto_bench_pkg::*;

  // ------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------

  localparam real RET_PERIOD_NS  = 1.41844;
  localparam real SCAN_PERIOD_NS = 5.0;
  localparam real SAMPLE_LEAD_NS = 0.02;

  // A cleared ENABLE reaches the lanes 3 to 5 cycles after bvalid rises.
  // The lane's pin register, control and launch registers add up to 6
  // more, so a burst that begins later belongs to no old sweep.
  localparam int STOP_CYCLES = 11;

  // cfg_rst_n clears ENABLE 2 to 3 cfg_clk cycles after it falls, and the
  // stop then takes as long as above
  localparam int CFG_STOP_CYCLES = 17;

  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_GEOMETRY = 8'h04;
  localparam logic [7:0] REG_CONTROL  = 8'h08;
  localparam logic [7:0] REG_STATUS   = 8'h0C;
  localparam int         LANE_RANGE   = 0;
  localparam int         LANE_CREDITS = 4;
  localparam int         LANE_ERRORS  = 8;
  localparam int         LANE_PERF    = 12;

  localparam int MAP_A    = 0;
  localparam int MAP_B    = 1;
  localparam int MAP_CASE = 2;

  // Read timing of the interface: a group's first beat leaves this many
  // edges after its start edge at eight decoders, and a read held by the
  // fill reaches the lane's input register this many edges after the
  // hold's last beat
  localparam int GROUP_FIRST_BEAT_D8 = 13;
  localparam int HELD_READ_EDGES     = 7;

  // Range blocks at r = 9 whose first blocks lie on pair 13, in rows 0 to 3
  localparam int HELD_BLOCKS [LANES] = '{13, 28, 47, 62};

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
  logic [2:0]   s_axi_awprot;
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
  logic [2:0]   s_axi_arprot;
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
  bit           ret_clk_stop [LANES];

  logic         scan_clk;
  bit           scan_clk_run;
  bit           core_clk_stop;
  bit           core_clk_stopped;
  logic         scan_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  real    period_ns;
  string  test_name;
  event   core_sample;
  event   cfg_sample;
  longint core_cycle;

  // Outputs are judged only once a reset has acted on them
  bit core_judge;
  bit cfg_judge;
  bit lane_judge;

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------

  // core_clk and cfg_clk come from one process, so cfg_clk rises in the
  // same time step as every second core_clk rise. Samples are taken just
  // ahead of each rising edge. Both stop low while scan_mode is 1, and they
  // start again on the next whole period.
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
      if (core_clk_stop && !cfg_clk) begin
        core_clk_stopped = 1;
        wait (!core_clk_stop);
        core_clk_stopped = 0;
        edge_ns = $ceil($realtime / period_ns) * period_ns;
      end
    end
  end

  initial begin : scan_clock
    scan_clk = 1'b0;
    forever begin
      wait (scan_clk_run);
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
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
        if (ret_clk_stop[lane]) begin
          wait (!ret_clk_stop[lane]);
          edge_ns = PHASE_NS + $ceil(($realtime - PHASE_NS) / RET_PERIOD_NS + 0.01) * RET_PERIOD_NS;
          #(edge_ns - $realtime);
        end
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
    .s_axi_awprot    (s_axi_awprot),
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
    .s_axi_arprot    (s_axi_arprot),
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
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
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
  // Fill port
  // ------------------------------------------------------------

  typedef struct packed {
    logic [10:0] address;
    logic [9:0]  low_entry;
    logic [9:0]  high_entry;
  } fill_beat_t;

  fill_beat_t fill_queue [$];
  fill_beat_t fill_current;
  bit         fill_offered;
  bit         fill_race;
  int         fill_every;
  int         fill_phase;
  int         fill_transfers;
  longint     fill_last_edge;
  int         core_edges_since_release;

  function automatic void write_block(int address, int entry);
    if (fill_race && slab_entry[address] != entry)
      slab_older[address] = slab_entry[address];
    else if (!fill_race)
      slab_older[address] = NO_ENTRY;
    slab_entry[address] = entry;
  endfunction

  // Beats are offered on falling edges and held until taken
  always @(negedge core_clk) begin
    fill_phase = (fill_phase + 1) % fill_every;
    if (!fill_offered && fill_queue.size() > 0 && fill_phase == 0) begin
      fill_current = fill_queue.pop_front();
      fill_offered = 1;
    end
    if (fill_offered) begin
      fill_valid = 1'b1;
      fill_addr = fill_current.address;
      fill_data = {pool_block[fill_current.high_entry], pool_block[fill_current.low_entry]};
    end else begin
      fill_valid = 1'b0;
      fill_addr = 11'($urandom);
      fill_data = {8{$urandom}};
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n)
      core_edges_since_release++;
    else
      core_edges_since_release = 0;
  end

  always @(core_sample) begin
    if (core_judge) begin
      if ($isunknown(fill_ready))
        fail("fill_ready is unknown");
      if (!core_rst_n) begin
        if (fill_ready !== 1'b0)
          fail("fill_ready is 1 while core_rst_n is asserted");
      end else if (core_edges_since_release < 2) begin
        if (fill_ready !== 1'b0)
          fail($sformatf("fill_ready rose %0d edges after core_rst_n rose", core_edges_since_release));
      end else if (core_edges_since_release >= 3) begin
        if (fill_ready !== 1'b1)
          fail("fill_ready is 0 outside core reset");
      end
    end
    if (fill_valid && fill_ready === 1'b1) begin
      if (!core_rst_n)
        fail("fill beat taken while core_rst_n is asserted");
      write_block(2 * fill_current.address, fill_current.low_entry);
      write_block(2 * fill_current.address + 1, fill_current.high_entry);
      fill_offered = 0;
      fill_transfers++;
      fill_last_edge = core_cycle + 1;
    end
  end

  function automatic void queue_beat(int address, int low_entry, int high_entry);
    fill_beat_t beat;
    beat.address = 11'(address);
    beat.low_entry = 10'(low_entry);
    beat.high_entry = 10'(high_entry);
    fill_queue.push_back(beat);
  endfunction

  function automatic void queue_map_beat(int map_select, int address);
    queue_beat(address, map_entry(map_select, 2 * address), map_entry(map_select, 2 * address + 1));
  endfunction

  // Every beat that holds a block of the given range blocks
  function automatic void queue_region(int map_select, int range_log2, int first_block, int block_count);
    for (int address = 0; address < FILL_BEATS; address++)
      if (in_sweep(2 * address, range_log2, first_block, block_count)
          || in_sweep(2 * address + 1, range_log2, first_block, block_count))
        queue_map_beat(map_select, address);
  endfunction

  task automatic fill_wait();
    note($sformatf("waiting for %0d fill beats", fill_queue.size()));
    while (fill_queue.size() > 0 || fill_offered)
      @(posedge core_clk);
    repeat (3) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------
  // AXI4-Lite monitor and register mirror
  // ------------------------------------------------------------

  logic [31:0] mirror [64];
  int          cfg_edges_since_release;
  int          cfg_reset_count;
  bit          aw_busy;
  bit          w_busy;
  int          write_state;
  logic [7:0]  held_awaddr;
  logic [31:0] held_wdata;
  logic [3:0]  held_wstrb;
  bit          read_busy;
  bit          read_known;
  logic [7:0]  read_address;
  logic [31:0] read_value;

  function automatic logic [31:0] field_mask(logic [7:0] address);
    int index = address >> 2;
    if (index == 1 || index == 2)
      return 32'h0000_000F;
    if (index >= 4 && index < 20 && index % 4 == 0)
      return 32'h03FF_01FF;
    if (index >= 4 && index < 20 && index % 4 == 1)
      return 32'h0000_000F;
    return 32'h0;
  endfunction

  function automatic void mirror_reset();
    for (int index = 0; index < 64; index++)
      mirror[index] = 32'h0;
    mirror[1] = 32'h2;
    for (int lane = 0; lane < LANES; lane++) begin
      mirror[4 * (lane + 1)] = 32'h0001_0000;
      mirror[4 * (lane + 1) + 1] = 32'h8;
      init_credits[lane] = 8;
    end
  endfunction

  function automatic bit mirror_known(logic [7:0] address);
    int index = address >> 2;
    if (index == 0 || index == 3)
      return 0;
    if (index >= 4 && index < 20 && index % 4 >= 2)
      return 0;
    return 1;
  endfunction

  // A cleared ENABLE bit stops its lane's sweep
  function automatic void mirror_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobes);
    int          index = address >> 2;
    logic [31:0] bytes = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
    logic [31:0] mask = field_mask(address);
    logic [31:0] previous = mirror[index];
    mirror[index] = ((previous & ~bytes) | (data & bytes)) & mask;
    if (index == 2)
      for (int lane = 0; lane < LANES; lane++)
        if (previous[lane] && !mirror[index][lane]) begin
          stop_deadline[lane] = $realtime + STOP_CYCLES * period_ns;
          stop_count[lane]++;
        end
    if (index >= 4 && index < 20 && index % 4 == 1)
      init_credits[index / 4 - 1] = int'(mirror[index][3:0]);
  endfunction

  always @(negedge cfg_rst_n) begin
    cfg_reset_count++;
    for (int lane = 0; lane < LANES; lane++)
      if (mirror[2][lane]) begin
        stop_deadline[lane] = $realtime + CFG_STOP_CYCLES * period_ns;
        stop_count[lane]++;
      end
    mirror_reset();
    aw_busy = 0;
    w_busy = 0;
    write_state = 0;
    read_busy = 0;
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n)
      cfg_edges_since_release++;
    else
      cfg_edges_since_release = 0;
  end

  always @(cfg_sample) begin
    bit aw_take;
    bit w_take;
    bit b_take;
    bit ar_take;
    bit r_take;
    aw_take = s_axi_awvalid && s_axi_awready === 1'b1;
    w_take = s_axi_wvalid && s_axi_wready === 1'b1;
    b_take = s_axi_bready && s_axi_bvalid === 1'b1;
    ar_take = s_axi_arvalid && s_axi_arready === 1'b1;
    r_take = s_axi_rready && s_axi_rvalid === 1'b1;
    if (cfg_judge) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("an AXI ready or valid is unknown");
      if (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00)
        fail("AXI response is not OKAY");
      if (s_axi_rvalid !== 1'b1 && s_axi_rdata !== 32'h0)
        fail("s_axi_rdata is not 0 while s_axi_rvalid is 0");
      if (!cfg_rst_n || cfg_edges_since_release < 2) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
          fail($sformatf("AXI ready or valid is 1 in cfg reset or %0d edges after it",
                         cfg_edges_since_release));
        if (!cfg_rst_n && (aw_take || w_take || b_take || ar_take || r_take))
          fail("AXI handshake while cfg_rst_n is asserted");
      end else begin
        if (cfg_edges_since_release >= 3 || s_axi_awready || s_axi_wready || s_axi_arready) begin
          if (s_axi_awready !== !aw_busy)
            fail($sformatf("s_axi_awready is %b with a write %s", s_axi_awready,
                           aw_busy ? "address held" : "idle"));
          if (s_axi_wready !== !w_busy)
            fail($sformatf("s_axi_wready is %b with write data %s", s_axi_wready,
                           w_busy ? "held" : "idle"));
          if (s_axi_arready !== !read_busy)
            fail($sformatf("s_axi_arready is %b with a read %s", s_axi_arready,
                           read_busy ? "pending" : "idle"));
        end
        if (s_axi_bvalid !== (write_state == 2))
          fail($sformatf("s_axi_bvalid is %b, expected %b", s_axi_bvalid, write_state == 2));
        if (s_axi_rvalid !== read_busy)
          fail($sformatf("s_axi_rvalid is %b, expected %b", s_axi_rvalid, read_busy));
        if (read_busy && read_known && s_axi_rvalid === 1'b1 && s_axi_rdata !== read_value)
          fail($sformatf("register 0x%02h read %08h, expected %08h", read_address, s_axi_rdata,
                         read_value));
      end
    end

    if (cfg_rst_n) begin
      // Read channel: the value is the register before this edge's write
      if (r_take)
        read_busy = 0;
      if (ar_take) begin
        read_busy = 1;
        read_known = mirror_known(s_axi_araddr);
        read_value = mirror[s_axi_araddr >> 2];
        read_address = s_axi_araddr;
      end

      // Write channel
      if (write_state == 1) begin
        mirror_write(held_awaddr, held_wdata, held_wstrb);
        write_state = 2;
      end
      if (b_take) begin
        aw_busy = 0;
        w_busy = 0;
        write_state = 0;
      end
      if (aw_take) begin
        aw_busy = 1;
        held_awaddr = s_axi_awaddr;
      end
      if (w_take) begin
        w_busy = 1;
        held_wdata = s_axi_wdata;
        held_wstrb = s_axi_wstrb;
      end
      if (aw_busy && w_busy && write_state == 0)
        write_state = 1;
    end
  end

  // ------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------

  task automatic cfg_drive_point();
    @(posedge cfg_clk);
    #(period_ns / 2.0);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobes, output bit aborted);
    int resets = cfg_reset_count;
    int address_wait = $urandom_range(0, 2);
    int data_wait = $urandom_range(0, 2);
    int response_wait = $urandom_range(0, 3);
    cfg_drive_point();
    fork
      begin
        repeat (address_wait) cfg_drive_point();
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_awprot = 3'($urandom);
        forever begin
          @(cfg_sample);
          if (cfg_reset_count != resets)
            break;
          if (s_axi_awready === 1'b1) begin
            @(posedge cfg_clk);
            break;
          end
        end
        #(period_ns / 2.0);
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 8'($urandom);
      end
      begin
        repeat (data_wait) cfg_drive_point();
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobes;
        forever begin
          @(cfg_sample);
          if (cfg_reset_count != resets)
            break;
          if (s_axi_wready === 1'b1) begin
            @(posedge cfg_clk);
            break;
          end
        end
        #(period_ns / 2.0);
        s_axi_wvalid = 1'b0;
        s_axi_wdata = $urandom;
      end
      begin
        repeat (response_wait) cfg_drive_point();
        s_axi_bready = 1'b1;
      end
    join
    while (cfg_reset_count == resets) begin
      @(cfg_sample);
      if (cfg_reset_count == resets && s_axi_bvalid === 1'b1 && s_axi_bready) begin
        @(posedge cfg_clk);
        break;
      end
    end
    #(period_ns / 2.0);
    s_axi_bready = 1'b0;
    aborted = (cfg_reset_count != resets);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output bit aborted);
    int resets = cfg_reset_count;
    int response_wait = $urandom_range(0, 3);
    cfg_drive_point();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arprot = 3'($urandom);
    forever begin
      @(cfg_sample);
      if (cfg_reset_count != resets)
        break;
      if (s_axi_arready === 1'b1) begin
        @(posedge cfg_clk);
        break;
      end
    end
    #(period_ns / 2.0);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'($urandom);
    repeat (response_wait) cfg_drive_point();
    s_axi_rready = 1'b1;
    data = 32'h0;
    while (cfg_reset_count == resets) begin
      @(cfg_sample);
      if (cfg_reset_count == resets && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        @(posedge cfg_clk);
        break;
      end
    end
    #(period_ns / 2.0);
    s_axi_rready = 1'b0;
    aborted = (cfg_reset_count != resets);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    bit aborted;
    axi_write(address, data, 4'hF, aborted);
    if (aborted)
      fail($sformatf("write of register 0x%02h was cut by cfg reset", address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit aborted;
    axi_read(address, data, aborted);
    if (aborted)
      fail($sformatf("read of register 0x%02h was cut by cfg reset", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register 0x%02h reads %08h, expected %08h", address, data, expected));
  endtask

  function automatic logic [7:0] lane_reg(int lane, int offset);
    return 8'(16 * (lane + 1) + offset);
  endfunction

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------

  // Resets change away from every clock edge
  task automatic core_quiet_point();
    @(negedge core_clk);
    #(period_ns * 0.2);
  endtask

  task automatic assert_core_reset();
    core_quiet_point();
    note($sformatf("core reset with %0d fill beats waiting", fill_queue.size() + fill_offered));
    core_rst_n = 1'b0;
    #0.001;
    if (fill_ready !== 1'b0)
      fail("fill_ready did not fall at once with core_rst_n");
  endtask

  task automatic release_core_reset();
    core_quiet_point();
    core_rst_n = 1'b1;
  endtask

  task automatic assert_cfg_reset();
    core_quiet_point();
    note("cfg reset");
    cfg_rst_n = 1'b0;
    #0.001;
    if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      fail("an AXI ready or valid did not fall at once with cfg_rst_n");
  endtask

  task automatic release_cfg_reset();
    @(posedge cfg_clk);
    core_quiet_point();
    cfg_rst_n = 1'b1;
  endtask

  task automatic ret_quiet_point(int lane);
    @(negedge ret_clk[lane]);
    #(0.3);
  endtask

  task automatic release_ret_reset(int lane);
    ret_quiet_point(lane);
    ret_rst_n[lane] = 1'b1;
  endtask

  // Just after the first beat of a burst
  task automatic wait_burst_start(int lane, int timeout_cycles);
    longint limit = core_cycle + timeout_cycles;
    do
      @(posedge fwd_clk[lane]);
    while (rx_beat[lane] != 1 && core_cycle < limit);
    if (rx_beat[lane] != 1)
      fail($sformatf("lane %0d began no burst in %0d cycles", lane, timeout_cycles));
  endtask

  // Ret reset with ret_clk stopped while it asserts and for a while after,
  // optionally in the middle of a burst
  task automatic ret_reset_stopped(int lane, bit grant_at_release, bit mid_burst);
    ret_clk_stop[lane] = 1;
    #(2.0 * RET_PERIOD_NS);
    if (mid_burst)
      wait_burst_start(lane, 300);
    core_quiet_point();
    note($sformatf("ret reset of lane %0d", lane));
    ret_rst_n[lane] = 1'b0;
    repeat (20) @(posedge core_clk);
    ret_clk_stop[lane] = 0;
    repeat (5) @(posedge ret_clk[lane]);
    pregrant[lane] = grant_at_release;
    release_ret_reset(lane);
  endtask

  // ------------------------------------------------------------
  // Lane control
  // ------------------------------------------------------------

  int decoders_read;

  function automatic void arm(int lane, int range_log2, int first_block, int block_count,
                              int case_offset = -1);
    sweep_range_log2[lane] = range_log2;
    sweep_first_block[lane] = first_block;
    sweep_block_count[lane] = block_count;
    sweep_case_offset[lane] = case_offset;
    rx_done[lane] = 0;
    arm_count[lane]++;
  endfunction

  // Half the time as two writes of two bytes each
  task automatic program_lane(int lane, int first_block, int block_count);
    logic [31:0] value = (32'(block_count & 1023) << 16) | 32'(first_block & 511);
    bit          aborted;
    if ($urandom_range(0, 1)) begin
      reg_write(lane_reg(lane, LANE_RANGE), value);
    end else begin
      axi_write(lane_reg(lane, LANE_RANGE), value ^ 32'hFFFF_0000, 4'b0011, aborted);
      axi_write(lane_reg(lane, LANE_RANGE), value ^ 32'h0000_FFFF, 4'b1100, aborted);
      reg_expect(lane_reg(lane, LANE_RANGE), value);
    end
  endtask

  task automatic set_enable(logic [3:0] enable);
    reg_write(REG_CONTROL, {28'h0, enable});
  endtask

  // Start lanes on one geometry, each with its own range
  task automatic start_lanes(logic [3:0] mask, int range_log2, int first_block [LANES],
                             int block_count [LANES], int case_offset [LANES]);
    reg_write(REG_GEOMETRY, 32'(range_log2));
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        program_lane(lane, first_block[lane], block_count[lane]);
        arm(lane, range_log2, first_block[lane] % 512, block_count[lane], case_offset[lane]);
      end
    set_enable(mirror[2][3:0] | mask);
    note($sformatf("lanes %b started on RANGE_LOG2 %0d", mask, range_log2));
    check_running(mask);
  endtask

  // A started lane is busy, or done at once
  task automatic check_running(logic [3:0] mask);
    logic [31:0] status;
    repeat (8) @(posedge core_clk);
    read_status(status);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && !status[lane] && !status[4 + lane])
        fail($sformatf("lane %0d is neither busy nor done after its start, STATUS %08h", lane, status));
  endtask

  task automatic start_simple(logic [3:0] mask, int range_log2, int first_block, int first_step,
                              int block_count);
    int firsts [LANES];
    int counts [LANES];
    int cases [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      firsts[lane] = first_block + lane * first_step;
      counts[lane] = block_count;
      cases[lane] = -1;
    end
    start_lanes(mask, range_log2, firsts, counts, cases);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Wait for the receivers, then for DONE
  task automatic wait_sweeps(logic [3:0] mask, int timeout_cycles);
    logic [31:0] status;
    longint      limit = core_cycle + timeout_cycles;
    bit          all_done = 0;
    while (!all_done && core_cycle < limit) begin
      @(posedge core_clk);
      all_done = 1;
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane] && !rx_done[lane])
          all_done = 0;
    end
    note($sformatf("lanes %b have sent their sweeps", mask));
    if (!all_done) begin
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane] && !rx_done[lane])
          fail($sformatf("lane %0d sent %0d of %0d bursts in %0d cycles", lane, rx_bursts[lane],
                         rx_total[lane], timeout_cycles));
      return;
    end
    repeat (4) @(posedge core_clk);
    read_status(status);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && (status[4 + lane] !== 1'b1 || status[lane] !== 1'b0))
        fail($sformatf("lane %0d has sent its sweep but STATUS is %08h", lane, status));
  endtask

  task automatic wait_idle(logic [3:0] mask, int timeout_cycles);
    logic [31:0] status;
    longint      limit = core_cycle + timeout_cycles;
    status = 32'hFF;
    while (((status[3:0] | status[7:4]) & mask) != 0 && core_cycle < limit)
      read_status(status);
    if ((status[3:0] & mask) != 0)
      fail($sformatf("lanes %b still busy %0d cycles after a stop", status[3:0] & mask, timeout_cycles));
    if ((status[7:4] & mask) != 0)
      fail($sformatf("lanes %b still DONE %0d cycles after ENABLE fell", status[7:4] & mask, timeout_cycles));
  endtask

  task automatic check_counters(int lane, int bursts, int malformed);
    logic [31:0] errors;
    logic [31:0] perf;
    reg_read(lane_reg(lane, LANE_ERRORS), errors);
    reg_read(lane_reg(lane, LANE_PERF), perf);
    if (errors !== 32'(malformed))
      fail($sformatf("lane %0d ERRORS %08h, expected MALFORMED %0d", lane, errors, malformed));
    if (bursts >= 0 && perf[15:0] !== 16'(bursts))
      fail($sformatf("lane %0d PERF BURSTS %0d, expected %0d", lane, perf[15:0], bursts));
    if (perf[31:22] !== 0 || (bursts > 0 && perf[21:16] < 6))
      fail($sformatf("lane %0d PERF %08h has a LATENCY_MAX below the six-cycle pipeline", lane, perf));
  endtask

  task automatic check_all_counters(logic [3:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        check_counters(lane, rx_total[lane], 0);
  endtask

  task automatic stop_all();
    set_enable(4'h0);
    wait_idle(4'hF, 400);
  endtask

  // Bursts of the sweep armed last
  task automatic wait_bursts(int lane, int bursts, int timeout_cycles);
    longint limit = core_cycle + timeout_cycles;
    while ((rx_sweep[lane] != arm_count[lane] || rx_bursts[lane] < bursts) && core_cycle < limit)
      @(posedge core_clk);
    if (rx_sweep[lane] != arm_count[lane] || rx_bursts[lane] < bursts)
      fail($sformatf("lane %0d sent %0d of %0d bursts in %0d cycles", lane, rx_bursts[lane], bursts,
                     timeout_cycles));
  endtask

  // ------------------------------------------------------------
  // Power-up
  // ------------------------------------------------------------

  task automatic load_case_streams();
    if (decoders == 8)
      $readmemh("tests/cases/case_stream_d8.hex", case_stream);
    else
      $readmemh("tests/cases/case_stream_d4.hex", case_stream);
  endtask

  task automatic check_reset_values();
    reg_expect(REG_GEOMETRY, 32'h0000_0002);
    reg_expect(REG_CONTROL, 32'h0000_0000);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(lane_reg(lane, LANE_RANGE), 32'h0001_0000);
      reg_expect(lane_reg(lane, LANE_CREDITS), 32'h0000_0008);
      reg_expect(lane_reg(lane, LANE_ERRORS), 32'h0000_0000);
      reg_expect(lane_reg(lane, LANE_PERF), 32'h0000_0000);
    end
    reg_expect(8'h50, 32'h0);
    reg_expect(8'hFC, 32'h0);
  endtask

  task automatic read_id();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id !== 32'h4B43_0108 && id !== 32'h4B43_0104)
      fail($sformatf("ID reads %08h", id));
    decoders = (id[3:0] == 4'd4) ? 4 : 8;
    decoders_read = int'(id[3:0]);
    load_case_streams();
  endtask

  // Every reset asserted from time 0, then released in the given order
  task automatic power_up(bit ret_first);
    logic [31:0] status;
    repeat (4) @(posedge core_clk);
    core_judge = 1;
    repeat (4) @(posedge cfg_clk);
    cfg_judge = 1;
    repeat (8) @(posedge core_clk);
    lane_judge = 1;
    repeat (12) @(posedge core_clk);
    if (ret_first) begin
      for (int lane = 0; lane < LANES; lane++) begin
        release_ret_reset(lane);
        repeat (3) @(posedge core_clk);
      end
      repeat (10) @(posedge core_clk);
      release_cfg_reset();
      repeat (30) @(posedge core_clk);
      release_core_reset();
    end else begin
      release_cfg_reset();
      release_core_reset();
      for (int lane = 0; lane < LANES; lane++)
        release_ret_reset(lane);
    end
    repeat (8) @(posedge core_clk);
    note("resets released");
    read_id();
    note($sformatf("%0d decoders a lane", decoders));
    check_reset_values();
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS reads %08h after power-up, expected 0", status));
  endtask

  // ------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------

  // Directed blocks and the model's stream, then random geometries
  // Register access rules: strobes, read-only and unused addresses, and a
  // write meeting a read of the same register
  task automatic exercise_registers();
    logic [31:0] data;
    bit          aborted;
    for (int index = 0; index < 8; index++)
      axi_write(8'($urandom_range(0, 255)) | 8'h40, $urandom, 4'($urandom), aborted);
    for (int address = 0; address < 256; address += 4)
      if (address >= 8'h50 || address == REG_ID || address == REG_STATUS
          || (address >= 8'h10 && address % 16 >= 8)) begin
        axi_write(8'(address), 32'hFFFF_FFFF, 4'hF, aborted);
        reg_read(8'(address), data);
        if (address == REG_ID && data !== (32'h4B43_0100 | 32'(decoders_read)))
          fail($sformatf("ID reads %08h after a write", data));
        else if (address != REG_ID && data !== 32'h0)
          fail($sformatf("register 0x%02h reads %08h after a write, expected 0", address, data));
      end
    for (int index = 0; index < 12; index++)
      fork
        axi_write(lane_reg(3, LANE_RANGE), $urandom, 4'($urandom), aborted);
        begin
          repeat ($urandom_range(0, 3)) @(posedge cfg_clk);
          reg_read(lane_reg(3, LANE_RANGE), data);
        end
      join
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_reg(lane, LANE_RANGE), 32'h0001_0000);
      reg_write(lane_reg(lane, LANE_CREDITS), 32'h0000_0008);
    end
    check_reset_values();
  endtask

  // Coverage blocks hold a codeword of every run length at every position,
  // with another after it. Every lane reads part 0 in the decode run and
  // part 1 in the malformed run, so every decoder meets every block. A
  // missing or empty list would leave them out.
  task automatic coverage_half(input int part, output int first, output int count);
    int file = $fopen("tests/cases/case_coverage.hex", "r");
    int total = int'(case_coverage[1]);
    if (file == 0)
      fail("tests/cases/case_coverage.hex is missing");
    else
      $fclose(file);
    if ($isunknown({case_coverage[0], case_coverage[1]}) || total < 2
        || int'(case_coverage[0]) + total > 512)
      fail($sformatf("tests/cases/case_coverage.hex gives %0d coverage blocks from range block %0d",
                     total, case_coverage[0]));
    first = int'(case_coverage[0]) + part * (total / 2);
    count = (part == 0) ? total / 2 : total - total / 2;
  endtask

  task automatic sweep_coverage(int first, int count);
    start_simple(4'hF, 9, first, 0, count);
    wait_sweeps(4'hF, 5000);
    check_all_counters(4'hF);
    stop_all();
  endtask

  task automatic run_decode();
    int firsts [LANES];
    int counts [LANES];
    int cases [LANES];
    int choices [8] = '{4, 5, 6, 7, 8, 9, 9, 12};
    int coverage_first;
    int coverage_count;
    coverage_half(0, coverage_first, coverage_count);
    power_up(0);
    exercise_registers();
    queue_region(MAP_CASE, 9, 0, 32);
    fill_wait();
    for (int lane = 0; lane < LANES; lane++) begin
      firsts[lane] = 4 * lane;
      counts[lane] = 4;
      cases[lane] = 64 * lane;
    end
    start_lanes(4'hF, 9, firsts, counts, cases);
    wait_sweeps(4'hF, 4000);
    for (int lane = 0; lane < LANES; lane++)
      check_counters(lane, 8, int'(case_malformed[lane]));
    stop_all();

    // every directed block through every decoder of every lane, while the
    // first half of the coverage blocks is written
    queue_region(MAP_CASE, 9, 32, 80);
    fill_wait();
    queue_region(MAP_CASE, 9, coverage_first, coverage_count);
    start_simple(4'hF, 9, 32, 10, 40);
    wait_sweeps(4'hF, 4000);
    fill_wait();
    check_all_counters(4'hF);
    stop_all();
    sweep_coverage(coverage_first, coverage_count);

    for (int round = 0; round < 3; round++) begin
      int range_log2 = choices[$urandom_range(0, 7)];
      int bursts_per_block = chirps(range_log2) / 4;
      clear_slab();
      for (int lane = 0; lane < LANES; lane++) begin
        firsts[lane] = $urandom_range(0, 511);
        counts[lane] = $urandom_range(1, (bursts_per_block >= 24) ? 1 : 24 / bursts_per_block);
        cases[lane] = -1;
        queue_region(MAP_A, range_log2, firsts[lane], counts[lane]);
      end
      fill_wait();
      $display("decode round %0d: RANGE_LOG2 %0d, lanes from %0d %0d %0d %0d, counts %0d %0d %0d %0d",
               round, range_log2, firsts[0], firsts[1], firsts[2], firsts[3],
               counts[0], counts[1], counts[2], counts[3]);
      start_lanes(4'hF, range_log2, firsts, counts, cases);
      reg_expect(REG_GEOMETRY, 32'(range_log2));
      wait_sweeps(4'hF, 8000);
      check_all_counters(4'hF);
      stop_all();
    end
  endtask

  // Malformed blocks, counted again from 0 at the next start
  task automatic run_malformed();
    int firsts [LANES];
    int counts [LANES];
    int cases [LANES];
    int coverage_first;
    int coverage_count;
    coverage_half(1, coverage_first, coverage_count);
    power_up(0);
    queue_region(MAP_CASE, 9, 16, 16);
    fill_wait();
    for (int lane = 0; lane < LANES; lane++) begin
      firsts[lane] = 16 + 4 * lane;
      counts[lane] = 4;
      cases[lane] = 256 + 64 * lane;
    end
    for (int pass = 0; pass < 2; pass++) begin
      start_lanes(4'hF, 9, firsts, counts, cases);
      wait_sweeps(4'hF, 4000);
      for (int lane = 0; lane < LANES; lane++)
        check_counters(lane, 8, int'(case_malformed[LANES + lane]));
      stop_all();
    end

    // malformed blocks through every decoder position, while the second
    // half of the coverage blocks is written
    queue_region(MAP_CASE, 9, 112, 96);
    fill_wait();
    queue_region(MAP_CASE, 9, coverage_first, coverage_count);
    start_simple(4'hF, 9, 112, 24, 24);
    wait_sweeps(4'hF, 4000);
    fill_wait();
    for (int lane = 0; lane < LANES; lane++)
      check_counters(lane, 48, sweep_malformed(9, 112 + 24 * lane, 24));
    stop_all();
    sweep_coverage(coverage_first, coverage_count);
  endtask

  // Lanes meeting on bank pairs, and fills meeting reads
  task automatic run_conflict();
    int firsts [LANES] = '{5, 5, 32, 2};
    int counts [LANES] = '{8, 8, 8, 8};
    int cases [LANES] = '{-1, -1, -1, -1};
    power_up(0);

    // two lanes on the same blocks, two on blocks sharing pairs, fill on
    // other rows of the same pairs
    queue_region(MAP_A, 8, 0, 64);
    fill_wait();
    start_lanes(4'hF, 8, firsts, counts, cases);
    queue_region(MAP_B, 8, 64, 64);
    wait_sweeps(4'hF, 3000);
    fill_wait();
    check_all_counters(4'hF);
    stop_all();

    // all four lanes on the same blocks at once
    start_simple(4'hF, 8, 20, 0, 6);
    wait_sweeps(4'hF, 3000);
    check_all_counters(4'hF);
    stop_all();

    // fill of the blocks being read: either whole block, never a mix
    for (int lane = 0; lane < LANES; lane++) begin
      firsts[lane] = 4 * lane;
      counts[lane] = 4;
    end
    fill_race = 1;
    start_lanes(4'hF, 8, firsts, counts, cases);
    for (int step = 0; step < 4; step += 2)
      for (int chirp = 0; chirp < 16; chirp++)
        for (int lane = 0; lane < LANES; lane++)
          queue_map_beat(MAP_B, (chirp * 256 + 4 * lane + step) >> 1);
    wait_sweeps(4'hF, 3000);
    fill_wait();
    fill_race = 0;
    for (int lane = 0; lane < LANES; lane++)
      note($sformatf("lane %0d read %0d blocks before and %0d after their refill", lane,
                     rx_old_blocks[lane], rx_new_blocks[lane]));
    check_all_counters(4'hF);
    stop_all();
    for (int address = 0; address < SLAB_BLOCKS; address++)
      slab_older[address] = NO_ENTRY;

    // the new data is whole everywhere
    start_lanes(4'hF, 8, firsts, counts, cases);
    wait_sweeps(4'hF, 3000);
    check_all_counters(4'hF);
    stop_all();

    // Sweeps of range block 0 of 512 chirps, each stopped after two bursts.
    // A fill hold of random length keeps the last read of the first group,
    // so the group opens on either phase of core_clk.
    queue_region(MAP_A, 3, 0, 1);
    fill_wait();
    reg_write(REG_GEOMETRY, 32'd3);
    for (int lane = 0; lane < LANES; lane++)
      program_lane(lane, 0, 1);
    for (int sweep = 0; sweep < 8; sweep++) begin
      for (int lane = 0; lane < LANES; lane++)
        arm(lane, 3, 0, 1);
      hold_pair(MAP_A, bank_pair(7 * 8), $urandom_range(40, 47));
      set_enable(4'hF);
      for (int lane = 0; lane < LANES; lane++)
        wait_bursts(lane, 2, 1000);
      stop_all();
    end
    fill_wait();

    // Two lanes alone at one pair with different rows, in every order. The
    // lane that reads there alone first is last in the round-robin order
    // at that pair, so the other lane is granted first when both wait
    // behind a fill hold, and the first lane stays last.
    for (int lane = 0; lane < LANES; lane++)
      queue_region(MAP_A, 9, HELD_BLOCKS[lane], 1);
    fill_wait();
    reg_write(REG_GEOMETRY, 32'd9);
    for (int lane = 0; lane < LANES; lane++)
      program_lane(lane, HELD_BLOCKS[lane], 1);
    for (int last = 0; last < LANES; last++) begin
      arm(last, 9, HELD_BLOCKS[last], 1);
      set_enable(4'(1 << last));
      wait_sweeps(4'(1 << last), 1000);
      set_enable(4'h0);
      for (int other = 0; other < LANES; other++)
        if (other != last) begin
          arm(last, 9, HELD_BLOCKS[last], 1);
          arm(other, 9, HELD_BLOCKS[other], 1);
          hold_pair(MAP_A, 13, 40);
          set_enable(4'((1 << last) | (1 << other)));
          wait_sweeps(4'((1 << last) | (1 << other)), 1000);
          fill_wait();
          check_counters(last, rx_total[last], 0);
          check_counters(other, rx_total[other], 0);
          set_enable(4'h0);
        end
    end
  endtask

  // Fill, refill with other data, and beats that meet on one address
  task automatic run_refill();
    power_up(0);
    queue_region(MAP_A, 7, 0, 12);
    fill_wait();
    start_simple(4'hF, 7, 0, 3, 3);
    wait_sweeps(4'hF, 3000);
    check_all_counters(4'hF);
    stop_all();

    queue_region(MAP_B, 7, 0, 12);
    fill_wait();
    start_simple(4'hF, 7, 0, 3, 3);
    wait_sweeps(4'hF, 3000);
    check_all_counters(4'hF);
    stop_all();

    // two beats to one address back to back: the later wins
    for (int address = 0; address < FILL_BEATS; address++)
      if (in_sweep(2 * address, 7, 0, 12)) begin
        queue_map_beat((address % 2) ? MAP_A : MAP_B, address);
        queue_map_beat((address % 2) ? MAP_B : MAP_A, address);
      end

    // the last beats land just before the CONTROL write that starts the lanes
    while (fill_queue.size() > 0)
      @(posedge core_clk);
    start_simple(4'hF, 7, 0, 3, 3);
    wait_sweeps(4'hF, 3000);
    check_all_counters(4'hF);
    stop_all();
  endtask

  // Core reset alone in mid-traffic
  task automatic run_reset_core();
    logic [31:0] status;
    power_up(0);
    reg_write(lane_reg(0, LANE_CREDITS), 32'd6);
    queue_region(MAP_A, 9, 0, 32);
    fill_wait();
    start_simple(4'hF, 9, 0, 2, 8);
    for (int lane = 0; lane < LANES; lane++)
      wait_bursts(lane, 1, 500);

    // refill the upper range blocks while the lanes read the lower ones,
    // and reset early in a burst
    fill_every = 2;
    for (int address = 0; address < FILL_BEATS; address++)
      if (in_sweep(2 * address, 9, 16, 16))
        queue_map_beat(MAP_B, address);
    repeat ($urandom_range(20, 40)) @(posedge core_clk);
    wait_burst_start(0, 400);
    assert_core_reset();
    repeat (20) @(posedge core_clk);
    release_core_reset();

    // the first beat offered after the release is taken and written
    repeat (40) @(posedge core_clk);
    read_status(status);
    if (status !== 32'h0000_0F00)
      fail($sformatf("STATUS reads %08h after a core reset, expected 00000F00", status));

    // the lanes had sent bursts, and a core reset clears their counters
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(lane_reg(lane, LANE_ERRORS), 32'h0);
      reg_expect(lane_reg(lane, LANE_PERF), 32'h0);
    end
    fill_wait();
    fill_every = 1;

    // the lanes start again on a new range, which holds every refilled
    // block, once their ret resets have run
    for (int lane = 0; lane < LANES; lane++) begin
      program_lane(lane, 8 * lane, 8);
      arm(lane, 9, 8 * lane, 8);
    end
    repeat (50) @(posedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      core_quiet_point();
      ret_rst_n[lane] = 1'b0;
      repeat (16) @(posedge core_clk);
      release_ret_reset(lane);
      if (lane == 1) begin
        read_status(status);
        if (status[11:8] !== 4'b1100)
          fail($sformatf("STATUS reads %08h with two ret resets run", status));
      end
    end
    wait_sweeps(4'hF, 3000);
    check_all_counters(4'hF);
    stop_all();

    // Core reset with the lanes stalled on credits, when every decoder holds
    // a block. The next sweep reads other range blocks, so a block left from
    // before the reset would show in its first group.
    for (int lane = 0; lane < LANES; lane++)
      hold_credits[lane] = 1;
    start_simple(4'hF, 9, 0, 8, 8);
    repeat (300) @(posedge core_clk);
    assert_core_reset();
    repeat (20) @(posedge core_clk);
    release_core_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      hold_credits[lane] = 0;
      program_lane(lane, 8 * ((lane + 2) % LANES), 4);
      arm(lane, 9, 8 * ((lane + 2) % LANES), 4);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      core_quiet_point();
      ret_rst_n[lane] = 1'b0;
      repeat (16) @(posedge core_clk);
      release_ret_reset(lane);
    end
    wait_sweeps(4'hF, 3000);
    check_all_counters(4'hF);
    stop_all();
  endtask

  // cfg reset alone in mid-traffic, with a transfer waiting at its release
  task automatic run_reset_cfg();
    logic [31:0] data;
    bit          aborted;
    power_up(0);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_reg(lane, LANE_CREDITS), 32'd3);
      return_delay[lane] = 6;
    end
    queue_region(MAP_A, 9, 0, 40);
    fill_wait();
    start_simple(4'hF, 9, 0, 10, 10);
    wait_bursts(3, 2, 800);

    fork
      begin
        axi_write(lane_reg(1, LANE_RANGE), 32'h0003_0007, 4'hF, aborted);
        if (!aborted)
          axi_read(REG_STATUS, data, aborted);
        if (!aborted)
          fail("the AXI traffic finished before cfg reset");
      end
      begin
        repeat ($urandom_range(2, 6)) @(posedge core_clk);
        assert_cfg_reset();
      end
    join

    // the lanes stop as from a cleared ENABLE; the next transfer is offered
    // throughout the reset and taken at the first edge with ready
    repeat (20) @(posedge core_clk);
    fork
      begin
        reg_write(lane_reg(2, LANE_CREDITS), 32'd9);
      end
      begin
        repeat ($urandom_range(0, 3)) @(posedge core_clk);
        release_cfg_reset();
      end
    join
    wait_idle(4'hF, 400);
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_GEOMETRY, 32'h2);
    reg_expect(lane_reg(1, LANE_RANGE), 32'h0001_0000);
    reg_expect(lane_reg(2, LANE_CREDITS), 32'h9);

    // the credit counts carry on from before the reset: no reload to 9
    for (int lane = 0; lane < LANES; lane++)
      hold_credits[lane] = 1;
    start_simple(4'hF, 9, 20, 5, 4);
    repeat (400) @(posedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      hold_credits[lane] = 0;
      return_delay[lane] = 2;
    end
    wait_sweeps(4'hF, 4000);
    check_all_counters(4'hF);
    stop_all();
  endtask

  // Each ret reset alone in mid-burst, with ret_clk stopped during it
  task automatic run_reset_ret();
    logic [31:0] status;
    power_up(0);
    for (int lane = 0; lane < LANES; lane++)
      reg_write(lane_reg(lane, LANE_CREDITS), 32'd4);
    queue_region(MAP_A, 9, 0, 64);
    fill_wait();
    start_simple(4'hF, 9, 0, 16, 16);
    for (int lane = 0; lane < LANES; lane++) begin
      wait_bursts(lane, rx_bursts[lane] + 2, 600);

      // a credit step in the first ret_clk cycle after the release
      ret_reset_stopped(lane, 1, 1);
      read_status(status);
      if (status[8 + lane] !== 1'b0 || status[lane] !== 1'b1)
        fail($sformatf("STATUS reads %08h after the ret reset of lane %0d", status, lane));
    end
    wait_sweeps(4'hF, 4000);
    for (int lane = 0; lane < LANES; lane++)
      check_counters(lane, -1, 0);
    stop_all();

    // a ret reset with the lane idle loads the credits at its next start
    reg_write(lane_reg(2, LANE_CREDITS), 32'd1);
    ret_reset_stopped(2, 0, 0);
    hold_credits[2] = 1;
    start_simple(4'h4, 9, 0, 0, 2);
    repeat (300) @(posedge core_clk);
    if (rx_started[2] != 1)
      fail($sformatf("lane 2 sent %0d bursts on one credit", rx_started[2]));
    hold_credits[2] = 0;
    wait_sweeps(4'h4, 2000);
    check_all_counters(4'h4);
  endtask

  // Ret resets released before the core reset, INIT_CREDITS written after
  task automatic run_powerup();
    int credits [LANES] = '{1, 2, 5, 0};
    power_up(1);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_reg(lane, LANE_CREDITS), 32'(credits[lane]));
      hold_credits[lane] = 1;
    end
    queue_region(MAP_A, 9, 0, 16);
    fill_wait();
    start_simple(4'hF, 9, 0, 4, 4);
    repeat (400) @(posedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      int allowed = (credits[lane] == 0) ? 1 : credits[lane];
      if (rx_started[lane] != allowed)
        fail($sformatf("lane %0d sent %0d bursts on %0d credits", lane, rx_started[lane], allowed));
      hold_credits[lane] = 0;
    end
    wait_sweeps(4'hF, 3000);
    check_all_counters(4'hF);
  endtask

  // ENABLE cleared in mid-sweep and set again with a new RANGE_LOG2
  task automatic run_restart();
    logic [31:0] status;
    power_up(0);
    queue_region(MAP_A, 9, 0, 64);
    queue_region(MAP_A, 8, 0, 32);
    queue_region(MAP_A, 6, 0, 16);
    fill_wait();

    // stop in mid-sweep, then start afresh on r = 8
    start_simple(4'hF, 9, 0, 16, 16);
    wait_bursts(3, 5, 1000);
    stop_all();
    start_simple(4'hF, 8, 1, 8, 7);
    wait_bursts(0, 6, 1000);

    // clear and set again at once: the lane finishes stopping, then starts
    // on r = 6
    for (int lane = 0; lane < LANES; lane++) begin
      program_lane(lane, 3 * lane, 2);
      arm(lane, 6, 3 * lane, 2);
    end
    reg_write(REG_GEOMETRY, 32'd6);
    set_enable(4'h0);
    set_enable(4'hF);

    // GEOMETRY written while the lanes run waits for their next start
    reg_write(REG_GEOMETRY, 32'd13);
    wait_sweeps(4'hF, 3000);
    check_all_counters(4'hF);
    set_enable(4'h0);

    // a BLOCK_COUNT of 0 ends the sweep at once
    program_lane(0, 7, 0);
    set_enable(4'h1);
    repeat (30) @(posedge core_clk);
    read_status(status);
    if (status[4] !== 1'b1 || status[0] !== 1'b0)
      fail($sformatf("STATUS reads %08h after an empty sweep", status));
    check_counters(0, 0, 0);
    set_enable(4'h0);

    // RANGE_LOG2 13 acts as 9 and reads back as written
    for (int lane = 0; lane < LANES; lane++) begin
      program_lane(lane, 40 + lane, 3);
      arm(lane, 9, 40 + lane, 3);
    end
    set_enable(4'hF);
    reg_expect(REG_GEOMETRY, 32'd13);
    wait_sweeps(4'hF, 3000);
    check_all_counters(4'hF);
    stop_all();

    // RANGE_LOG2 1 acts as 2. Range blocks of 1,024 chirps carry the group
    // count through every bit that frames a range block, and two of them
    // carry BURSTS to 512. A group takes an even number of cycles, so two
    // fill holds that end on cycles of opposite parity put the later groups
    // on both phases of core_clk.
    for (int chirp = 0; chirp < 1024; chirp++)
      queue_map_beat(MAP_A, 2 * chirp + 1);
    fill_wait();
    reg_write(REG_GEOMETRY, 32'd1);
    program_lane(0, 2, 2);
    arm(0, 1, 2, 2);
    return_delay[0] = 0;
    set_enable(4'h1);
    wait_bursts(0, 20, 1000);
    hold_pair(MAP_A, 4, 100);
    fill_wait();
    wait_bursts(0, 280, 4000);
    hold_pair(MAP_A, 4, 101);
    fill_wait();
    wait_sweeps(4'h1, 6000);
    check_counters(0, 512, sweep_malformed(1, 2, 2));
    set_enable(4'h0);

    // the start of the same sweep, then a stop
    arm(0, 1, 2, 2);
    set_enable(4'h1);
    wait_bursts(0, 16, 1500);
    stop_all();
    reg_expect(REG_GEOMETRY, 32'd1);
  endtask

  // Initial credits 1 and 15, and the Gray count wrapping
  task automatic run_credits();
    int credits [LANES] = '{1, 15, 1, 15};
    int firsts [LANES] = '{0, 12, 52, 64};
    int counts [LANES] = '{12, 40, 12, 40};
    int cases [LANES] = '{-1, -1, -1, -1};
    power_up(0);
    for (int lane = 0; lane < LANES; lane++)
      reg_write(lane_reg(lane, LANE_CREDITS), 32'(credits[lane]));
    queue_region(MAP_A, 9, 0, 104);
    fill_wait();

    // the lanes on 15 credits have bursts left for three rounds
    start_lanes(4'hF, 9, firsts, counts, cases);

    // hold the credits until 15 bursts are out, then free them all
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        hold_credits[lane] = 1;
      repeat (260) @(posedge core_clk);
      for (int lane = 0; lane < LANES; lane++)
        if (rx_outstanding[lane] != credits[lane])
          fail($sformatf("lane %0d holds %0d bursts outstanding on %0d credits", lane,
                         rx_outstanding[lane], credits[lane]));
      for (int lane = 0; lane < LANES; lane++)
        hold_credits[lane] = 0;
      repeat (60) @(posedge core_clk);
    end
    wait_sweeps(4'hF, 4000);
    check_all_counters(4'hF);
    stop_all();
    scan_mode_credits();
  endtask

  // With scan_mode at 1 and scan_en at 0, scan_clk clocks every domain
  // and the credits are captured on it. Lanes 0 and 2 hold one credit, so
  // each sends one burst and waits. The credits freed while the functional
  // clocks are stopped must carry the rest of their sweeps out.
  task automatic scan_mode_credits();
    longint limit;
    int     earlier [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      hold_credits[lane] = 1;
      earlier[lane] = rx_started[lane];
    end
    start_simple(4'b0101, 9, 0, 30, 2);
    repeat (200) @(posedge core_clk);
    for (int lane = 0; lane < LANES; lane += 2)
      if (rx_started[lane] - earlier[lane] != 1)
        fail($sformatf("lane %0d sent %0d bursts on one credit before scan mode", lane,
                       rx_started[lane] - earlier[lane]));
    enter_scan_mode();
    for (int lane = 0; lane < LANES; lane++)
      hold_credits[lane] = 0;
    limit = 400;
    while (!(rx_done[0] && rx_done[2]) && limit > 0) begin
      @(posedge scan_clk);
      limit--;
    end
    for (int lane = 0; lane < LANES; lane += 2)
      if (!rx_done[lane])
        fail($sformatf("lane %0d sent %0d of %0d bursts in 400 scan_clk cycles of scan mode",
                       lane, rx_bursts[lane], rx_total[lane]));
    leave_scan_mode();
    wait_sweeps(4'b0101, 200);
    check_all_counters(4'b0101);
    stop_all();
  endtask

  // The mode changes while every clock at the ports is low
  task automatic enter_scan_mode();
    core_clk_stop = 1;
    wait (core_clk_stopped);
    #(1.0);
    note("scan mode");
    scan_mode = 1'b1;
    #(1.0);
    scan_clk_run = 1;
  endtask

  task automatic leave_scan_mode();
    scan_clk_run = 0;
    #(SCAN_PERIOD_NS);
    scan_mode = 1'b0;
    #(1.0);
    note("functional mode");
    core_clk_stop = 0;
    repeat (4) @(posedge core_clk);
  endtask

  // Each lane alone, so no read contends. With ample credits a lane also
  // streams at its peak: the decoders run in lockstep, a codeword a cycle
  // each, and a group's blocks are read while the group before it decodes,
  // so a group starts every 16 cycles.
  task automatic run_latency();
    logic [31:0] perf;
    int          largest = 0;
    power_up(0);
    queue_region(MAP_A, 9, 0, 64);
    fill_wait();
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_reg(lane, LANE_CREDITS), 32'd15);
      return_delay[lane] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      start_simple(4'(1 << lane), 9, 0, 8, 8);
      wait_sweeps(4'(1 << lane), 2000);
      reg_read(lane_reg(lane, LANE_PERF), perf);
      $display("lane %0d LATENCY_MAX %0d", lane, perf[21:16]);
      if (perf[21:16] !== 6'd6)
        fail($sformatf("lane %0d LATENCY_MAX %0d without contention, expected 6", lane, perf[21:16]));
      if (int'(perf[21:16]) > largest)
        largest = int'(perf[21:16]);
      check_counters(lane, 16, 0);
      check_peak(lane);
      set_enable(4'h0);
    end
    $display("FIGURE read_latency_cycles %0d", largest);

    // reads held behind a long fill burst saturate LATENCY_MAX. The lanes'
    // first blocks lie on pair 13 in four different rows, so when the fill
    // ends the four full queues meet there with different rows. Before each
    // hold one lane reads alone, which puts it last in the round-robin order
    // at that pair, so over four holds each lane waits behind each other one.
    reg_write(REG_GEOMETRY, 32'd9);
    for (int lane = 0; lane < LANES; lane++)
      program_lane(lane, HELD_BLOCKS[lane], 1);
    for (int last = 0; last < LANES; last++) begin
      arm(last, 9, HELD_BLOCKS[last], 1);
      set_enable(4'(1 << last));
      wait_sweeps(4'(1 << last), 1000);
      set_enable(4'h0);
      for (int lane = 0; lane < LANES; lane++)
        arm(lane, 9, HELD_BLOCKS[lane], 1);
      hold_pair(MAP_A, 13, 192);
      set_enable(4'hF);
      wait_sweeps(4'hF, 2000);
      fill_wait();
      for (int lane = 0; lane < LANES; lane++) begin
        reg_read(lane_reg(lane, LANE_PERF), perf);
        if (perf[21:16] !== 6'd63)
          fail($sformatf("lane %0d LATENCY_MAX %0d after its read waited behind the fill, expected 63",
                         lane, perf[21:16]));
        check_counters(lane, rx_total[lane], 0);
      end
      set_enable(4'h0);
    end

    // Each later read of the group in turn is the one that waits longest.
    // The pair of read s - 3 is held first, so reads s - 3 to s fill the
    // four queue entries and read s + 1 is requested only once read s - 3
    // is granted. The pair of read s is held next, long enough that only
    // read s passes 63 cycles. Read s of every lane lies on the same pair.
    for (int slot = 3; slot < decoders_read; slot++) begin
      for (int lane = 0; lane < LANES; lane++)
        arm(lane, 9, HELD_BLOCKS[lane], 1);
      hold_pair(MAP_A, bank_pair((slot - 3) * 512 + HELD_BLOCKS[0]), 64);
      hold_pair(MAP_A, bank_pair(slot * 512 + HELD_BLOCKS[0]), 45);
      set_enable(4'hF);
      wait_sweeps(4'hF, 2000);
      fill_wait();
      for (int lane = 0; lane < LANES; lane++) begin
        reg_read(lane_reg(lane, LANE_PERF), perf);
        if (perf[21:16] !== 6'd63)
          fail($sformatf("lane %0d LATENCY_MAX %0d with read %0d held longest, expected 63",
                         lane, perf[21:16], slot));
        check_counters(lane, rx_total[lane], 0);
      end
      set_enable(4'h0);
    end

    // The first read of a group is requested at the start edge of the
    // group before it, which lies a fixed number of edges ahead of that
    // group's first beat. Each lane alone reads range block 'lane' at
    // RANGE_LOG2 8, and a fill hold on the pair of the second group's
    // first block makes that read the longest. Its latency then runs from
    // the start edge to the edge after the hold's last write.
    queue_region(MAP_A, 8, 0, LANES);
    fill_wait();
    reg_write(REG_GEOMETRY, 32'd8);
    for (int lane = 0; lane < LANES; lane++) begin
      int     held_block = decoders_read * 256 + lane;
      longint start_edge;
      int     expected;
      program_lane(lane, lane, 1);
      arm(lane, 8, lane, 1);
      hold_pair(MAP_A, bank_pair(held_block), 64);
      set_enable(4'(1 << lane));
      wait_sweeps(4'(1 << lane), 2000);
      fill_wait();
      start_edge = longint'($floor(rx_first_ns[lane] / period_ns)) - first_beat_edges();
      expected = int'(fill_last_edge + HELD_READ_EDGES - start_edge);
      reg_read(lane_reg(lane, LANE_PERF), perf);
      $display("lane %0d: start edge %0d, hold ends at edge %0d, LATENCY_MAX %0d, expected %0d", lane,
               start_edge, fill_last_edge, perf[21:16], expected);
      if (expected < 12 || expected > 60)
        fail($sformatf("lane %0d: the fill hold ended at edge %0d, too far from the start edge %0d",
                       lane, fill_last_edge, start_edge));
      else if (perf[21:16] !== 6'(expected))
        fail($sformatf("lane %0d LATENCY_MAX %0d for the next group's first read, expected %0d", lane,
                       perf[21:16], expected));
      check_counters(lane, rx_total[lane], 0);
      set_enable(4'h0);
    end
  endtask

  // Edges from the start edge of a group to the launch of its first beat,
  // with the transmitter idle and a credit in hand
  function automatic int first_beat_edges();
    return (decoders_read == 8) ? GROUP_FIRST_BEAT_D8 : GROUP_FIRST_BEAT_D8 + 8;
  endfunction

  // A group takes 16 cycles and leaves as D / 4 bursts of eight beats in
  // consecutive cycles, so at peak a burst begins every 64 / D cycles. At
  // four decoders that is eight beats and eight idle cycles, a beat every
  // second cycle on average, and the run ends with the last group's beats.
  task automatic check_peak(int lane);
    int burst_spacing = 64 / decoders_read;
    int cycles = int'((rx_last_ns[lane] - rx_first_ns[lane]) / period_ns);
    int expected = (rx_beats[lane] / 8 - 1) * burst_spacing + 7;
    if (rx_beats[lane] % 8 != 0 || cycles != expected)
      fail($sformatf("lane %0d sent %0d beats over %0d cycles, expected %0d at a burst every %0d", lane,
                     rx_beats[lane], cycles + 1, expected + 1, burst_spacing));
  endtask

  // Fill beats back to back on a bank pair and its neighbour, which hold
  // every read of those pairs. The beats rewrite their blocks with the
  // content that they hold, and the first is taken on a cycle of fixed
  // parity.
  task automatic hold_pair(int map_select, int pair, int length);
    int beats = fill_transfers;
    int queued = 0;
    fill_every = 1;
    @(posedge core_clk);
    if (core_cycle % 2 != 0)
      @(posedge core_clk);
    for (int beat = 0; beat < FILL_BEATS && queued < length; beat++)
      if ((((2 * beat) ^ (beat >> 3) ^ (beat >> 7)) & 14) == (pair & 14)) begin
        queue_map_beat(map_select, beat);
        queued++;
      end
    while (fill_transfers == beats)
      @(posedge core_clk);
  endtask

  // Four lanes reading while the fill writes elsewhere at one beat in four
  task automatic run_workload();
    real lowest = 100.0;
    real start_ns = 0.0;
    real end_ns = 0.0;
    power_up(0);
    queue_region(MAP_A, 5, 0, 16);
    fill_wait();
    for (int lane = 0; lane < LANES; lane++)
      return_delay[lane] = 3;

    fill_every = 4;
    for (int round = 0; round < 2; round++)
      for (int address = 0; address < FILL_BEATS; address++)
        if (in_sweep(2 * address, 5, 16, 16))
          queue_map_beat(MAP_B, address);
    start_simple(4'hF, 5, 0, 2, 8);
    wait_sweeps(4'hF, 6000);
    if (fill_queue.size() == 0)
      fail("the fill ran dry during the workload");
    fill_queue.delete();
    fill_wait();
    check_all_counters(4'hF);

    for (int lane = 0; lane < LANES; lane++) begin
      real cycles = (rx_last_ns[lane] - rx_first_ns[lane]) / period_ns + 1.0;
      real percent = 100.0 * rx_beats[lane] * 4.0 / (cycles * decoders_read / 2.0);
      $display("lane %0d: %0d beats in %0.0f cycles, %0.1f%%", lane, rx_beats[lane], cycles, percent);
      if (percent < lowest)
        lowest = percent;
      if (lane == 0 || rx_first_ns[lane] < start_ns)
        start_ns = rx_first_ns[lane];
      if (rx_last_ns[lane] > end_ns)
        end_ns = rx_last_ns[lane];
    end
    $display("FIGURE lane_throughput_pct %0.1f", lowest);
    $display("FIGURE workload_start_ns %0.0f", start_ns);
    $display("FIGURE workload_end_ns %0.0f", end_ns);
    stop_all();
  endtask

  // Short run for the four-state simulator
  task automatic run_xcheck();
    power_up(0);
    queue_region(MAP_A, 9, 0, 8);
    fill_wait();
    start_simple(4'hF, 9, 0, 2, 2);
    wait_sweeps(4'hF, 2000);
    check_all_counters(4'hF);
    stop_all();
  endtask

  // ------------------------------------------------------------
  // Control outputs stay known after reset
  // ------------------------------------------------------------

  always @(core_sample) begin
    if (lane_judge)
      for (int lane = 0; lane < LANES; lane++)
        if ($isunknown(out_valid[lane]) || $isunknown(out_frame[lane]))
          fail($sformatf("lane %0d out_valid or out_frame is unknown", lane));
  end

  // Forwarded clocks follow core_clk
  always @(posedge core_clk) begin
    #(period_ns / 4.0);
    for (int lane = 0; lane < LANES; lane++)
      if (fwd_clk[lane] !== 1'b1)
        fail($sformatf("lane%0d_fwd_clk is low in the high phase of core_clk", lane));
    #(period_ns / 2.0);
    for (int lane = 0; lane < LANES; lane++)
      if (fwd_clk[lane] !== 1'b0)
        fail($sformatf("lane%0d_fwd_clk is high in the low phase of core_clk", lane));
  end

  // ------------------------------------------------------------
  // Main
  // ------------------------------------------------------------

  // Watchdog
  initial begin : watchdog
    #(60_000.0);
    fail($sformatf("watchdog: test %s ran past 60 us of simulated time", test_name));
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
      ret_clk_stop[lane] = 0;
      stop_count[lane] = 0;
      stop_deadline[lane] = 0.0;
      arm_count[lane] = 0;
      hold_credits[lane] = 0;
      pregrant[lane] = 0;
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
    scan_clk_run = 0;
    core_clk_stop = 0;
    core_clk_stopped = 0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    fill_offered = 0;
    fill_race = 0;
    fill_every = 1;
    fill_phase = 0;
    fill_transfers = 0;
    core_edges_since_release = 0;
    cfg_edges_since_release = 0;
    cfg_reset_count = 0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    core_judge = 0;
    cfg_judge = 0;
    lane_judge = 0;
    error_count = 0;
    decoders_read = 8;
    mirror_reset();
    aw_busy = 0;
    w_busy = 0;
    write_state = 0;
    read_busy = 0;
    read_known = 0;
    clear_slab();

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "decode";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $readmemh("tests/cases/pool_blocks.hex", pool_block);
    $readmemh("tests/cases/pool_samples.hex", pool_sample);
    $readmemh("tests/cases/slab_map_a.hex", map_a);
    $readmemh("tests/cases/slab_map_b.hex", map_b);
    $readmemh("tests/cases/slab_map_case.hex", map_case);
    $readmemh("tests/cases/case_malformed.hex", case_malformed);
    $readmemh("tests/cases/case_coverage.hex", case_coverage);
    $display("test %s, core_clk period %0.5f ns", test_name, period_ns);

    case (test_name)
      "decode":      run_decode();
      "malformed":   run_malformed();
      "conflict":    run_conflict();
      "refill":      run_refill();
      "reset_core":  run_reset_core();
      "reset_cfg":   run_reset_cfg();
      "reset_ret":   run_reset_ret();
      "powerup":     run_powerup();
      "restart":     run_restart();
      "credits":     run_credits();
      "latency":     run_latency();
      "workload":    run_workload();
      "xcheck":      run_xcheck();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge core_clk);
    if (error_count == 0) begin
      $display("test %s: %0d fill beats, %0.1f us", test_name, fill_transfers, $realtime / 1000.0);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  end

endmodule
