# ============================================================
# regions.tcl
# Release 1.2 fences, with the fill input gates
# ============================================================

source $::env(KOTO_ROOT)/flow/koto_crd/regions.tcl

# ------------------------------------------------------------
# Fill input gates
# ------------------------------------------------------------
# fill_valid enables the input register's clock gates 320 ps into the
# cycle, and a gate samples its enable a gate delay ahead of its flops.
# The four gates stand with the input register, beside the fill pins.
set fill_group [[ord::get_db_block] findGroup fill]
set fill_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_fill_port/g_data_gate\\?\[\d\\?\]\.u_input_gate/} [$inst getName]]} {
    $fill_group addInst $inst
    incr fill_gates
  }
}
if {$fill_gates != 4} {
  utl::error FLW 950 "found $fill_gates fill input gates, expected 4"
}
puts "regions: fence fill holds the 4 input gates"
