// ============================================================
// koto_spare_tb.sv
// Spare register path bench
// ============================================================

module koto_spare_tb;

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
  localparam logic [7:0] REG_SPARE    = 8'h50;

  localparam int WRITE_SETTLE   = 4;
  localparam int RESET_SETTLE   = 8;
  localparam int RESET_CYCLES   = 16;
  localparam int FIRST_ACCEPT   = 4;

  // ------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------

  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;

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
  logic         ret_clk    [LANES];
  logic         ret_rst_n  [LANES];
  logic         fill_ready;
  logic [39:0]  scan_out;

  real    period_ns;
  string  test_name;
  event   core_sample;
  event   cfg_sample;
  longint core_cycle;
  longint cfg_edges;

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

  always @(posedge cfg_clk)
    cfg_edges++;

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
  // Design
  // ------------------------------------------------------------

  koto_crd dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .fill_valid      (1'b0),
    .fill_ready      (fill_ready),
    .fill_addr       (11'd0),
    .fill_data       (256'd0),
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
    .lane0_credit    (4'd0),
    .lane0_ret_clk   (ret_clk[0]),
    .lane0_ret_rst_n (ret_rst_n[0]),
    .lane1_out_data  (out_data[1]),
    .lane1_out_valid (out_valid[1]),
    .lane1_out_frame (out_frame[1]),
    .lane1_fwd_clk   (fwd_clk[1]),
    .lane1_credit    (4'd0),
    .lane1_ret_clk   (ret_clk[1]),
    .lane1_ret_rst_n (ret_rst_n[1]),
    .lane2_out_data  (out_data[2]),
    .lane2_out_valid (out_valid[2]),
    .lane2_out_frame (out_frame[2]),
    .lane2_fwd_clk   (fwd_clk[2]),
    .lane2_credit    (4'd0),
    .lane2_ret_clk   (ret_clk[2]),
    .lane2_ret_rst_n (ret_rst_n[2]),
    .lane3_out_data  (out_data[3]),
    .lane3_out_valid (out_valid[3]),
    .lane3_out_frame (out_frame[3]),
    .lane3_fwd_clk   (fwd_clk[3]),
    .lane3_credit    (4'd0),
    .lane3_ret_clk   (ret_clk[3]),
    .lane3_ret_rst_n (ret_rst_n[3]),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (40'd0),
    .scan_out        (scan_out)
  );

  function automatic logic [3:0] lane_pins(int lane);
    case (lane)
      0:       return dut.u_lane0.spare_control;
      1:       return dut.u_lane1.spare_control;
      2:       return dut.u_lane2.spare_control;
      default: return dut.u_lane3.spare_control;
    endcase
  endfunction

  // ------------------------------------------------------------
  // Spare control model and pin monitor
  // ------------------------------------------------------------

  // The model takes a SPARE write at the edge that raises s_axi_bvalid.
  // From that edge until settle_edge a lane's pins may show the earlier or
  // the new value, and once they show the new one they keep it.
  logic [15:0] spare_bits;
  logic [15:0] earlier_bits;
  longint      settle_edge;
  string       change_cause;
  bit          arrived  [LANES];
  bit          reported [LANES];
  bit          lane_wrong [LANES];
  logic [3:0]  last_seen  [LANES];
  bit          judge;
  bit          bvalid_seen;
  int          pin_samples;
  int          spare_writes;

  bit          write_pending;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  function automatic logic [15:0] strobed(logic [15:0] bits, logic [31:0] data, logic [3:0] strobe);
    if (strobe[0])
      bits[7:0] = data[7:0];
    if (strobe[1])
      bits[15:8] = data[15:8];
    return bits;
  endfunction

  function automatic void begin_change(logic [15:0] bits, longint edge_number, string cause);
    earlier_bits = spare_bits;
    spare_bits = bits;
    settle_edge = edge_number;
    change_cause = cause;
    note(cause);
    for (int lane = 0; lane < LANES; lane++) begin
      arrived[lane] = (bits[4 * lane +: 4] === earlier_bits[4 * lane +: 4]);
      reported[lane] = 0;
    end
  endfunction

  function automatic string wrong_bits(int lane, logic [3:0] seen, logic [3:0] expected);
    string text = "";
    for (int bit_index = 0; bit_index < 4; bit_index++)
      if (seen[bit_index] !== expected[bit_index])
        text = {text, $sformatf(" %0d", 4 * lane + bit_index)};
    return text;
  endfunction

  // Another lane whose value the pins show, for the message
  function automatic string lookalike(int lane, logic [3:0] seen);
    for (int other = 0; other < LANES; other++)
      if (other != lane && seen === spare_bits[4 * other +: 4])
        return $sformatf(", which is lane %0d's value", other);
    for (int other = 0; other < LANES; other++)
      if (other != lane && seen === earlier_bits[4 * other +: 4])
        return $sformatf(", which is lane %0d's earlier value", other);
    if (write_pending && write_address[7:2] == REG_SPARE[7:2]
        && seen === strobed(spare_bits, write_data, write_strobe)[4 * lane +: 4])
      return ", the value of a write whose response has not yet been given";
    return "";
  endfunction

  // A lane that was already wrong when a change began is judged once the
  // change has settled, so that its message names the value it should hold.
  function automatic void check_pins();
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] seen = lane_pins(lane);
      logic [3:0] expected = spare_bits[4 * lane +: 4];
      logic [3:0] earlier = earlier_bits[4 * lane +: 4];
      bit         settling = core_cycle < settle_edge && earlier !== expected;
      bit         was_wrong = lane_wrong[lane];
      bit         right = (seen === expected) || (settling && seen === earlier && !arrived[lane]);
      string      problem;
      if (seen !== last_seen[lane])
        note($sformatf("lane %0d spare_control %h at edge %0d", lane, seen, core_cycle));
      last_seen[lane] = seen;
      if (seen === expected)
        arrived[lane] = 1;
      lane_wrong[lane] = !right;
      if (right || reported[lane] || (settling && was_wrong))
        continue;
      if (earlier === expected)
        problem = $sformatf("expected %h, which the last change left as it was (%s)", expected, change_cause);
      else if (!settling)
        problem = $sformatf("expected %h from edge %0d on (%s)", expected, settle_edge, change_cause);
      else if (seen === earlier)
        problem = $sformatf("went back to the earlier %h after showing the new %h (%s)", earlier, expected,
                            change_cause);
      else
        problem = $sformatf("neither the earlier %h nor the new %h while settling (%s)", earlier, expected,
                            change_cause);
      reported[lane] = 1;
      fail($sformatf("lane %0d spare_control reads %h at core_clk edge %0d, %s; SPARE bit(s)%s wrong%s",
                     lane, seen, core_cycle, problem, wrong_bits(lane, seen, expected), lookalike(lane, seen)));
    end
    pin_samples++;
  endfunction

  always @(core_sample) begin
    if (s_axi_bvalid === 1'b1 && !bvalid_seen && write_pending) begin
      write_pending = 0;
      if (write_address[7:2] == REG_SPARE[7:2]) begin
        spare_writes++;
        begin_change(strobed(spare_bits, write_data, write_strobe), core_cycle + WRITE_SETTLE,
                     $sformatf("SPARE write of %08h with strobes %b whose s_axi_bvalid rose at edge %0d", write_data,
                               write_strobe, core_cycle));
      end
    end
    bvalid_seen = (s_axi_bvalid === 1'b1);
    if (judge)
      check_pins();
  end

  task automatic wait_settled();
    while (core_cycle <= settle_edge)
      @(posedge core_clk);
  endtask

  // ------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------

  // Each transfer starts at the next drive point, or at once when asked,
  // and leaves the cfg_clk edge that accepted it in accept_edge.
  longint write_accept_edge;
  longint read_accept_edge;

  task automatic cfg_drive_point();
    @(posedge cfg_clk);
    #(period_ns / 2.0);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit at_once = 0);
    bit     address_done = 0;
    bit     data_done = 0;
    longint limit = core_cycle + 200;
    if (!at_once)
      cfg_drive_point();
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_pending = 1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1'b1;
    while (!(address_done && data_done) && core_cycle < limit) begin
      bit address_now;
      bit data_now;
      @(cfg_sample);
      address_now = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now = s_axi_wvalid && s_axi_wready === 1'b1;
      if (address_now || data_now)
        write_accept_edge = cfg_edges + 1;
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
    if (s_axi_bvalid !== 1'b1) begin
      write_pending = 0;
      fail($sformatf("write of register 0x%02h got no response", address));
    end else if (s_axi_bresp !== 2'b00) begin
      fail($sformatf("write of register 0x%02h answered %b", address, s_axi_bresp));
    end
    cfg_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data, input bit at_once = 0);
    longint limit = core_cycle + 200;
    if (!at_once)
      cfg_drive_point();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    forever begin
      @(cfg_sample);
      if (s_axi_arready === 1'b1 || core_cycle >= limit)
        break;
    end
    read_accept_edge = cfg_edges + 1;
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

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string name, string when);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h %s, expected %08h", name, value, when, expected));
  endtask

  task automatic spare_write(logic [31:0] data, logic [3:0] strobe);
    reg_write(REG_SPARE, data, strobe);
    wait_settled();
    expect_register(REG_SPARE, 32'h0, "SPARE", $sformatf("after a write of %08h with strobes %b", data, strobe));
  endtask

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------

  task automatic core_quiet_point();
    @(negedge core_clk);
    #(period_ns * 0.2);
  endtask

  // Every reset asserted from time 0, held past the minimum, then released
  task automatic power_up();
    logic [31:0] id;
    repeat (28) @(posedge core_clk);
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
    begin_change(16'h0, core_cycle, "power-up");
    judge = 1;
    repeat (8) @(posedge core_clk);
    reg_read(REG_ID, id);
    if (id[31:16] !== 16'h4B43 || id[15:8] !== 8'h02)
      fail($sformatf("ID reads %08h, expected 4B43 and version 02 in bits [15:8]", id));
  endtask

  // An access in the first cfg_clk cycle after a reset ends: a SPARE write
  // and a SPARE read offered together, then the write's pins
  task automatic first_access(logic [31:0] data, bit at_once, longint release_edge, int latest, string label);
    logic [31:0] value;
    fork
      reg_write(REG_SPARE, data, 4'hF, at_once);
      reg_read(REG_SPARE, value, at_once);
    join
    $display("%s: write accepted at cfg_clk edge %0d after the release, read at edge %0d", label,
             write_accept_edge - release_edge, read_accept_edge - release_edge);
    if (write_accept_edge - release_edge > latest)
      fail($sformatf("%s: SPARE write accepted at cfg_clk edge %0d after the release, expected by edge %0d",
                     label, write_accept_edge - release_edge, latest));
    if (read_accept_edge - release_edge > latest)
      fail($sformatf("%s: SPARE read accepted at cfg_clk edge %0d after the release, expected by edge %0d",
                     label, read_accept_edge - release_edge, latest));
    if (value !== 32'h0)
      fail($sformatf("%s: SPARE reads %08h in the first cycle, expected 0", label, value));
    wait_settled();
    expect_register(REG_SPARE, 32'h0, "SPARE", $sformatf("after the first write after %s", label));
  endtask

  // ------------------------------------------------------------
  // Run
  // ------------------------------------------------------------

  task automatic run_spare();
    logic [7:0]  other_addresses [6] = '{8'h54, 8'h58, 8'h5C, 8'h4C, 8'h0C, 8'hF0};
    logic [31:0] id;
    longint      assert_edge;
    longint      release_edge;
    power_up();
    expect_register(REG_SPARE, 32'h0, "SPARE", "after power-up");

    // Other registers off their reset values
    // Every BLOCK_COUNT is set to 0 first, so that the lanes which CONTROL
    // enables end their sweeps at once and send nothing.
    for (int lane = 0; lane < LANES; lane++)
      reg_write(8'(16 * (lane + 1)), 32'h0, 4'hF);
    reg_write(REG_GEOMETRY, 32'h7, 4'hF);
    reg_write(REG_CONTROL, 32'hA, 4'hF);

    // Whole writes, every bit both ways
    spare_write(32'hDEAD_3A5C, 4'hF);
    spare_write(32'h0BAD_C5A3, 4'hF);

    // Byte strobes
    spare_write(32'hFFFF_1E69, 4'h1);
    spare_write(32'h0000_87F0, 4'h2);
    spare_write(32'h1234_5678, 4'hC);
    spare_write(32'hFFFF_FFFF, 4'h0);
    expect_register(REG_GEOMETRY, 32'h7, "GEOMETRY", "after the SPARE writes");
    expect_register(REG_CONTROL, 32'hA, "CONTROL", "after the SPARE writes");

    // Other addresses leave the bits
    foreach (other_addresses[index])
      reg_write(other_addresses[index], 32'hFFFF_FFFF, 4'hF);
    reg_write(REG_GEOMETRY, 32'h5, 4'hF);
    reg_write(REG_CONTROL, 32'h5, 4'hF);
    repeat (2 * WRITE_SETTLE) @(posedge core_clk);
    expect_register(REG_SPARE, 32'h0, "SPARE", "after writes to other registers");

    // Core reset alone, with a SPARE write while it is held
    spare_write(32'h0000_7E81, 4'hF);
    core_quiet_point();
    assert_edge = core_cycle;
    core_rst_n = 1'b0;
    spare_write(32'h0000_B24D, 4'hF);
    while (core_cycle < assert_edge + RESET_CYCLES)
      @(posedge core_clk);
    cfg_drive_point();
    release_edge = cfg_edges;
    core_rst_n = 1'b1;
    first_access(32'h0000_5AC3, 1, release_edge, 1, "core reset");
    expect_register(REG_GEOMETRY, 32'h5, "GEOMETRY", "after the core reset");
    expect_register(REG_CONTROL, 32'h5, "CONTROL", "after the core reset");

    // Configuration reset alone, asserted once between cfg_clk edges and
    // once just after one, which leaves the clear the least time
    for (int phase = 0; phase < 2; phase++) begin
      string label = phase ? "configuration reset after a cfg_clk edge" : "configuration reset between cfg_clk edges";
      spare_write(phase ? 32'h0000_96E7 : 32'h0000_E1D2, 4'hF);
      do
        core_quiet_point();
      while (cfg_clk !== 1'(phase));
      cfg_rst_n = 1'b0;
      begin_change(16'h0, core_cycle + RESET_SETTLE, $sformatf("%s, asserted after edge %0d", label, core_cycle));
      repeat (RESET_CYCLES) @(posedge core_clk);
      core_quiet_point();
      release_edge = cfg_edges;
      cfg_rst_n = 1'b1;
      first_access(phase ? 32'h0000_1D78 : 32'h0000_4C3B, 0, release_edge, FIRST_ACCEPT, label);
    end

    reg_read(REG_ID, id);
    if (id[31:16] !== 16'h4B43 || id[15:8] !== 8'h02)
      fail($sformatf("ID reads %08h at the end, expected 4B43 and version 02 in bits [15:8]", id));
  endtask

  // ------------------------------------------------------------
  // Main
  // ------------------------------------------------------------

  initial begin : watchdog
    #(5_000.0);
    fail($sformatf("watchdog: test %s ran past 5 us of simulated time", test_name));
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin : main
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      ret_rst_n[lane] = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    cfg_edges = 0;
    spare_bits = '0;
    earlier_bits = '0;
    settle_edge = 0;
    lane_wrong = '{default: 0};
    judge = 0;
    bvalid_seen = 0;
    write_pending = 0;
    pin_samples = 0;
    spare_writes = 0;
    error_count = 0;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "spare";
    $display("test %s, core_clk period %0.5f ns", test_name, period_ns);

    if (test_name != "spare")
      fail($sformatf("unknown test %s", test_name));
    else
      run_spare();

    repeat (8) @(posedge core_clk);
    if (pin_samples == 0 && error_count == 0)
      fail("the spare_control pins were never checked");
    if (error_count == 0) begin
      $display("test %s: %0d SPARE writes, pins checked at %0d core_clk edges, %0.2f us", test_name,
               spare_writes, pin_samples, $realtime / 1000.0);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  end

endmodule
