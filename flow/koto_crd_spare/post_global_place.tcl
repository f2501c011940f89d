# ============================================================
# post_global_place.tcl
# Top scan chains, east buffers, then the spare clusters
# ============================================================

source $::env(KOTO_ROOT)/flow/koto_crd/post_global_place.tcl
source $::env(KOTO_ROOT)/flow/koto_crd_spare/spares.tcl
