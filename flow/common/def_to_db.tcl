# ============================================================
# def_to_db.tcl
# Reads a changed layout's DEF into a database
# ============================================================

foreach lef $::env(KOTO_LEFS) {
  read_lef $lef
}
read_def $::env(KOTO_DEF)

# Reading a DEF takes each group's members in reverse. They are put back in
# the DEF's order, so that the final DEF lists them as the start's does.
foreach group [[ord::get_db_block] getGroups] {
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  foreach inst [lreverse $members] {
    $group addInst $inst
  }
}
write_db $::env(KOTO_RESULT)
