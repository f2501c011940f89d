// ============================================================
// mutant_cells.v
// Clock gate cell as a black box for the mutant miter
// ============================================================

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
