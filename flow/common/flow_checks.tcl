# ============================================================
# flow_checks.tcl
# Figures of one level's last layout for CI
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(KOTO_CORNER)
set mode     $::env(KOTO_MODE)
set stage    $::env(KOTO_STAGE)
set routed   [expr {$stage in {route final}}]
set out      $::env(KOTO_OUT)
file mkdir $out

# Files of the shift mode carry its name in front
set prefix [dict get {func "" shift shift_} $mode]

proc write_text {path text} {
  set file [open $path w]
  puts $file $text
  close $file
}

set figures [open $out/${prefix}figures_$corner.tsv w]
puts $figures "stage\t$stage"

# ------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------
source $::env(KOTO_ROOT)/flow/common/libraries.tcl
foreach library [kit_libraries [dict get {slow SS fast FF} $corner]] {
  read_liberty $library
}
if {[info exists ::env(KOTO_EXTRA_LIBS)]} {
  foreach library $::env(KOTO_EXTRA_LIBS) {
    read_liberty $library
  }
}
read_db $::env(KOTO_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------
# A search that finds nothing warns "not found", and a constraint left
# with an empty list warns "does nothing". Other warnings don't count.
set ::clock_tree_built [expr {$stage ne "place"}]
tee -variable sdc_log [list read_sdc $::env(KOTO_SDC)]
write_text $out/${prefix}sdc_$corner.log $sdc_log
set sdc_unmatched [regexp -all -line {not found|does nothing} $sdc_log]
puts $figures "sdc_unmatched\t$sdc_unmatched"
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------
source $platform/setRC.tcl
if {[info exists ::env(KOTO_SPEF)]} {
  read_spef $::env(KOTO_SPEF)
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------
# Every endpoint with negative slack is written, worst first, beside the
# timer's own count of them, so that the verdict can tell that a pending
# row names each one.
proc write_failing {path min_max} {
  set failing {}
  if {[sta::endpoint_violation_count $min_max] > 0} {
    foreach vertex [sta::endpoints] {
      set slack [sta::time_sta_ui [$vertex slack $min_max]]
      if {$slack < 0} {
        lappend failing [list [format %.2f $slack] [get_full_name [$vertex pin]]]
      }
    }
  }
  set lines {}
  foreach endpoint [lsort -real -index 0 $failing] {
    lappend lines [join $endpoint \t]
  }
  write_text $path [join $lines \n]
}

foreach {kind min_max} {setup max hold min} {
  puts $figures "${kind}_wns_ps\t[format %.1f [sta::worst_slack -$min_max]]"
  puts $figures "${kind}_tns_ps\t[format %.1f [sta::total_negative_slack -$min_max]]"
  puts $figures "${kind}_failing_endpoints\t[sta::endpoint_violation_count $min_max]"
  write_failing $out/${prefix}${kind}_failing_$corner.txt $min_max
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $out/${prefix}setup_$corner.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out/${prefix}hold_$corner.txt

# The shift mode is timed alone. Its unconstrained endpoints and the
# layout are judged in the functional sessions.
if {$mode eq "shift"} {
  close $figures
  exit
}

# ------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------
# check_setup gives each finding as a count in a heading, then its pins
# indented, one a line, with the timer's tagged messages in between. Any
# other line, and a heading whose count its pins don't match, is written
# to the unread file, and the verdict fails on it.
tee -variable setup_log {check_setup -verbose}
write_text $out/check_setup_$corner.txt $setup_log

set finding_kinds {
  endpoints {^unconstrained endpoints?$}
  inputs    {^input ports? missing set_input_delay$}
  outputs   {^output ports? missing set_output_delay$}
  unclocked {^unclocked register/latch pins?$}
}
set finding_pins   {}
set finding_counts {}
set setup_unread   {}
set kind ""
foreach line [split $setup_log \n] {
  if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\] } $line]} continue
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.+)\.$} $line -> count finding]} {
    set kind ""
    dict for {name pattern} $finding_kinds {
      if {[regexp $pattern $finding] && ![dict exists $finding_counts $name]} {
        set kind $name
      }
    }
    if {$kind eq ""} {
      lappend setup_unread $line
    } else {
      dict set finding_counts $kind $count
      dict set finding_pins $kind {}
    }
    continue
  }
  if {$kind ne "" && [regexp {^  (\S+)$} $line -> pin]} {
    dict lappend finding_pins $kind $pin
    continue
  }
  lappend setup_unread $line
}
dict for {kind count} $finding_counts {
  set listed [llength [dict get $finding_pins $kind]]
  if {$listed != $count} {
    lappend setup_unread "check_setup counts $count $kind but lists $listed"
  }
}

set endpoints {}
if {[dict exists $finding_pins endpoints]} {
  set endpoints [dict get $finding_pins endpoints]
}
write_text $out/unconstrained_$corner.txt [join $endpoints \n]
write_text $out/check_setup_unread_$corner.txt [join $setup_unread \n]
puts $figures "unconstrained_endpoints\t[llength $endpoints]"
puts $figures "check_setup_unread\t[llength $setup_unread]"

# The layout checks need no Liberty corner, so the fast session skips them
if {$corner ne "slow"} {
  close $figures
  exit
}

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
set placement_faults 0
if {[catch {check_placement -verbose -report_file_name $out/placement.txt}]} {
  set placement_faults 1
}
puts $figures "placement_faults\t$placement_faults"

# Macros must be placed, inside the die, on the manufacturing grid and
# clear of each other.
set die  [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isPlaced]} {
    lappend macro_faults "$name unplaced"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "$name outside the die"
  }
  if {$x % $grid || $y % $grid} {
    lappend macro_faults "$name off grid at $x $y"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  set a [$first getBBox]
  foreach second [lrange $macros [expr {$i + 1}] end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[$first getName] overlaps [$second getName]"
    }
  }
}
write_text $out/macros.txt [join $macro_faults \n]
puts $figures "macros\t[llength $macros]"
puts $figures "macro_faults\t[llength $macro_faults]"

# ------------------------------------------------------------
# Supply
# ------------------------------------------------------------
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
write_text $out/supply.txt [join $supply_faults \n]
puts $figures "supply_pins_open\t[llength $supply_faults]"

foreach net {VDD VSS} {
  set open [catch {check_power_grid -net $net -error_file $out/grid_$net.txt}]
  puts $figures "grid_${net}_faults\t$open"
}

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
if {$routed} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  write_text $out/unrouted.txt [join $unrouted \n]
  puts $figures "unrouted_nets\t[llength $unrouted]"

  # The router leaves its report empty when it ends clean. A report with
  # text but no violation in it can't be read, and counts as a fault.
  set drc_file [open $::env(KOTO_DRC_REPORT)]
  set drc_text [read $drc_file]
  close $drc_file
  set violations [regexp -all -line {^\s*violation type} $drc_text]
  if {$violations == 0 && [string trim $drc_text] ne ""} {
    set violations unread
  }
  puts $figures "router_drc\t$violations"
}

close $figures
