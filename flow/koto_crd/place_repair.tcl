# ============================================================
# place_repair.tcl
# Buffering and setup repair once the top is placed
# ============================================================

# The slew repair of placement buffers the long channel and crossbar nets
# as chains that wander between their load clusters, and setup repair
# keeps most of them. They are taken out and the nets buffered afresh on
# the legal placement, before the setup repair. Port buffers stay.
# The east port buffers stay kept from repair throughout.
set_dont_use $::env(DONT_USE_CELLS)
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(input|output)} [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend port_buffers $inst
  }
}
remove_buffers
foreach inst $port_buffers {
  $inst setDoNotTouch 0
}
estimate_parasitics -placement
repair_design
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
