# ============================================================
# koto_crd.func.sdc
# Top-level constraints in the functional mode
# ============================================================

# Times in ps, loads in fF

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------
# Scan is idle in this mode, so the clock muxes pass the functional clocks
# and the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held low outside the shift mode, and its mux inputs are unused.
set_case_analysis 0 [get_ports scan_clk]

# ------------------------------------------------------------
# core_clk
# ------------------------------------------------------------
create_clock -name core_clk -period 709.22 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ------------------------------------------------------------
# cfg_clk
# ------------------------------------------------------------
# cfg_clk comes from the same PLL and rises with every second core_clk edge,
# so every path between the two is timed.
create_clock -name cfg_clk -period 1418.44 -waveform {0 709.22} [get_ports cfg_clk]
set_clock_uncertainty -setup 40 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8  [get_clocks cfg_clk]

# ------------------------------------------------------------
# laneN_ret_clk
# ------------------------------------------------------------
# Jitter is common to each ret_clk and its credits, and to each fwd_clk and
# its stream, so their setup uncertainty is the least that is above zero.
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_ret_clk -period 1418.44 [get_ports lane${lane}_ret_clk]
  set_clock_uncertainty -setup 1 [get_clocks lane${lane}_ret_clk]
  set_clock_uncertainty -hold  8 [get_clocks lane${lane}_ret_clk]
}

# ------------------------------------------------------------
# laneN_fwd_clk
# ------------------------------------------------------------
foreach lane {0 1 2 3} {
  create_generated_clock -name lane${lane}_fwd_clk -source [get_ports core_clk] \
    -master_clock core_clk -divide_by 1 [get_ports lane${lane}_fwd_clk]
  set_clock_uncertainty -setup 1 [get_clocks lane${lane}_fwd_clk]
  set_clock_uncertainty -hold  8 [get_clocks lane${lane}_fwd_clk]
}

# ------------------------------------------------------------
# Derate, drivers and loads
# ------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its own delays take 10% either way
# in place of the flat 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# ------------------------------------------------------------
# core_clk: fill port
# ------------------------------------------------------------
set fill_inputs [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay  {*}$core_outside -max 320 $fill_inputs
set_input_delay  {*}$core_outside -min 0   $fill_inputs
set_output_delay {*}$core_outside -max 320 [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0   [get_ports fill_ready]

# ------------------------------------------------------------
# core_clk: test ports
# ------------------------------------------------------------
set_input_delay  {*}$core_outside -max 350 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 350 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]

# scan_in reaches only the scan input of the first flop of each chain,
# which the flop ignores while scan_en is 0, so its setup into the core_clk
# chains is timed only in the shift mode. Its hold stays checked here. The
# cfg_clk chain stays timed as an ordinary path between the two related
# clocks, which keeps the crossing bounded.
set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_clocks core_clk]

# scan_out follows the last flop of each chain but carries nothing while
# scan_en is 0, so from the core_clk chains it is timed only in the shift
# mode. The cfg_clk chain's output stays timed, for the same reason.
set_false_path -from [get_clocks core_clk] -to [get_ports {scan_out[*]}]

# ------------------------------------------------------------
# cfg_clk: AXI4-Lite slave
# ------------------------------------------------------------
set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$cfg_outside -max 570 $axi_inputs
set_input_delay  {*}$cfg_outside -min 0   $axi_inputs
set_output_delay {*}$cfg_outside -max 570 $axi_outputs
set_output_delay {*}$cfg_outside -min 0   $axi_outputs

# ------------------------------------------------------------
# laneN_fwd_clk and laneN_ret_clk: east ports of each lane
# ------------------------------------------------------------
foreach lane {0 1 2 3} {
  set stream_outputs [get_ports "lane${lane}_out_data\[*\] lane${lane}_out_valid lane${lane}_out_frame\[*\]"]
  set_output_delay -clock lane${lane}_fwd_clk -max -35 $stream_outputs
  set_output_delay -clock lane${lane}_fwd_clk -min 35  $stream_outputs

  # The stream is edge-aligned: each bit changes at the same fwd_clk edge
  # that leaves with it, so setup and hold are both checked against that
  # one edge, which holds every pin within 35 ps of the fwd_clk pin.
  set_multicycle_path  0 -setup -to $stream_outputs
  # Hold is checked at that same launch edge
  set_multicycle_path -1 -hold -to $stream_outputs

  set_input_delay -clock lane${lane}_ret_clk -max 1018.44 [get_ports "lane${lane}_credit\[*\]"]
  set_input_delay -clock lane${lane}_ret_clk -min 400     [get_ports "lane${lane}_credit\[*\]"]
}

# ------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------
# The three resets are asserted at any time and released through
# synchronizers in the domains they reach, so each path is only kept short
# and has no hold check.
set_max_delay 300 -from [get_ports {core_rst_n cfg_rst_n}]
# The asynchronous resets keep no hold check
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# The lanes synchronize their own ret reset, so the top only carries the
# pin to each lane within the same bound.
foreach lane {0 1 2 3} {
  set_max_delay 300 -to [get_pins u_lane${lane}/ret_rst_n]
  # The ret reset pin keeps no hold check
  set_false_path -hold -to [get_pins u_lane${lane}/ret_rst_n]
}
