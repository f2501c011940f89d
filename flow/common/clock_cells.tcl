# ============================================================
# clock_cells.tcl
# Clock mux cells kept from repair
# ============================================================

# The clock muxes are kit cells placed by the RTL wrapper. Repair would
# clone and resize them like logic, which splits a clock below its mux
# into trees of different depth, so they are kept as placed.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_mux/(u_mux|u_select)$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept == 0} {
  error "clock_cells: no clock mux cells found"
}
puts "clock_cells: $kept clock mux cells kept from repair"
