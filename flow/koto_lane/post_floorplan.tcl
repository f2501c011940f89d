# ============================================================
# post_floorplan.tcl
# Lane scan flops and launch column after the floorplan
# ============================================================

source $::env(SCAN_KEEP_FILE)
source $::env(KOTO_ROOT)/flow/common/scan_swap.tcl
source $::env(KOTO_ROOT)/flow/common/clock_cells.tcl

# The swap makes the flops anew, so the column takes them after it
source $::env(KOTO_ROOT)/flow/koto_lane/launch_column.tcl
