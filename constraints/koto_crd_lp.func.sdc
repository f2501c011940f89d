# ============================================================
# koto_crd_lp.func.sdc
# Release 1.2 lines added to the functional constraints
# ============================================================

# Times in ps

# ------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------
# Each reset port launches from the clock of the synchronizer that
# samples it, so the first stage's data pin is timed at its cause. The
# 300 ps bound and the removed hold check of the functional constraints
# still apply.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk  [get_ports cfg_rst_n]
