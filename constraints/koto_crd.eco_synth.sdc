# ============================================================
# koto_crd.eco_synth.sdc
# Release 1.1 synthesis: added to the functional constraints
# ============================================================

# ------------------------------------------------------------
# Lane error counts into the read data registers
# ------------------------------------------------------------
# The counts leave the lanes at the east edge and reach u_config at the
# west edge through about 240 ps of repeaters in the released layout. A
# bound that leaves the new ERROR logic 150 ps makes synthesis build its
# 16-input OR for delay, not area. Synthesis alone reads this file.
set_max_delay 150 -from [get_pins {u_lane*/stat_malformed[*]}] -to [get_pins {u_config/read_data*/D}]
