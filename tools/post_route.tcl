# ============================================================
# post_route.tcl
# Timing repair on the routed and extracted top
# ============================================================

# SLVT cells already stand at the share that the specification allows, so
# the repair here may swap only to RVT and LVT.
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]

# Setup and hold are judged again on extracted wires at both corners. Each
# round routes and extracts again and is undone if it loses. The shift mode
# is left out: with its two scenes loaded beside the functional ones, the
# routed repair stops with an internal error in its wire estimate
# (LPN-0009, top-final-12), so the shift mode's hold is repaired again in
# a step of its own, shift_hold.tcl, before the fill.
set ::clock_tree_built 1
read_sdc $::env(KOTO_FLOW_SDC)
set_propagated_clock [all_clocks]
# Sign-off's extraction reads slew up to twice the flow's at the far ends
# of long nets, so the design repair keeps a margin.
repair_routed_timing -rounds 3 -hold_margin 5 -design_args {-slew_margin 20} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
check_placement

# Nets through which some functional setup path has less than 150 ps of
# slack at SS are listed for the shift-mode hold step, which may not buffer
# them: a hold fix at FF costs about three times its delay at SS. Each net
# is judged by its driver's slack, which covers every path through it.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set critical [dict create]
foreach pin [concat [get_pins -hierarchical * -filter "direction == output"] [get_ports -filter "direction == input"]] {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF" && $slack < 150} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set critical [[sta::sta_to_db_net $net] getName] 1
    }
  }
}
set listing [open $::env(RESULTS_DIR)/func_critical_nets.txt w]
puts $listing [join [dict keys $critical] \n]
close $listing
utl::info FLW 951 "[dict size $critical] nets on functional paths within 150 ps of setup"
