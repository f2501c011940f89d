# ============================================================
# place_repair.tcl
# Buffering and setup repair once the top is placed
# ============================================================

# The slew repair of placement buffers the long channel and crossbar nets
# as chains that wander between their load clusters, and setup repair
# keeps most of them. They are taken out and the nets buffered afresh on
# the legal placement, before the setup repair. Port buffers are kept
# from repair from here on, since setup repair otherwise takes some out
# (s_axi_rdata[12], top-final-15). The east port buffers are kept already.
set_dont_use $::env(DONT_USE_CELLS)
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(input|output)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
remove_buffers
estimate_parasitics -placement

# Sign-off's extraction read up to twice the flow's slew at the far ends of
# long nets (526 against 265 ps, top-final-15), so the repair keeps a
# margin and buffers long wires.
repair_design -slew_margin 20 -max_wire_length 150
detailed_placement

# The top's logic fills a few percent of its core, so area is cheap next
# to period.
set_opt_config -area_per_period 20
set_effort high
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
