# ============================================================
# eco_setup.tcl
# Sizing and SLVT share on the routed top at SS
# ============================================================

set out $::env(KOTO_OUT)
file mkdir $out
set margin $::env(KOTO_SETUP_MARGIN)

# ------------------------------------------------------------
# Routed layout at the slow corner
# ------------------------------------------------------------
source $::env(KOTO_ROOT)/flow/common/libraries.tcl
foreach library [concat [kit_libraries SS] $::env(KOTO_EXTRA_LIBS)] {
  read_liberty $library
}
read_db $::env(KOTO_START)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(KOTO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
set_dont_use $::env(DONT_USE_CELLS)

proc extract_and_report {label} {
  global out
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -for_timing
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/setup_$label.txt
  set slack [sta::worst_slack -max]
  puts [format "eco_setup: %s worst setup slack %.1f ps" $label $slack]
  return $slack
}

# ------------------------------------------------------------
# Sizing of the cells on the late paths
# ------------------------------------------------------------
# Only the logic on paths within the margin may change, and only in size.
# Flops, clock cells, port and lane pins and the hold buffers stay, so the
# early paths keep their delay at FF. Sized cells are legalized with every
# other cell held and their nets routed again.
set route_args [list -output_drc $out/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1]
set sized {}
set rounds 0
while {[extract_and_report round$rounds] < $margin && $rounds < 3} {
  incr rounds
  set free {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set inst [$block findInst [get_full_name $cell]]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} $master] || [string match hold* [file tail [$inst getName]]]} {
        continue
      }
      dict set free [$inst getName] $inst
    }
  }
  utl::info FLW 970 "eco_setup: round $rounds, [dict size $free] cells free to size"
  if {[dict size $free] == 0} {
    break
  }

  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [dict exists $free [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  set masters [dict create]
  dict for {name inst} $free {
    dict set masters $name [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $margin -sequence size -skip_placing_again
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  # Cells whose size changed are legalized with all others held
  set changed {}
  dict for {name inst} $free {
    if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
      lappend changed $inst
      lappend sized "$name [dict get $masters $name] [[$inst getMaster] getName]"
    }
  }
  utl::info FLW 971 "eco_setup: round $rounds sized [llength $changed] cells"
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $changed {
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
  filler_placement $::env(KOTO_FILL_CELLS)
  global_connect
  if {[llength $changed] == 0} {
    break
  }
}
extract_and_report sized

# ------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------
# The new layout's repairs took SLVT for 35% of the top's cells, over the
# 32% bar. SLVT cells off the clock network go to their LVT twin, the one
# with the most slack first, until the share is down to the target. A
# twin has the same footprint and pins, so nothing is placed or routed
# again, and a swap that leaves its cell's outputs under the kept slack at
# SS is undone. The slower cells only add to hold slack.
proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set logic_cells 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr logic_cells
  if {![string match *_ASAP7_75t_SL [$master getName]]} continue
  lappend candidates $inst
}
set slvt_cells [llength $candidates]
set target [expr {int(floor($::env(KOTO_SLVT_SHARE) * $logic_cells))}]

set ranked {}
foreach inst $candidates {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [regexp {^(ICG|DFF|SDF)} $name]} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  set twin [[ord::get_db] findMaster [regsub {_SL$} $name _L]]
  if {$on_clock || $twin eq "NULL" || [regexp {x1p|xp} [$twin getName]]} continue
  lappend ranked [list [output_slack $inst] $inst $twin]
}

set swapped {}
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  if {$slvt_cells <= $target} break
  lassign $entry slack inst twin
  if {$slack < $::env(KOTO_VT_KEEP)} break
  set old [$inst getMaster]
  $inst swapMaster $twin
  if {[output_slack $inst] < $::env(KOTO_VT_KEEP)} {
    $inst swapMaster $old
    continue
  }
  incr slvt_cells -1
  lappend swapped "[$inst getName] [$old getName] [$twin getName]"
}
utl::info FLW 973 [format "eco_setup: %d SLVT cells to LVT, SLVT share %.2f%% of %d cells (target %.0f%%)" \
  [llength $swapped] [expr {100.0 * $slvt_cells / $logic_cells}] $logic_cells [expr {100 * $::env(KOTO_SLVT_SHARE)}]]
set file [open $out/cells_swapped.txt w]
puts $file [join $swapped \n]
close $file

set final_slack [extract_and_report final]

set file [open $out/cells_sized.txt w]
puts $file [join $sized \n]
close $file
utl::info FLW 972 [format "eco_setup: %d cells sized, worst setup slack %.1f ps at SS" [llength $sized] $final_slack]

check_placement -verbose
write_db $::env(KOTO_RESULT)
