# ============================================================
# views.sdc
# Clocks and ports added for the lane's timing views
# ============================================================

# The view is written with tx_clk as a clock of its own, so that the launch
# arcs refer to the tx_clk pin, which the top feeds from its own branch.
set_clock_uncertainty -setup 20 [get_clocks tx_clk]
set_clock_uncertainty -hold  8  [get_clocks tx_clk]

# The top times both modes through one view of the lane, so the view also
# holds scan_clk. The clock muxes pass either the functional clocks or
# scan_clk, never both.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 1 [get_clocks scan_clk]
set_clock_uncertainty -hold  8 [get_clocks scan_clk]
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk tx_clk ret_clk fwd_clk}

# ------------------------------------------------------------
# scan_clk: every port but the clocks and the ret reset
# ------------------------------------------------------------
set scan_outside [at_mean_arrival scan_clk]
set test_inputs [get_ports {rst_n req_credit rd_valid rd_data[*] cfg_* credit[*] scan_in[*]}]
set test_outputs [get_ports {req_valid req_addr[*] stat_* out_data[*] out_valid out_frame[*] scan_out[*]}]
set_input_delay  {*}$scan_outside -max 1000 -add_delay $test_inputs
set_input_delay  {*}$scan_outside -min 0    -add_delay $test_inputs
set_output_delay {*}$scan_outside -max 1000 -add_delay $test_outputs
set_output_delay {*}$scan_outside -min 0    -add_delay $test_outputs

# ------------------------------------------------------------
# Clock mux selects
# ------------------------------------------------------------
# scan_mode is static in both modes, and each mode's own constraints hold
# it by case analysis. The view keeps it free so that one view serves both
# modes, so its arcs through the clock muxes are disabled here. Left on,
# their slow edges set the muxes' late output slew, which lengthens every
# late arc behind tx_clk and fwd_clk by about 2 ps.
set_disable_timing -from A2 -to Y [get_cells {u_core_mux/u_mux u_tx_mux/u_mux u_ret_mux/u_mux}]
set_disable_timing -from B2 -to Y [get_cells {u_core_mux/u_mux u_tx_mux/u_mux u_ret_mux/u_mux}]
