# ============================================================
# pre_global_place.tcl
# Port buffers kept from the placer's repairs
# ============================================================

# The timing-driven placement and the resizing after it took out some of
# the buffers that port buffering gives (five AXI read data outputs,
# top-final-16), so the ports are buffered here and their buffers kept
# from every repair. The flow's own port buffering is turned off.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept == 0} {
  utl::error FLW 943 "port buffering gave no buffers"
}
utl::info FLW 944 "$kept port buffers kept from repair"
