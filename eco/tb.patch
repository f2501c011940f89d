--- a/tb/koto_crd_tb.sv
+++ b/tb/koto_crd_tb.sv
@@ -35,6 +35,7 @@
   localparam int         LANE_CREDITS = 4;
   localparam int         LANE_ERRORS  = 8;
   localparam int         LANE_PERF    = 12;
+  localparam logic [7:0] ID_VERSION   = 8'h02;
 
   localparam int MAP_A    = 0;
   localparam int MAP_B    = 1;
@@ -47,6 +48,9 @@
   localparam int GROUP_FIRST_BEAT_D8 = 13;
   localparam int HELD_READ_EDGES     = 7;
 
+  // The error run sets every bit of MALFORMED below this one alone
+  localparam int ERROR_BITS = 9;
+
   // Range blocks at r = 9 whose first blocks lie on pair 13, in rows 0 to 3
   localparam int HELD_BLOCKS [LANES] = '{13, 28, 47, 62};
 
@@ -375,6 +379,123 @@
   endtask
 
   // ------------------------------------------------------------
+  // ERROR against MALFORMED
+  // ------------------------------------------------------------
+
+  // A STATUS read cannot share its sample with a LANEn_ERRORS read, so each
+  // one is judged against the LANEn_ERRORS reads on either side of it.
+  // MALFORMED never falls between two clears (a start or a core reset), so
+  // a nonzero read before it or a zero read after it gives ERROR exactly.
+  // A read counts as before only once every earlier clear has acted: it
+  // reads 0, and a core reset's seventh core_clk edge has passed.
+
+  typedef struct {
+    int          lane;
+    logic        error;
+    bit          earlier_known;
+    logic [15:0] earlier;
+    int          clears;
+  } status_sample_t;
+
+  bit             error_checks;
+  int             clear_events      [LANES];
+  bit             ret_restarts      [LANES];
+  longint         core_clear_cycle;
+  longint         read_accept_cycle;
+  int             read_clears       [LANES];
+  logic [15:0]    errors_last       [LANES];
+  bit             errors_settled    [LANES];
+  int             errors_clears     [LANES];
+  status_sample_t status_waiting    [$];
+  int             error_zero_reads  [LANES];
+  int             error_one_reads   [LANES];
+  int             error_rises       [LANES];
+  int             error_falls       [LANES];
+  int             error_unjudged;
+  int             last_judged       [LANES];
+  int             last_judged_clears [LANES];
+
+  always @(negedge core_rst_n) begin
+    core_clear_cycle = core_cycle + 7;
+    for (int lane = 0; lane < LANES; lane++) begin
+      clear_events[lane]++;
+      ret_restarts[lane] = 1;
+    end
+  end
+
+  // The first ret reset after a core reset starts a lane left enabled
+  for (genvar lane = 0; lane < LANES; lane++) begin : ret_restart
+    always @(posedge ret_rst_n[lane])
+      if (ret_restarts[lane]) begin
+        ret_restarts[lane] = 0;
+        clear_events[lane]++;
+      end
+  end
+
+  function automatic void judge_error(status_sample_t sample, logic [15:0] after, int clears);
+    int  lane = sample.lane;
+    bit  expected;
+    if (!sample.earlier_known || sample.clears != clears) begin
+      error_unjudged++;
+      return;
+    end
+    if (sample.earlier != 16'h0)
+      expected = 1;
+    else if (after == 16'h0)
+      expected = 0;
+    else begin
+      error_unjudged++;
+      return;
+    end
+    if (sample.error !== expected)
+      fail($sformatf("STATUS ERROR[%0d] reads %b between LANE%0d_ERRORS reads of %0d and %0d, expected %b",
+                     lane, sample.error, lane, sample.earlier, after, expected));
+    if (expected) begin
+      error_one_reads[lane]++;
+      if (last_judged[lane] == 0 && last_judged_clears[lane] == clears)
+        error_rises[lane]++;
+    end else begin
+      error_zero_reads[lane]++;
+      if (last_judged[lane] == 1 && last_judged_clears[lane] != clears)
+        error_falls[lane]++;
+    end
+    last_judged[lane] = int'(expected);
+    last_judged_clears[lane] = clears;
+  endfunction
+
+  function automatic void error_observe(logic [7:0] address, logic [31:0] data);
+    int index = address >> 2;
+    if (index == 3) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        status_sample_t sample;
+        sample.lane = lane;
+        sample.error = data[12 + lane];
+        sample.earlier_known = errors_settled[lane] && errors_clears[lane] == read_clears[lane];
+        sample.earlier = errors_last[lane];
+        sample.clears = read_clears[lane];
+        status_waiting.push_back(sample);
+      end
+    end else if (index >= 4 && index < 20 && index % 4 == 2) begin
+      int          lane = index / 4 - 1;
+      logic [15:0] malformed = data[15:0];
+      for (int item = status_waiting.size() - 1; item >= 0; item--)
+        if (status_waiting[item].lane == lane) begin
+          judge_error(status_waiting[item], malformed, read_clears[lane]);
+          status_waiting.delete(item);
+        end
+      if (!errors_settled[lane] || errors_clears[lane] != read_clears[lane])
+        errors_settled[lane] = (malformed == 16'h0) && read_accept_cycle >= core_clear_cycle;
+      errors_last[lane] = malformed;
+      errors_clears[lane] = read_clears[lane];
+    end
+  endfunction
+
+  function automatic void expect_error(logic [31:0] status, logic [3:0] expected, string when);
+    if (status[15:12] !== expected)
+      fail($sformatf("STATUS ERROR reads %b %s, expected %b", status[15:12], when, expected));
+  endfunction
+
+  // ------------------------------------------------------------
   // AXI4-Lite monitor and register mirror
   // ------------------------------------------------------------
 
@@ -435,6 +556,8 @@
         if (previous[lane] && !mirror[index][lane]) begin
           stop_deadline[lane] = $realtime + STOP_CYCLES * period_ns;
           stop_count[lane]++;
+        end else if (!previous[lane] && mirror[index][lane]) begin
+          clear_events[lane]++;
         end
     if (index >= 4 && index < 20 && index % 4 == 1)
       init_credits[index / 4 - 1] = int'(mirror[index][3:0]);
@@ -509,13 +632,18 @@
 
     if (cfg_rst_n) begin
       // Read channel: the value is the register before this edge's write
-      if (r_take)
+      if (r_take) begin
+        if (error_checks && read_busy)
+          error_observe(read_address, s_axi_rdata);
         read_busy = 0;
+      end
       if (ar_take) begin
         read_busy = 1;
         read_known = mirror_known(s_axi_araddr);
         read_value = mirror[s_axi_araddr >> 2];
         read_address = s_axi_araddr;
+        read_accept_cycle = core_cycle;
+        read_clears = clear_events;
       end
 
       // Write channel
@@ -818,8 +946,20 @@
     start_lanes(mask, range_log2, firsts, counts, cases);
   endtask
 
+  // In the error run every STATUS read lies between reads of LANEn_ERRORS.
+  // The simulator copies a task into each place that calls it, so the
+  // reads share one call in a loop whose length is only known at run time.
   task automatic read_status(output logic [31:0] status);
-    reg_read(REG_STATUS, status);
+    logic [31:0] data;
+    int          step = error_checks ? 0 : LANES;
+    int          last = error_checks ? 2 * LANES : LANES;
+    while (step <= last) begin
+      reg_read((step == LANES) ? REG_STATUS : lane_reg((step < LANES) ? step : step - LANES - 1, LANE_ERRORS),
+               data);
+      if (step == LANES)
+        status = data;
+      step++;
+    end
   endtask
 
   // Wait for the receivers, then for DONE
@@ -922,8 +1062,8 @@
   task automatic read_id();
     logic [31:0] id;
     reg_read(REG_ID, id);
-    if (id !== 32'h4B43_0108 && id !== 32'h4B43_0104)
-      fail($sformatf("ID reads %08h", id));
+    if (id !== {16'h4B43, ID_VERSION, 8'h08} && id !== {16'h4B43, ID_VERSION, 8'h04})
+      fail($sformatf("ID reads %08h, expected version %0d", id, ID_VERSION));
     decoders = (id[3:0] == 4'd4) ? 4 : 8;
     decoders_read = int'(id[3:0]);
     load_case_streams();
@@ -981,7 +1121,7 @@
           || (address >= 8'h10 && address % 16 >= 8)) begin
         axi_write(8'(address), 32'hFFFF_FFFF, 4'hF, aborted);
         reg_read(8'(address), data);
-        if (address == REG_ID && data !== (32'h4B43_0100 | 32'(decoders_read)))
+        if (address == REG_ID && data !== {16'h4B43, ID_VERSION, 8'(decoders_read)})
           fail($sformatf("ID reads %08h after a write", data));
         else if (address != REG_ID && data !== 32'h0)
           fail($sformatf("register 0x%02h reads %08h after a write, expected 0", address, data));
@@ -1829,6 +1969,314 @@
     stop_all();
   endtask
 
+  // Range blocks at RANGE_LOG2 9 and the chirps in each that hold a
+  // malformed block, a bit a chirp. From range block 256 on every block is
+  // malformed, so a sweep of n of those range blocks counts 8n.
+  function automatic logic [7:0] malformed_chirps(int range_block);
+    if (range_block >= 256)
+      return 8'hFF;
+    case (range_block)
+      64:      return 8'h10;
+      88:      return 8'h41;
+      112:     return 8'h5A;
+      default: return 8'h00;
+    endcase
+  endfunction
+
+  // Range blocks 0 to 143 and 244 to 343, which the error run reads
+  task automatic fill_error_slab();
+    int         well_formed [$];
+    int         malformed [$];
+    int         entries [2];
+    logic [7:0] chirps;
+    for (int entry = 0; entry < POOL_SIZE; entry++)
+      if (entry_malformed(entry))
+        malformed.push_back(entry);
+      else
+        well_formed.push_back(entry);
+    for (int address = 0; address < FILL_BEATS; address++) begin
+      if ((2 * address) % 512 >= 144 && ((2 * address) % 512 < 244 || (2 * address) % 512 >= 344))
+        continue;
+      for (int half = 0; half < 2; half++) begin
+        int block = 2 * address + half;
+        chirps = malformed_chirps(block % 512);
+        if (chirps[block / 512])
+          entries[half] = malformed[block % malformed.size()];
+        else
+          entries[half] = well_formed[block % well_formed.size()];
+      end
+      queue_beat(address, entries[0], entries[1]);
+    end
+    fill_wait();
+  endtask
+
+  // 2^n malformed blocks, after eight well-formed range blocks for n below 3
+  function automatic void power_sweep(input int bit_index, output int first, output int count);
+    case (bit_index)
+      0:       first = 56;
+      1:       first = 80;
+      2:       first = 104;
+      default: first = 256;
+    endcase
+    count = (bit_index < 3) ? 9 : 1 << (bit_index - 3);
+  endfunction
+
+  // Every lane started on the RANGE_LOG2 in force
+  task automatic start_error_sweeps(int firsts [LANES], int counts [LANES]);
+    for (int lane = 0; lane < LANES; lane++) begin
+      reg_write(lane_reg(lane, LANE_RANGE), (32'(counts[lane]) << 16) | 32'(firsts[lane]));
+      arm(lane, 9, firsts[lane], counts[lane]);
+    end
+    set_enable(4'hF);
+  endtask
+
+  function automatic bit sweeps_sent(logic [3:0] mask);
+    for (int lane = 0; lane < LANES; lane++)
+      if (mask[lane] && !rx_done[lane])
+        return 0;
+    return 1;
+  endfunction
+
+  // STATUS read again and again while the lanes run
+  task automatic watch_sweeps(logic [3:0] mask, int timeout_cycles);
+    logic [31:0] status;
+    longint      limit = core_cycle + timeout_cycles;
+    while (!sweeps_sent(mask) && core_cycle < limit)
+      read_status(status);
+    for (int lane = 0; lane < LANES; lane++)
+      if (mask[lane] && !rx_done[lane])
+        fail($sformatf("lane %0d sent %0d of %0d bursts in %0d cycles", lane, rx_bursts[lane],
+                       rx_total[lane], timeout_cycles));
+    repeat (4) @(posedge core_clk);
+  endtask
+
+  // The last LANEn_ERRORS reads, from read_status
+  function automatic logic [3:0] lanes_counting();
+    for (int lane = 0; lane < LANES; lane++)
+      lanes_counting[lane] = (errors_last[lane] != 16'h0);
+  endfunction
+
+  task automatic wait_malformed(logic [3:0] mask, int timeout_cycles);
+    logic [31:0] status;
+    longint      limit = core_cycle + timeout_cycles;
+    while ((lanes_counting() & mask) != mask && core_cycle < limit)
+      read_status(status);
+    if ((lanes_counting() & mask) != mask)
+      fail($sformatf("lanes %b counted no malformed block in %0d cycles", mask & ~lanes_counting(),
+                     timeout_cycles));
+  endtask
+
+  // With every lane done, or stopped after it, MALFORMED holds the model's
+  // count
+  task automatic check_error_done(int firsts [LANES], int counts [LANES], bit done, string when);
+    logic [31:0] status;
+    logic [3:0]  expected;
+    read_status(status);
+    for (int lane = 0; lane < LANES; lane++) begin
+      int malformed = sweep_malformed(9, firsts[lane], counts[lane]);
+      if (errors_last[lane] !== 16'(malformed))
+        fail($sformatf("lane %0d MALFORMED %0d %s, expected %0d", lane, errors_last[lane], when, malformed));
+      expected[lane] = (malformed != 0);
+    end
+    expect_error(status, expected, when);
+    if (status[7:0] !== (done ? 8'hF0 : 8'h00))
+      fail($sformatf("STATUS reads %08h %s", status, when));
+  endtask
+
+  // Offered at once and taken at the first edge with s_axi_arready, with
+  // the response taken as soon as it is valid
+  task automatic axi_read_now(input logic [7:0] address, output logic [31:0] data,
+                              output real accept_ns, output longint accept_cycle);
+    s_axi_arvalid = 1'b1;
+    s_axi_araddr = address;
+    s_axi_arprot = 3'($urandom);
+    forever begin
+      @(cfg_sample);
+      if (cfg_rst_n && s_axi_arready === 1'b1) begin
+        accept_cycle = core_cycle + 1;
+        @(posedge cfg_clk);
+        break;
+      end
+    end
+    accept_ns = $realtime;
+    #(period_ns / 2.0);
+    s_axi_arvalid = 1'b0;
+    s_axi_araddr = 8'($urandom);
+    s_axi_rready = 1'b1;
+    forever begin
+      @(cfg_sample);
+      if (s_axi_rvalid === 1'b1) begin
+        data = s_axi_rdata;
+        @(posedge cfg_clk);
+        break;
+      end
+    end
+    #(period_ns / 2.0);
+    s_axi_rready = 1'b0;
+  endtask
+
+  // A STATUS read whose address is offered as a reset is released and
+  // taken at the first cfg_clk edge after the release
+  task automatic read_after_release(input string reset, input real release_ns, input logic [3:0] expected);
+    logic [31:0] status;
+    real         accept_ns;
+    longint      accept_cycle;
+    axi_read_now(REG_STATUS, status, accept_ns, accept_cycle);
+    if (accept_ns - release_ns > 2.0 * period_ns)
+      fail($sformatf("the STATUS read after the %s was taken %0.3f ns after the release", reset,
+                     accept_ns - release_ns));
+    expect_error(status, expected, {"in the first cycle after the ", reset});
+  endtask
+
+  // ERROR of STATUS in traffic, at starts and stops, and across each reset
+  // alone in mid-traffic
+  task automatic run_error();
+    int          firsts [LANES];
+    int          counts [LANES];
+    int          cases [LANES] = '{-1, -1, -1, -1};
+    int          falls [LANES];
+    logic [15:0] counted [LANES];
+    logic [31:0] status;
+    real         accept_ns;
+    longint      accept_cycle;
+    longint      reset_cycle;
+    longint      target_cycle;
+    power_up(0);
+    error_checks = 1;
+    fill_error_slab();
+
+    // the first malformed block early in lane 2, late in lanes 0 and 3,
+    // and never in lane 1; a stop keeps the counts
+    firsts = '{48, 0, 252, 100};
+    counts = '{17, 16, 12, 13};
+    start_lanes(4'hF, 9, firsts, counts, cases);
+    watch_sweeps(4'hF, 6000);
+    check_error_done(firsts, counts, 1, "with the sweeps done");
+    stop_all();
+    check_error_done(firsts, counts, 0, "after a stop");
+
+    // MALFORMED of one set bit, 2^n, for n below ERROR_BITS; every start
+    // clears the count of the sweep before
+    falls = error_falls;
+    for (int bit_index = 0; bit_index < ERROR_BITS; bit_index++) begin
+      for (int lane = 0; lane < LANES; lane++)
+        power_sweep(bit_index, firsts[lane], counts[lane]);
+      start_error_sweeps(firsts, counts);
+      watch_sweeps(4'hF, 4000 + 64 * (1 << bit_index));
+      check_error_done(firsts, counts, 1, $sformatf("with MALFORMED at %0d", 1 << bit_index));
+      set_enable(4'h0);
+    end
+    for (int lane = 0; lane < LANES; lane++)
+      if (error_falls[lane] == falls[lane])
+        fail($sformatf("lane %0d: no STATUS read gave ERROR at 0 after a start cleared MALFORMED", lane));
+
+    // ret reset of lane 3 alone, in mid-burst, with lanes 0 and 3 counting
+    firsts = '{256, 0, 120, 264};
+    counts = '{16, 16, 16, 16};
+    start_error_sweeps(firsts, counts);
+    wait_malformed(4'b1001, 1000);
+    wait_burst_start(3, 400);
+    core_quiet_point();
+    reset_cycle = core_cycle;
+    ret_rst_n[3] = 1'b0;
+    read_status(status);
+    expect_error(status, 4'b1001, "in the ret reset of lane 3");
+    while (core_cycle < reset_cycle + 16)
+      @(posedge core_clk);
+    ret_quiet_point(3);
+    ret_rst_n[3] = 1'b1;
+    read_after_release("ret reset of lane 3", $realtime, 4'b1001);
+    watch_sweeps(4'hF, 6000);
+    check_error_done(firsts, counts, 1, "with the sweeps done after a ret reset");
+    stop_all();
+
+    // cfg reset alone, with lanes 1 and 2 counting; it stops the lanes,
+    // which keep their counts
+    firsts = '{0, 256, 288, 120};
+    start_error_sweeps(firsts, counts);
+    wait_malformed(4'b0110, 1000);
+    counted = errors_last;
+    assert_cfg_reset();
+    repeat (20) @(posedge core_clk);
+    fork
+      begin
+        axi_read_now(REG_STATUS, status, accept_ns, accept_cycle);
+        expect_error(status, 4'b0110, "in the first cycle after the cfg reset");
+      end
+      begin
+        repeat ($urandom_range(0, 3)) @(posedge core_clk);
+        release_cfg_reset();
+      end
+    join
+    wait_idle(4'hF, 400);
+    read_status(status);
+    expect_error(status, 4'b0110, "with the lanes stopped by the cfg reset");
+    for (int lane = 0; lane < LANES; lane++)
+      if ((lane == 1 || lane == 2) ? errors_last[lane] < counted[lane] : errors_last[lane] != 16'h0)
+        fail($sformatf("lane %0d MALFORMED %0d after the cfg reset, %0d before it", lane, errors_last[lane],
+                       counted[lane]));
+    reg_expect(REG_CONTROL, 32'h0);
+
+    // core reset alone, with lanes 0 and 2 counting: ERROR is 0 by the
+    // first read after the seventh core_clk edge, and stays 0 until a lane
+    // started again counts
+    firsts = '{256, 0, 320, 40};
+    counts = '{16, 16, 16, 25};
+    reg_write(REG_GEOMETRY, 32'd9);
+    start_error_sweeps(firsts, counts);
+    wait_malformed(4'b0101, 1000);
+    wait_burst_start(0, 400);
+    assert_core_reset();
+    reset_cycle = core_cycle;
+    target_cycle = reset_cycle + 8 + ((reset_cycle + 8) % 2 == 0 ? 1 : 0);
+    while (core_cycle < target_cycle - 1)
+      @(posedge core_clk);
+    @(negedge core_clk);
+    axi_read_now(REG_STATUS, status, accept_ns, accept_cycle);
+    if (accept_cycle != target_cycle)
+      fail($sformatf("the STATUS read in core reset was taken at edge %0d, planned %0d", accept_cycle,
+                     target_cycle));
+    expect_error(status, 4'b0000, $sformatf("at core_clk edge %0d after core_rst_n fell",
+                                            accept_cycle - reset_cycle));
+    read_status(status);
+    expect_error(status, 4'b0000, "in core reset");
+    if (lanes_counting() != 4'h0)
+      fail($sformatf("MALFORMED is not 0 in every lane in core reset, ERROR reads %b", status[15:12]));
+    while (core_cycle < reset_cycle + 20)
+      @(posedge core_clk);
+    release_core_reset();
+    read_after_release("core reset", $realtime, 4'b0000);
+    read_status(status);
+    expect_error(status, 4'b0000, "after the core reset with no lane started");
+
+    firsts = '{0, 256, 248, 300};
+    counts = '{8, 8, 12, 4};
+    for (int lane = 0; lane < LANES; lane++) begin
+      reg_write(lane_reg(lane, LANE_RANGE), (32'(counts[lane]) << 16) | 32'(firsts[lane]));
+      arm(lane, 9, firsts[lane], counts[lane]);
+    end
+    read_status(status);
+    expect_error(status, 4'b0000, "after the core reset with no lane started");
+    for (int lane = 0; lane < LANES; lane++) begin
+      core_quiet_point();
+      ret_rst_n[lane] = 1'b0;
+      repeat (16) @(posedge core_clk);
+      release_ret_reset(lane);
+    end
+    watch_sweeps(4'hF, 6000);
+    check_error_done(firsts, counts, 1, "with the sweeps done after a core reset");
+    stop_all();
+
+    for (int lane = 0; lane < LANES; lane++) begin
+      $display("lane %0d: ERROR judged %0d times at 0 and %0d at 1, %0d rises in a sweep, %0d falls at a start",
+               lane, error_zero_reads[lane], error_one_reads[lane], error_rises[lane], error_falls[lane]);
+      if (error_zero_reads[lane] == 0 || error_one_reads[lane] == 0 || error_rises[lane] == 0)
+        fail($sformatf("lane %0d: ERROR was never judged rising from 0 to 1 within a sweep", lane));
+    end
+    $display("ERROR read with MALFORMED at 2^n for n = 0 to %0d", ERROR_BITS - 1);
+    $display("%0d lane samples of STATUS left unjudged", error_unjudged);
+  endtask
+
   // Short run for the four-state simulator
   task automatic run_xcheck();
     power_up(0);
@@ -1876,8 +2324,9 @@
     $finish;
   end
 
-  initial begin : main
-    longint seed;
+  // Bench state and every reset asserted, as at time 0. A run that holds
+  // two tests calls it again between them, from a quiet point.
+  task automatic bench_init();
     core_rst_n = 1'b0;
     cfg_rst_n = 1'b0;
     for (int lane = 0; lane < LANES; lane++) begin
@@ -1932,8 +2381,22 @@
     core_judge = 0;
     cfg_judge = 0;
     lane_judge = 0;
-    error_count = 0;
     decoders_read = 8;
+    error_checks = 0;
+    error_unjudged = 0;
+    core_clear_cycle = 0;
+    read_accept_cycle = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      errors_last[lane] = 16'h0;
+      errors_settled[lane] = 0;
+      errors_clears[lane] = 0;
+      error_zero_reads[lane] = 0;
+      error_one_reads[lane] = 0;
+      error_rises[lane] = 0;
+      error_falls[lane] = 0;
+      last_judged[lane] = -1;
+      last_judged_clears[lane] = 0;
+    end
     mirror_reset();
     aw_busy = 0;
     w_busy = 0;
@@ -1941,6 +2404,12 @@
     read_busy = 0;
     read_known = 0;
     clear_slab();
+  endtask
+
+  initial begin : main
+    longint seed;
+    error_count = 0;
+    bench_init();
 
     verbose = $test$plusargs("verbose");
     if (!$value$plusargs("test=%s", test_name))
@@ -1969,6 +2438,14 @@
       "credits":     run_credits();
       "latency":     run_latency();
       "workload":    run_workload();
+      "error":       run_error();
+      // One run for both, since sign-off allows the bench twelve runs
+      "malformed_error": begin
+        run_malformed();
+        core_quiet_point();
+        bench_init();
+        run_error();
+      end
       "xcheck":      run_xcheck();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
--- a/tb/unit/koto_crd_smoke_tb.sv
+++ b/tb/unit/koto_crd_smoke_tb.sv
@@ -396,7 +396,7 @@
     check(!$isunknown({out_valid, out_frame}), "lane outputs unknown after reset");
 
     // Reset values
-    expect_register(ID_OFFSET, {16'h4B43, 8'h01, 4'h0, 4'(DECODERS)});
+    expect_register(ID_OFFSET, {16'h4B43, 8'h02, 4'h0, 4'(DECODERS)});
     expect_register(GEOMETRY_OFFSET, 32'h0000_0002);
     expect_register(CONTROL_OFFSET, 32'h0000_0000);
     expect_register(STATUS_OFFSET, 32'h0000_0000);
@@ -420,7 +420,7 @@
       axi_write(8'(16 * lane + 24), 32'hFFFF_FFFF, 4'hF);
       axi_write(8'(16 * lane + 28), 32'hFFFF_FFFF, 4'hF);
     end
-    expect_register(ID_OFFSET, {16'h4B43, 8'h01, 4'h0, 4'(DECODERS)});
+    expect_register(ID_OFFSET, {16'h4B43, 8'h02, 4'h0, 4'(DECODERS)});
     expect_register(GEOMETRY_OFFSET, 32'h0000_000F);
     expect_register(STATUS_OFFSET, 32'h0000_0000);
     expect_register(8'h50, 32'h0000_0000);
