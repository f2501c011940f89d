# ============================================================
# eco.tcl
# Functional ECO of the routed top, from a cone list
# ============================================================

set out $::env(KOTO_OUT)
file mkdir $out

proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# ------------------------------------------------------------
# Released layout
# ------------------------------------------------------------
source $::env(KOTO_ROOT)/flow/common/libraries.tcl
foreach library [kit_libraries SS] {
  read_liberty $library
}
foreach library $::env(KOTO_EXTRA_LIBS) {
  read_liberty $library
}
read_db $::env(KOTO_START)
set db    [ord::get_db]
set block [ord::get_db_block]
set eco_module $::env(KOTO_MODULE)
source $::env(KOTO_EDITS)

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Global routing follows every change from here, so that only the nets
# whose pins change get new guides.
remove_fillers
source $::env(KOTO_ROOT)/flow/koto_crd/fastroute.tcl
global_route -start_incremental

# ------------------------------------------------------------
# Signals of the layout that the new cones read
# ------------------------------------------------------------
# A cut point is an existing pin. An input of the changed module is
# found at a cell that read it in the released netlist, which puts the
# new gates on the copy of the signal that already reaches the module.
proc layout_net {kind args} {
  global block
  switch $kind {
    pin {
      lassign $args inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: no instance $inst_name in the layout"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $inst_name/$pin has no net"
      }
      return [$iterm getNet]
    }
    drive {
      lassign $args driver_kind name pin
      if {$driver_kind eq "pin"} {
        return [nearest_copy [layout_net pin $name $pin]]
      } elseif {$driver_kind eq "port"} {
        return [nearest_copy [layout_net port $name]]
      }
      error "eco: a driver of kind $driver_kind"
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "eco: no port [lindex $args 0]"
      }
      return [$bterm getNet]
    }
    default {
      error "eco: a connection of kind $kind"
    }
  }
}

# Of the copies of a signal behind buffers, the one that reaches the
# most cells of the changed module is taken
proc nearest_copy {net} {
  global eco_module
  set best $net
  set best_count -1
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match "$eco_module/*" [$inst getName]]} {
        incr count
      }
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$count > $best_count} {
      set best $net
      set best_count $count
    }
  }
  return $best
}

# Every reference is found before the layout changes
set new_nets {}
foreach item $eco_nets {
  set name [lindex $item 0]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: the net $name exists already"
  }
  dict set new_nets $name [odb::dbNet_create $block $name]
}
set plan {}
foreach connection [concat $eco_connections $eco_roots] {
  set kind [lindex $connection 2]
  if {$kind eq "net"} {
    lappend plan [list {*}[lrange $connection 0 1] [dict get $new_nets [lindex $connection 3]]]
  } else {
    lappend plan [list {*}[lrange $connection 0 1] [layout_net $kind {*}[lrange $connection 3 end]]]
  }
}

# ------------------------------------------------------------
# New cells and their connections
# ------------------------------------------------------------
set new_insts {}
foreach item $eco_cells {
  lassign $item name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: the instance $name exists already"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}

set root_count [llength $eco_roots]
set old_nets {}
set touched {}
set index 0
foreach step $plan {
  lassign $step inst_name pin net
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set is_root [expr {$index >= [llength $plan] - $root_count}]
  if {$is_root} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend old_nets $old
      $iterm disconnect
    }
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  incr index
}
global_connect

# ------------------------------------------------------------
# Dead logic of the old cones
# ------------------------------------------------------------
# A net left without loads loses its driver, back to registers, ports,
# macros and cells that still drive something.
proc is_sink_free {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set queue {}
foreach net $old_nets {
  lappend queue [$net getName]
}
while {[llength $queue]} {
  set net   [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} continue
  if {[$net getSigType] in {POWER GROUND CLOCK} || ![is_sink_free $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# ------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------
# Each new cell starts at the mean of the pins that it connects, new
# cells' pins included from the second pass on. Every other cell is
# locked while the new ones are legalized, then set back.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[lsearch -exact $new_insts $other_inst] >= 0 && ![dict exists $placed [$other_inst getName]]} continue
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      error "eco: [$inst getName] connects to nothing placed"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}

# New cells join the fence of the registers that they feed
foreach root $eco_roots {
  set group [[$block findInst [lindex $root 0]] getGroup]
  if {$group ne "NULL"} {
    foreach inst $new_insts {
      $group addInst $inst
    }
    break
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
check_placement -verbose

# ------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------
# Nets that gained or lost pins lose their wires and are routed again.
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
write_db $out/eco_grt.odb

set route_args [list -output_drc $out/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $out/eco_antennas.txt

# ------------------------------------------------------------
# Setup repair of the new cones
# ------------------------------------------------------------
# The new cones are timed on extracted wires. Every cell and net of the
# released layout is held, so that only new cells are sized or buffered,
# then legalized and routed again as above.
set ::clock_tree_built 1
read_sdc $::env(KOTO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X

proc extract_and_report {label} {
  global out
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -for_timing
  global eco_roots
  set pins [lmap root $eco_roots { get_pins "[lindex $root 0]/[lindex $root 1]" }]
  report_checks -path_delay max -to $pins -group_path_count [llength $pins] -digits 1 > $out/setup_$label.txt
  set slack [get_property [find_timing_paths -path_delay max -to $pins] slack]
  puts [format "eco: %s worst setup slack of the new cones %.1f ps, design WNS %.1f ps" $label $slack [sta::worst_slack -max]]
  return $slack
}

# The repair may spend area on the few new cells to gain time
set_opt_config -area_per_period 100 -effort high -keep_cones 0
set new_names [lmap inst $new_insts { $inst getName }]
set repair_rounds 0
while {[extract_and_report round$repair_rounds] < $::env(KOTO_SETUP_MARGIN) && $repair_rounds < 3} {
  incr repair_rounds
  set held_touch {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [lsearch -exact $new_insts $inst] >= 0} continue
    $inst setDoNotTouch 1
    lappend held_touch $inst
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [dict exists $new_nets [$net getName]]} continue
    set driver_new 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
        set driver_new 1
      }
    }
    if {$driver_new} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }

  remove_fillers
  global_route -start_incremental
  set before [llength [$block getInsts]]
  repair_timing -setup -setup_margin $::env(KOTO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
  foreach inst $held_touch {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  # Cells that repair added join the new ones
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
      lappend new_insts $inst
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
      dict set touched [$net getName] $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  check_antennas -report_file $out/eco_antennas.txt
}

# ------------------------------------------------------------
# Fill and the database for the finishing stages
# ------------------------------------------------------------
filler_placement $::env(KOTO_FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(KOTO_RESULT)

# ------------------------------------------------------------
# What changed
# ------------------------------------------------------------
set added {}
set moved {}
set resized {}
set fill_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] && ![dict exists $start_cells $name]} {
    incr fill_count
  } elseif {![dict exists $start_cells $name]} {
    lappend added "$name $master"
  } elseif {[lindex [dict get $start_cells $name] 0] ne $master && ![regexp {^(FILLER|DECAP)} $master]} {
    lappend resized "$name [lindex [dict get $start_cells $name] 0] $master"
  }
}
write_lines $out/cells_added.txt   $added
write_lines $out/cells_removed.txt $removed
write_lines $out/cells_resized.txt $resized
write_lines $out/nets_touched.txt  [lsort [dict keys $touched]]
set summary [list "cells_new\t[llength $new_insts]" "cells_added\t[llength $added]" \
  "cells_removed\t[llength $removed]" "cells_resized\t[llength $resized]" \
  "nets_touched\t[dict size $touched]" "fill_placed\t$fill_count" "antenna_rounds\t$antenna_rounds" "repair_rounds\t$repair_rounds"]
write_lines $out/eco_summary.tsv $summary
puts [join $summary \n]
