# ============================================================
# koto_crd.shift.sdc
# Top-level constraints in the scan shift mode
# ============================================================

# Times in ps, loads in fF

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------
# scan_mode puts scan_clk on every clock domain, in the top and in each lane,
# through the clock muxes, so scan_clk is the only clock of this mode.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are stopped while the chains shift, and the clock
# muxes ignore them.
set_case_analysis 0 [get_ports {core_clk cfg_clk lane*_ret_clk}]

# ------------------------------------------------------------
# scan_clk
# ------------------------------------------------------------
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 1 [get_clocks scan_clk]
set_clock_uncertainty -hold  8 [get_clocks scan_clk]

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
set scan_outside [at_mean_arrival scan_clk]

# ------------------------------------------------------------
# scan_clk: scan chains
# ------------------------------------------------------------
set_input_delay  {*}$scan_outside -max 1000 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0    [get_ports {scan_out[*]}]

# ------------------------------------------------------------
# scan_clk: functional ports under test
# ------------------------------------------------------------
set test_inputs  [get_ports {fill_valid fill_addr[*] fill_data[*] lane*_credit[*]}]
set test_inputs  [concat $test_inputs [get_ports -filter "direction == input" s_axi_*]]
set test_outputs [get_ports {fill_ready lane*_out_data[*] lane*_out_valid lane*_out_frame[*] lane*_fwd_clk}]
set test_outputs [concat $test_outputs [get_ports -filter "direction == output" s_axi_*]]
set_input_delay  {*}$scan_outside -max 1000 $test_inputs
set_input_delay  {*}$scan_outside -min 0    $test_inputs
set_output_delay {*}$scan_outside -max 1000 $test_outputs
set_output_delay {*}$scan_outside -min 0    $test_outputs

# ------------------------------------------------------------
# Credits
# ------------------------------------------------------------
# The credits reach only each lane's credit capture register, which is in
# no scan chain, so nothing that it takes in this mode is shifted out. The
# scan shift simulation leaves the credits unknown and every chain passes.
set_false_path -from [get_ports {lane*_credit[*]}]

# ------------------------------------------------------------
# Lane inputs from the top's logic
# ------------------------------------------------------------
# While scan_en is 1 every flop of a lane takes its scan input, so the
# lane's other inputs from the top reach no flop that captures them. The
# lane's timing view times them against its flops all the same, and hold
# repair would pad each read data bit, so they are not timed here.
set_false_path -to [get_pins {u_lane*/rd_data[*] u_lane*/rd_valid u_lane*/req_credit u_lane*/rst_n u_lane*/cfg_*}]

# The lanes' requests and status reach only the data inputs of the top's
# scan flops, which take their scan inputs in this mode, so they are not
# timed here either.
set_false_path -through [get_pins {u_lane*/req_valid u_lane*/req_addr[*] u_lane*/stat_*}]

# ------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------
# The three resets are asserted at any time and released through
# synchronizers, so each path is only kept short and has no hold check.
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
