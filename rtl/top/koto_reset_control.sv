// ============================================================
// koto_reset_control.sv
// Core and cfg reset synchronizers, lane reset register
// ============================================================

module koto_reset_control (
  input  logic       core_clk,
  input  logic       cfg_clk,
  input  logic       core_rst_in_n,
  input  logic       cfg_rst_in_n,
  output logic       core_rst_async_n,
  output logic       core_rst_sync_n,
  output logic       core_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       cfg_rst_async_n,
  output logic       cfg_rst_n
);

  // Core reset copies
  koto_reset_sync u_core_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_in_n),
    .rst_n    (core_rst_async_n)
  );

  koto_sync_bit u_core_sync_copy (
    .clk (core_clk),
    .d   (core_rst_in_n),
    .q   (core_rst_sync_n)
  );

  // Cfg reset copies
  koto_reset_sync u_cfg_sync (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_in_n),
    .rst_n    (cfg_rst_async_n)
  );

  koto_sync_bit u_cfg_sync_copy (
    .clk (cfg_clk),
    .d   (cfg_rst_in_n),
    .q   (cfg_rst_n)
  );

  // Core logic reset
  // The synchronizer output drives only fill_ready and this register, which
  // carries the wide fan-out.
  always_ff @(posedge core_clk) begin
    core_rst_n <= core_rst_sync_n;
  end

  // One copy a lane, beside its west pins
  // The top's own reset register stands at the west edge and cannot reach
  // the lanes in the cycle that their input budget leaves.
  always_ff @(posedge core_clk) begin
    lane_rst_n <= {4{core_rst_n}};
  end

endmodule
