# ============================================================
# koto_lane_link.shift.sdc
# Release 1.5 lines added to the lane's shift constraints
# ============================================================

# Times in ps

# ------------------------------------------------------------
# Scan inputs
# ------------------------------------------------------------
# The top drives each scan_in pin from a port through its own buffers,
# while its scan_clk reaches the lane late, so the top's hold check at FF
# sees less than this budget leaves (-2.3 ps at u_lane0/scan_in[6] with
# the budget alone). The lane holds its scan inputs 20 ps longer.
set_input_delay {*}$scan_outside -min -20 [get_ports {scan_in[*]}]
