# ============================================================
# handoff_sdc.tcl
# Constraints of one mode as read on the final layout
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(KOTO_OUT)
file mkdir $out

# ------------------------------------------------------------
# Design at SS
# ------------------------------------------------------------
source $::env(KOTO_ROOT)/flow/common/libraries.tcl
foreach library [kit_libraries SS] {
  read_liberty $library
}
if {[info exists ::env(KOTO_EXTRA_LIBS)]} {
  foreach library $::env(KOTO_EXTRA_LIBS) {
    read_liberty $library
  }
}
read_db $::env(KOTO_ODB)
read_spef $::env(KOTO_SPEF)
set design [[ord::get_db_block] getName]

# ------------------------------------------------------------
# Constraints as read
# ------------------------------------------------------------
# Read on the built tree, the port delays count from the register nearest
# the mean clock arrival at SS and name it as their reference pin, so the
# file written needs no sign-off helper to be read again.
set ::clock_tree_built 1
read_sdc $::env(KOTO_SDC)
write_sdc -no_timestamp $out/${design}.$::env(KOTO_MODE).sdc
