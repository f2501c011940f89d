# ============================================================
# koto_crd.flat.sdc
# Lane exceptions for flat timing across both levels
# ============================================================

# Times in ps. Read after the top's SDC of the mode. In the flat design
# each lane is a module, and a module's pin is no endpoint, so the top's
# exceptions that end at u_laneN pins match no path there. The lines below
# restate them, and the lane's own exceptions, on ports, clocks and
# through pins.

# ------------------------------------------------------------
# laneN_ret_clk: credit crossing
# ------------------------------------------------------------
# The Gray credit count is the only crossing from a ret_clk into core_clk,
# and it lies inside the lane. Its bits must reach the synchronizer within
# one core_clk period of each other, so the path is bounded by that period
# and has no hold check. ret_clk runs only in the functional mode.
foreach lane {0 1 2 3} {
  if {[llength [get_clocks -quiet lane${lane}_ret_clk]]} {
    set_max_delay 709.22 -ignore_clock_latency -from [get_clocks lane${lane}_ret_clk] -to [get_clocks core_clk]
    # The Gray count crossing keeps no hold check
    set_false_path -hold -from [get_clocks lane${lane}_ret_clk] -to [get_clocks core_clk]
  }
}

# ------------------------------------------------------------
# laneN_ret_rst_n: asynchronous reset
# ------------------------------------------------------------
# The top bounds the ret reset to the lane's pin and the lane bounds it
# from there, 300 ps each, so the flat path from the port gets the sum.
# It is asserted at any time and released through synchronizers.
foreach lane {0 1 2 3} {
  set_max_delay 600 -from [get_ports lane${lane}_ret_rst_n]
  # The ret reset keeps no hold check
  set_false_path -hold -from [get_ports lane${lane}_ret_rst_n]
}

# ------------------------------------------------------------
# scan_clk: lane inputs from the top's logic
# ------------------------------------------------------------
# While scan_en is 1 every flop of a lane takes its scan input, so the
# lane's other inputs from the top reach no flop that captures them. This
# restates the shift mode's exception through the lane pins, and applies
# only where scan_clk is defined.
if {[llength [get_clocks -quiet scan_clk]]} {
  set_false_path -through [get_pins {u_lane*/rd_data[*] u_lane*/rd_valid u_lane*/req_credit u_lane*/rst_n u_lane*/cfg_*}]
}
