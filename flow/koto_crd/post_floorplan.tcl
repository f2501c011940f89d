# ============================================================
# post_floorplan.tcl
# Top scan flops once the floorplan stands
# ============================================================

source $::env(SCAN_KEEP_FILE)
source $::env(KOTO_ROOT)/flow/common/scan_swap.tcl
source $::env(KOTO_ROOT)/flow/common/clock_cells.tcl
