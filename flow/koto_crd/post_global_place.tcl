# ============================================================
# post_global_place.tcl
# Scan chains and east port buffers on the global placement
# ============================================================

source $::env(KOTO_ROOT)/flow/common/scan_stitch.tcl
source $::env(KOTO_ROOT)/flow/koto_crd/east_buffers.tcl
