// ============================================================
// koto_clock_mux.sv
// Scan clock select for one clock domain
// ============================================================

module koto_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  logic func_select;

  // scan_mode is static in both modes, so the select never glitches and
  // needs no consensus term. The select is built from kit cells so that
  // each clock has one arc through it. A synthesized mux adds the
  // consensus term, which gives func_clk two arcs of different delay, and
  // a timing view of the lane then times its stream and fwd_clk on
  // different ones.
  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk)
  );

endmodule
