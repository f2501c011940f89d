# ============================================================
# shift_hold.tcl
# Shift-mode hold repair on the routed top
# ============================================================

# The routed repair of the detailed-route step times the functional mode
# alone, since it stops with an internal error (LPN-0009) when the shift
# mode's scenes are loaded beside the functional ones. This step runs in
# a session of its own before the fill: the first set_mode replaces the
# loaded functional constraints, so the shift mode is the only one here.
# Sign-off's extraction read shift hold up to 7 ps worse than the flow's at
# the lanes' scan inputs (top-final-15), so the margin is 12 ps.
set_mode shift
set ::clock_tree_built 1
read_sdc $::env(KOTO_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
repair_routed_timing -rounds 2 -hold_margin 12 -skip_design -extract_args [list -ext_model_file $::env(RCX_RULES)]
check_placement
