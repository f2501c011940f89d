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

# ------------------------------------------------------------
# Functional nets kept
# ------------------------------------------------------------
# The nets through which a functional setup path has less than 150 ps of
# slack, listed by the routed repair, are kept from this repair, so that no functional path
# takes a hold buffer that it has no room for. On top-final-18, with no such
# list, 6,731 hold buffers broke functional setup by 445 ps, and on
# top-final-20 six of them on the cfg_clk chain's scan input broke it by
# 62 ps.
set block [ord::get_db_block]
set listing [open $::env(RESULTS_DIR)/func_critical_nets.txt]
set kept {}
foreach name [split [read $listing] \n] {
  set net [$block findNet $name]
  if {$name ne "" && $net ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
close $listing
utl::info FLW 950 "shift hold: [llength $kept] functional nets kept from repair"

repair_routed_timing -rounds 2 -hold_margin 12 -skip_design -extract_args [list -ext_model_file $::env(RCX_RULES)]
foreach net $kept {
  $net setDoNotTouch 0
}
check_placement
