// ============================================================
// koto_scan_tb.sv
// Scan shift through every chain of a netlist
// ============================================================

`timescale 1ns/1ps

module koto_scan_tb;

  // SCAN_DESIGN, SCAN_CHAINS, SCAN_LENGTH and SCAN_INVERTS, traced from the
  // netlist under test
  `include "scan_chains.svh"

  localparam int  PATTERN = 256;
  localparam real PERIOD  = 10.0;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      if (SCAN_LENGTH[chain] > longest)
        longest = SCAN_LENGTH[chain];
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + PATTERN;

  // ------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------
  // The functional clocks are held low, so the clock muxes pass scan_clk
  // alone. Data inputs are left open on purpose: a flop whose scan enable
  // fails captures X from its D pin and shows in the check.
  logic                   scan_clk  = 1'b0;
  logic                   scan_mode = 1'b1;
  logic                   scan_en   = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

`ifdef KOTO_SCAN_TOP
  koto_crd u_dut (
    .core_clk        (1'b0),
    .cfg_clk         (1'b0),
    .core_rst_n      (1'b1),
    .cfg_rst_n       (1'b1),
    .lane0_ret_clk   (1'b0),
    .lane0_ret_rst_n (1'b1),
    .lane1_ret_clk   (1'b0),
    .lane1_ret_rst_n (1'b1),
    .lane2_ret_clk   (1'b0),
    .lane2_ret_rst_n (1'b1),
    .lane3_ret_clk   (1'b0),
    .lane3_ret_rst_n (1'b1),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  koto_lane u_dut (
    .core_clk  (1'b0),
    .tx_clk    (1'b0),
    .ret_clk   (1'b0),
    .rst_n     (1'b1),
    .ret_rst_n (1'b1),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ------------------------------------------------------------
  // Pattern
  // ------------------------------------------------------------
  // Each chain gets its own 32-bit LFSR sequence, so a chain that
  // reaches another chain's output is seen as well as a broken one.
  logic [31:0] lfsr [SCAN_CHAINS];
  logic        sent [SCAN_CHAINS][CYCLES];
  logic        seen [SCAN_CHAINS][CYCLES];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h04C1_1DB7 : 32'h0);
  endfunction

  // ------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------
  // scan_in changes and scan_out is sampled a quarter period before each
  // rising edge, so the sample of cycle t holds what t edges shifted.
  initial begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      lfsr[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1);
    #(PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain]        = lfsr_step(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain]     = lfsr[chain][0];
      end
      #(PERIOD / 4) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
      #(PERIOD / 4);
    end

    check();
  end

  // ------------------------------------------------------------
  // Check
  // ------------------------------------------------------------
  // A chain of length L passes when every sample from cycle L on equals
  // what entered L cycles before, inverted when the chain inverts. A chain
  // that misses is searched for the input, delay and polarity that it does
  // show.
  function automatic bit shows(int chain, int source, int delay, bit inverts);
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (seen[chain][cycle] !== (sent[source][cycle - delay] ^ inverts))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check();
    int failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int    length  = SCAN_LENGTH[chain];
      bit    inverts = SCAN_INVERTS[chain];
      int    wrong   = 0;
      int    unknown = 0;
      string verdict;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[chain][cycle]))
          unknown++;
        else if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverts))
          wrong++;
      end
      if (wrong == 0 && unknown == 0) begin
        verdict = "pass";
      end else begin
        verdict = $sformatf("FAIL, %0d wrong and %0d unknown of %0d bits", wrong, unknown, CYCLES - length);
        failed++;
        for (int source = 0; source < SCAN_CHAINS; source++)
          for (int delay = 0; delay <= CYCLES - PATTERN; delay++)
            for (int polarity = 0; polarity < 2; polarity++)
              if (shows(chain, source, delay, polarity[0]))
                verdict = {verdict, $sformatf(", shows scan_in[%0d] after %0d cycles, %s", source, delay,
                                              polarity ? "inverted" : "not inverted")};
      end
      $display("SCAN %s chain %2d  length %5d  %s  %s", SCAN_DESIGN, chain, length,
               inverts ? "inverting    " : "non-inverting", verdict);
    end

    if (failed != 0)
      $error("SCAN FAIL: %0d of %0d chains of %s", failed, SCAN_CHAINS, SCAN_DESIGN);
    else
      $display("SCAN PASS: %0d chains of %s, %0d cycles", SCAN_CHAINS, SCAN_DESIGN, CYCLES);
    $finish;
  endtask

endmodule
