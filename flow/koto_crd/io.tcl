# ============================================================
# io.tcl
# Top port placement on the west and east edges
# ============================================================

source $::env(KOTO_FLOORPLAN_TCL)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# East ports opposite their lane pins
# Each port stands on the die edge at the height and on the layer of its
# lane pin, across the port strip, so that every port of a lane has the
# same straight wire and one buffer.
set die_east [lindex $::floorplan(die) 2]
set lane_east [lindex $::floorplan(east_strip) 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "koto_lane"} {
    continue
  }
  regexp {u_lane(\d+)$} [$inst getName] -> lane
  lassign $::floorplan(lane,$lane) lane_x lane_y

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set x0 [expr {$lane_x + [$box xMin] / double($units)}]
        set x1 [expr {$lane_x + [$box xMax] / double($units)}]
        set y0 [expr {$lane_y + [$box yMin] / double($units)}]
        set y1 [expr {$lane_y + [$box yMax] / double($units)}]
        if {abs($x1 - $lane_east) > 0.001} {
          continue
        }

        # A lane pin on its east edge must join one top port and nothing else
        set ports [$net getBTerms]
        if {[llength $ports] != 1 || [llength [$net getITerms]] != 1} {
          utl::error FLW 903 "[$inst getName]/[[$iterm getMTerm] getName] faces the port strip, but its net [$net getName] does not end at one port"
        }
        set width [expr {$x1 - $x0}]
        place_pin -pin_name [[lindex $ports 0] getName] -layer [[$box getTechLayer] getName] \
          -location [list [expr {$die_east - $width / 2}] [expr {($y0 + $y1) / 2}]] \
          -pin_size [list $width [expr {$y1 - $y0}]]
      }
    }
  }
}

# West edge groups, south to north
# floorplan.py sets the bands: each lane's eight scan chains enter and
# leave opposite the lane's own scan pins, the fill port lies between lanes
# 1 and 2 and the AXI slave between lanes 2 and 3, each above its clock.
proc west_band {key} {
  lassign $::floorplan(west,$key) y0 y1
  return [format "left:%.3f-%.3f" $y0 $y1]
}
proc lane_scan {lane} {
  set first [expr {8 * $lane + 8}]
  set ports {}
  for {set bit $first} {$bit < $first + 8} {incr bit} {
    lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return [get_ports $ports]
}

foreach key [lsort [array names ::floorplan west,scan,*]] {
  set lane [lindex [split $key ,] 2]
  set_io_pin_constraint -region [west_band scan,$lane] -pin_names [lane_scan $lane]
}
set top_scan [get_ports {scan_clk scan_mode scan_en}]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend top_scan [get_ports "scan_in\[$bit\]"] [get_ports "scan_out\[$bit\]"]
}
set_io_pin_constraint -region [west_band test]       -pin_names $top_scan
set_io_pin_constraint -region [west_band core_clock] -pin_names [get_ports {core_clk core_rst_n}]
set_io_pin_constraint -region [west_band fill]       -pin_names [get_ports fill_*]
set_io_pin_constraint -region [west_band cfg_clock]  -pin_names [get_ports {cfg_clk cfg_rst_n}]
set_io_pin_constraint -region [west_band axi]        -pin_names [get_ports s_axi_*]
