# ============================================================
# place_report.tcl
# Top placement by unit, slack by unit, east port shapes
# ============================================================

set out $::env(KOTO_OUT)
file mkdir $out

# ------------------------------------------------------------
# Design at the SS corner
# ------------------------------------------------------------
source $::env(KOTO_ROOT)/flow/common/libraries.tcl
foreach library [concat [kit_libraries SS] $::env(KOTO_EXTRA_LIBS)] {
  read_liberty $library
}
read_db $::env(KOTO_ODB)
read_sdc $::env(KOTO_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Units by instance name, in the order of the read path
set units_by_name {
  fill     {^u_fill_port/}
  config   {^u_config/}
  reset    {^u_reset_control/}
  queue    {^g_queue\\?\[\d+\\?\]\.u_queue/}
  arbiter  {^u_arbiter/}
  bank     {^g_bank\\?\[\d+\\?\]\.u_bank/}
  crossbar {^g_crossbar\\?\[\d+\\?\]\.u_crossbar/}
}

proc unit_of {name} {
  foreach {unit pattern} $::units_by_name {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

# ------------------------------------------------------------
# Cells, area and extent of each unit
# ------------------------------------------------------------
set report [open $out/units.txt w]
puts $report [format "%-9s %7s %7s %9s  %s" unit cells flops area_um2 "extent (um)"]
set stats [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  lassign [$inst getLocation] x y
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set flop [regexp {^(DFF|SDF)} [$master getName]]
  if {![dict exists $stats $unit]} {
    dict set stats $unit [list 0 0 0.0 $x $y $x $y]
  }
  lassign [dict get $stats $unit] count flops total x0 y0 x1 y1
  dict set stats $unit [list [incr count] [incr flops $flop] [expr {$total + $area}] \
    [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
foreach unit [concat [dict keys $units_by_name] other] {
  if {![dict exists $stats $unit]} {
    continue
  }
  lassign [dict get $stats $unit] count flops total x0 y0 x1 y1
  puts $report [format "%-9s %7d %7d %9.1f  %.1f %.1f %.1f %.1f" $unit $count $flops $total \
    [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
}
close $report

# ------------------------------------------------------------
# Setup slack by the unit of the endpoint
# ------------------------------------------------------------
set worst [dict create]
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    continue
  }
  set unit [unit_of [get_full_name [get_cells -of_objects $pin]]]
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list $slack 0.0 $pin]
  }
  lassign [dict get $worst $unit] least total endpoint
  if {$slack < $least} {
    set least $slack
    set endpoint $pin
  }
  dict set worst $unit [list $least [expr {$total + min($slack, 0.0)}] $endpoint]
}

set report [open $out/unit_slack.txt w]
puts $report [format "%-9s %9s %11s  %s" unit wns_ps tns_ps "worst endpoint"]
foreach unit [concat [dict keys $units_by_name] other] {
  if {[dict exists $worst $unit]} {
    lassign [dict get $worst $unit] least total endpoint
    puts $report [format "%-9s %9.1f %11.1f  %s" $unit $least $total [get_full_name $endpoint]]
  }
}
close $report

set paths $out/unit_paths.txt
file delete $paths
dict for {unit entry} $worst {
  report_checks -to [lindex $entry 2] -path_delay max -fields {fanout cap} -digits 1 >> $paths
}

# ------------------------------------------------------------
# East ports and their buffers
# ------------------------------------------------------------
# Every lane pin on the lane's east edge must reach one port on the die
# edge, at its own height and layer, through one BUFx6f_ASAP7_75t_SL and
# nothing else.
set die_east [[$block getDieArea] xMax]
set report [open $out/east_ports.txt w]
set matched 0
set apart 0
proc other_end {net iterm} {
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      return $other
    }
  }
  return ""
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "koto_lane"} {
    continue
  }
  set lane_east [[$inst getBBox] xMax]
  foreach iterm [$inst getITerms] {
    set lane_box [$iterm getBBox]
    if {[$iterm isSpecial] || [$lane_box xMax] != $lane_east} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set buffer_pin [expr {$net eq "NULL" ? "" : [other_end $net $iterm]}]
    if {$buffer_pin eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      incr apart
      puts $report "apart: $pin does not reach one buffer alone"
      continue
    }
    set buffer [$buffer_pin getInst]
    set outer ""
    foreach other [$buffer getITerms] {
      if {[$other getSigType] eq "SIGNAL" && $other ne $buffer_pin} {
        set outer [$other getNet]
      }
    }
    if {[[$buffer getMaster] getName] ne "BUFx6f_ASAP7_75t_SL" || $outer eq "" || [llength [$outer getBTerms]] != 1 ||
        [llength [$outer getITerms]] != 1} {
      incr apart
      puts $report "apart: $pin reaches [$buffer getName] ([[$buffer getMaster] getName]), not one port buffer"
      continue
    }
    set pin_box [[lindex [[lindex [$outer getBTerms] 0] getBPins] 0] getBBox]
    if {[$pin_box xMax] == $die_east && [$pin_box yMin] == [$lane_box yMin] && [$pin_box yMax] == [$lane_box yMax]} {
      incr matched
    } else {
      incr apart
      puts $report "apart: the port of $pin is not on the die edge at the lane pin's height"
    }
  }
}
puts $report "lane pins with one port buffer and their port on the die edge at the same height: $matched, apart: $apart"
close $report
