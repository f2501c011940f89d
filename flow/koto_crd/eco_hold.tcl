# ============================================================
# eco_hold.tcl
# Hold repair of the ECO's new cones at FF
# ============================================================

set out $::env(KOTO_OUT)

proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# ------------------------------------------------------------
# ECO'd layout at the fast corner
# ------------------------------------------------------------
source $::env(KOTO_ROOT)/flow/common/libraries.tcl
set step $::env(KOTO_STEP)
foreach library [kit_libraries $::env(KOTO_CORNER)] {
  read_liberty $library
}
foreach library $::env(KOTO_EXTRA_LIBS) {
  read_liberty $library
}
read_db $::env(KOTO_START)
set block [ord::get_db_block]
source $::env(KOTO_EDITS)

set ::clock_tree_built 1
read_sdc $::env(KOTO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X

# Cells that the ECO added, as its earlier steps listed them
set new_insts {}
foreach list_file [lsort [glob $out/cells_added*.txt]] {
  set file [open $list_file]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 0} continue
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
      error "eco_hold: [lindex $line 0] is missing"
    }
    lappend new_insts $inst
  }
  close $file
}
set start_count [llength $new_insts]

set margin $::env(KOTO_HOLD_MARGIN)
set pins [lmap root $eco_roots { get_pins "[lindex $root 0]/[lindex $root 1]" }]

proc root_hold {label} {
  global out pins
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -for_timing
  global step
  report_checks -path_delay min -to $pins -group_path_count [llength $pins] -digits 1 > $out/hold_${step}_$label.txt
  set slack [get_property [find_timing_paths -path_delay min -to $pins] slack]
  puts [format "eco_hold: %s %s worst hold slack of the new cones %.1f ps" $step $label $slack]
  return $slack
}

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------
# Only new cells and the nets that they drive may change, and not the
# nets into the registers' data pins, which the late paths share. Delay
# then goes on the early branches alone.
set data_nets {}
foreach root $eco_roots {
  set iterm [[$block findInst [lindex $root 0]] findITerm [lindex $root 1]]
  dict set data_nets [[$iterm getNet] getName] 1
}
set rounds 0
set route_args [list -output_drc $out/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1]
while {[root_hold round$rounds] < $margin && $rounds < 2} {
  incr rounds
  remove_fillers
  set held_insts {}
  set held_names {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [lsearch -exact $new_insts $inst] >= 0} continue
    $inst setDoNotTouch 1
    lappend held_insts $inst
    dict set held_names [$inst getName] 1
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} continue
    set free 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
        set free 1
      }
    }
    if {[dict exists $data_nets [$net getName]]} {
      set free 0
    }
    if {$free} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }

  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -skip_cell_moves -skip_placing_again
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  # Cells that repair added join the new ones and the fence
  set group [[$block findInst [lindex [lindex $eco_roots 0] 0]] getGroup]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [dict exists $held_names [$inst getName]] || [lsearch -exact $new_insts $inst] >= 0} continue
    lappend new_insts $inst
    if {$group ne "NULL"} {
      $group addInst $inst
    }
  }

  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  filler_placement $::env(KOTO_FILL_CELLS)
  global_connect
}
root_hold final

check_placement -verbose
check_antennas -report_file $out/eco_antennas.txt
write_db $::env(KOTO_RESULT)

set added {}
foreach inst [lrange $new_insts $start_count end] {
  lappend added "[$inst getName] [[$inst getMaster] getName]"
}
write_lines $out/cells_added_$step.txt $added
write_lines $out/summary_$step.tsv [list "rounds\t$rounds" "cells_added\t[llength $added]"]
puts "eco_hold: $step, $rounds rounds, [llength $added] cells added"
