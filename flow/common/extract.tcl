# ============================================================
# extract.tcl
# Parasitics of a final layout for each corner
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(KOTO_OUT)
file mkdir $out

read_db $::env(KOTO_ODB)
set design [[ord::get_db_block] getName]

# ------------------------------------------------------------
# Extraction
# ------------------------------------------------------------
# The platform has one set of extraction rules, so one extraction serves
# every corner and each corner's file holds the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

foreach corner $::env(KOTO_CORNERS) {
  write_spef $out/${design}_$corner.spef
}
