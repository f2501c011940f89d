# ============================================================
# koto_lane_metal.func.sdc
# Release 1.4 lines added to the lane constraints
# ============================================================

# Times in ps

# ------------------------------------------------------------
# Asynchronous ret reset
# ------------------------------------------------------------
# The port launches from core_clk, the clock of the synchronizer stage
# that samples it in the core domain, so that stage's data pin is timed at
# its cause as the top's reset synchronizers are. The 300 ps bound and the
# removed hold check above still apply.
set_input_delay 0 -clock core_clk [get_ports ret_rst_n]
