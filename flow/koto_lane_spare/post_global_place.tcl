# ============================================================
# post_global_place.tcl
# Lane scan chains, then the spare clusters
# ============================================================

# The chains are stitched first, so that no spare flop joins one
source $::env(KOTO_ROOT)/flow/common/scan_stitch.tcl
source $::env(KOTO_ROOT)/flow/koto_lane_spare/spares.tcl
