# ============================================================
# place_repair.tcl
# Buffering and setup repair once the top is placed
# ============================================================

# The slew repair of placement buffers the long channel and crossbar nets
# as chains that wander between their load clusters, and setup repair
# keeps most of them. They are taken out and the nets buffered afresh on
# the legal placement, before the setup repair. Port buffers stay, since
# they are kept from repair from global placement on, and the east port
# buffers from their insertion.
set_dont_use $::env(DONT_USE_CELLS)
remove_buffers
estimate_parasitics -placement

# No slew margin here: with 20% the repair strung the long bank, crossbar
# and configuration nets through chains of BUFx3 cells that setup repair
# kept (-83.7 ps after the tree, top-final-17). The routed repair keeps
# the margin instead, where sign-off's extraction reads more slew than the
# flow's.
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
