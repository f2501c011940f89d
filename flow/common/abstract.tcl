# ============================================================
# abstract.tcl
# LEF and one corner's Liberty view of a level
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(KOTO_CORNER)
set out      $::env(KOTO_OUT)
file mkdir $out

# ------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------
# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
source $::env(KOTO_ROOT)/flow/common/libraries.tcl
foreach library [kit_libraries [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $library
}

# Macros and blocks of a level that holds them, at the same corner
if {[info exists ::env(KOTO_EXTRA_LIBS)]} {
  foreach library $::env(KOTO_EXTRA_LIBS) {
    read_liberty $library
  }
}
read_db $::env(KOTO_ODB)
read_sdc $::env(KOTO_SDC)
source $platform/setRC.tcl
if {[info exists ::env(KOTO_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(KOTO_SPEF)
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------
# The functional view keeps the plain name, and a view of another mode
# stands beside it with the mode in its name.
set design [[ord::get_db_block] getName]
set mode   [expr {[info exists ::env(KOTO_MODE)] ? $::env(KOTO_MODE) : "func"}]
set name   [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $name $out/$name.lib
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
