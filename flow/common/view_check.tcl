# ============================================================
# view_check.tcl
# Port timing of the top or of its view
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(KOTO_CORNER)
set kind     $::env(KOTO_KIND)
set out      $::env(KOTO_OUT)
file mkdir $out

# ------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------
source $::env(KOTO_ROOT)/flow/common/libraries.tcl
foreach library [kit_libraries [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# The layout is the top with the lanes' views, as its sign-off times it.
# The view stands in its place in a wrapper with the same ports.
if {$kind eq "layout"} {
  read_liberty $::env(KOTO_LANE_VIEW)
  read_verilog $::env(KOTO_NETLIST)
  link_design koto_crd
} else {
  read_liberty $::env(KOTO_TOP_VIEW)
  read_verilog $::env(KOTO_NETLIST)
  link_design koto_crd_view_check
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------
# The tree is not marked as built, so the port delays count from each
# clock's edge at its port in both designs, where a view has no register
# to refer to.
tee -variable sdc_log [list read_sdc $::env(KOTO_SDC)]
set_propagated_clock [all_clocks]
if {$kind eq "layout"} {
  read_spef $::env(KOTO_SPEF)
}

# ------------------------------------------------------------
# Ports
# ------------------------------------------------------------
# Slack of every port, the worst of the paths that start or end there
set file [open $out/ports_${kind}_$corner.txt w]
puts $file [format "%-24s %-6s %10s %10s" port dir setup_ps hold_ps]
foreach port [get_ports *] {
  set row [list [get_full_name $port] [get_property $port direction]]
  foreach side {slack_max slack_min} {
    set slack [get_property $port $side]
    lappend row [expr {abs($slack) > 1e20 ? "none" : [format %.2f $slack]}]
  }
  puts $file [format "%-24s %-6s %10s %10s" {*}$row]
}
close $file
puts "sdc_unmatched [regexp -all -line {not found|does nothing} $sdc_log]"
