# ============================================================
# post_cts.tcl
# Port budgets, launch group and repair after the tree
# ============================================================

# ------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------
# The port budgets count from the mean clock arrival, which exists only
# now, so the constraints are read again. Naming the functional mode
# clears the constraints that the step loaded.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(KOTO_FLOW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Launch group, port buffers and shift-mode clock delays
# ------------------------------------------------------------
source $::env(KOTO_ROOT)/flow/koto_lane/launch_group.tcl
source $::env(KOTO_ROOT)/flow/koto_lane/port_buffers.tcl
source $::env(KOTO_ROOT)/flow/koto_lane/scan_clock.tcl
detailed_placement

# ------------------------------------------------------------
# Shift mode beside the functional one
# ------------------------------------------------------------
# The functional constraints hold the scan paths still, so the shift
# mode joins at both corners and repair mends its hold too: along the
# chains and at the scan-clocked ports. Its scenes exist before its
# constraints are read, so that its port budgets find the mean arrival.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
estimate_parasitics -placement
read_sdc $::env(KOTO_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func

# ------------------------------------------------------------
# Repair at both corners in both modes
# ------------------------------------------------------------
repair_timing_helper

# scan_en and scan_mode are held by case analysis in both modes, so the
# repairs leave their nets alone, but sign-off holds them to the slew
# limit all the same (358 ps at an INVx1 on scan_en's tree, lane-final-6)
repair_design -case_ports
detailed_placement
check_placement -verbose
