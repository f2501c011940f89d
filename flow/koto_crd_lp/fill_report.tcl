# ============================================================
# fill_report.tcl
# Fill gate enables and the gated data stages at SS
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

# A placed layout has ideal clocks and estimated wires. A layout with its
# tree is timed on its propagated clocks, with extracted wires where the
# final parasitics are given.
if {[info exists ::env(KOTO_SPEF)]} {
  read_spef $::env(KOTO_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::env(KOTO_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------
# Gates and their enables
# ------------------------------------------------------------
# Each data stage's gates, with the worst setup slack at its enable pin
# and at the data pins of the flops that it clocks
set summary [open $out/fill_gates.txt w]
puts $summary [format "%-36s %7s %10s %10s %8s %8s" gate flops enable_ps data_ps x_um y_um]
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
foreach stage {input transport write} {
  foreach group {0 1 2 3} {
    set name "u_fill_port/g_data_gate\\\[$group\\\].u_${stage}_gate/u_icg"
    set gate [get_cells $name]
    if {[llength $gate] != 1} {
      utl::error FLW 960 "no clock gate $name"
    }
    set enable_path [find_timing_paths -to [get_pins [get_full_name $gate]/ENA] -path_delay max]
    set enable_slack [expr {[llength $enable_path] ? [get_property [lindex $enable_path 0] slack] : "none"}]

    # Flops behind the gate, through the buffers of its branch
    set flops {}
    set nets [list [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $pin]
          if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
          } else {
            lappend flops $cell
          }
        }
      }
      set nets $next
    }
    set data_pins {}
    foreach flop $flops {
      lappend data_pins [get_pins [get_full_name $flop]/D]
    }
    set data_path [find_timing_paths -to $data_pins -path_delay max]
    set data_slack [expr {[llength $data_path] ? [get_property [lindex $data_path 0] slack] : "none"}]

    set db_gate [[ord::get_db_block] findInst [get_full_name $gate]]
    lassign [$db_gate getLocation] x y
    puts $summary [format "%-36s %7d %10s %10s %8.1f %8.1f" "$stage $group" [llength $flops] \
      [expr {$enable_slack eq "none" ? "none" : [format %.1f $enable_slack]}] \
      [expr {$data_slack eq "none" ? "none" : [format %.1f $data_slack]}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
close $summary

# ------------------------------------------------------------
# Worst paths from fill_valid
# ------------------------------------------------------------
report_checks -from [get_ports fill_valid] -path_delay max -group_path_count 4 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $out/fill_valid_paths.txt
