# ============================================================
# clock_report.tcl
# Clock insertion and skew across both levels, one corner
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(KOTO_CORNER)
set out      $::env(KOTO_OUT)
file mkdir $out

# ------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------
# One corner a session, as in sign-off, so that no latency mixes corners
source $::env(KOTO_ROOT)/flow/common/libraries.tcl
foreach library [kit_libraries [dict get {slow SS fast FF} $corner]] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(KOTO_LANE_VIEWS)/koto_lane_$corner.lib
read_db $::env(KOTO_ODB)
set ::clock_tree_built 1
read_sdc $::env(KOTO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(KOTO_SPEF)]} {
  read_spef $::env(KOTO_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ------------------------------------------------------------
# Lane insertion from the lane's own report
# ------------------------------------------------------------
set lane_clocks [dict create]
set file [open $::env(KOTO_LANE_VIEWS)/clocks_$corner.txt]
foreach {key value} [read $file] {
  dict set lane_clocks $key $value
}
close $file

# ------------------------------------------------------------
# Arrivals by group
# ------------------------------------------------------------
proc spread {pins} {
  set low 1e30
  set high -1e30
  set total 0.0
  foreach pin $pins {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set high  [expr {max($high, $late)}]
    set low   [expr {min($low, $early)}]
    set total [expr {$total + ($late + $early) / 2}]
  }
  return [list $low $high [expr {$total / max(1, [llength $pins])}]]
}

set top_flops {}
set cfg_flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in {fakeram_256x64 koto_lane}} {
    continue
  }
  # Spare flops have their clock pins tied low, and no clock
  if {[llength [get_property $pin clocks]] == 0} {
    continue
  }
  set clocks [get_name [get_property $pin clocks]]
  if {"core_clk" in $clocks} {
    lappend top_flops $pin
  } elseif {"cfg_clk" in $clocks} {
    lappend cfg_flops $pin
  }
}
set srams [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]

set report [open $out/clocks_$corner.txt w]
foreach {group pins} [list core $top_flops cfg $cfg_flops sram $srams] {
  lassign [spread $pins] low high mean
  puts $report [format "%-28s %8.1f" ${group}_insertion_min_ps $low]
  puts $report [format "%-28s %8.1f" ${group}_insertion_max_ps $high]
  puts $report [format "%-28s %8.1f" ${group}_insertion_mean_ps $mean]
  puts $report [format "%-28s %8.1f" ${group}_spread_ps [expr {$high - $low}]]
}

# Lane flops are the lane pin's arrival plus the lane's own insertion
lassign [spread $top_flops] all_low all_high
foreach lane {0 1 2 3} {
  foreach {pin group} {core_clk core tx_clk launch} {
    lassign [spread [get_pins u_lane$lane/$pin]] low high
    set flop_low  [expr {$low + [dict get $lane_clocks ${group}_insertion_min_ps]}]
    set flop_high [expr {$high + [dict get $lane_clocks ${group}_insertion_max_ps]}]
    puts $report [format "%-28s %8.1f" lane${lane}_${pin}_pin_ps $high]
    puts $report [format "%-28s %8.1f" lane${lane}_${group}_flops_min_ps $flop_low]
    puts $report [format "%-28s %8.1f" lane${lane}_${group}_flops_max_ps $flop_high]
    set all_low  [expr {min($all_low, $flop_low)}]
    set all_high [expr {max($all_high, $flop_high)}]
  }
}
puts $report [format "%-28s %8.1f" skew_across_levels_ps [expr {$all_high - $all_low}]]

puts $report [format "%-28s %8.1f" setup_wns_ps [sta::worst_slack -max]]
puts $report [format "%-28s %8.1f" setup_tns_ps [sta::total_negative_slack -max]]
puts $report [format "%-28s %8.1f" hold_wns_ps [sta::worst_slack -min]]
puts $report [format "%-28s %8.1f" hold_tns_ps [sta::total_negative_slack -min]]
close $report

report_clock_skew -digits 1 > $out/skew_$corner.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup_$corner.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_$corner.txt
