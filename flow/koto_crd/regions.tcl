# ============================================================
# regions.tcl
# Placement fences of the top's units by data flow
# ============================================================

source $::env(KOTO_FLOORPLAN_TCL)

# ------------------------------------------------------------
# Fences by unit
# ------------------------------------------------------------
# Each unit is held to the part of the floorplan that its data flow calls
# for. Buffers added later join no fence and may not stand inside one, so
# every fence leaves room beside it: at the pins for the port buffers, and
# at the macro pins for the hold buffers.
lassign $::floorplan(crossbar) crossbar_x0 core_y0 crossbar_x1 core_y1
set west_x0     [lindex $::floorplan(west_strip) 0]
set west_x1     [lindex $::floorplan(west_strip) 2]
set ram_height  [lindex $::floorplan(ram_size) 1]
set lane_height [lindex $::floorplan(lane_size) 1]
set middle      [expr {($core_y0 + $core_y1) / 2}]
set fences {}

# Fence sizes (um)
set port_margin    4.0
set output_width   5.0
set select_width   14.0
set request_height 60.0
set select_height  72.0
set bank_width     5.0

# Queue heads and arbiter at mid-height, where every lane and pair is
# about as far. The band between the selects and the output registers
# stays free for the gates that join both halves and for the buffers.
set crossbar_split [expr {$crossbar_x0 + $select_width}]
set output_x0      [expr {$crossbar_x1 - $port_margin - $output_width}]
set request_y0 [expr {$middle - $request_height / 2}]
set request_y1 [expr {$middle + $request_height / 2}]
lappend fences request [list $crossbar_x0 $request_y0 $crossbar_split $request_y1] {^(g_queue|u_arbiter)}

# Crossbar selects by the half of the field that they read. Each lane's
# eight-way select over the lower eight pairs sits with the other lanes'
# just below the request fence, and the upper eight just above it, so a
# pair's output reaches its four loads on one short net, and a block from
# the far end of the field runs to the far lane in one direction. Only the
# 128-bit results travel on to the lanes, where the two-way select and the
# output register sit opposite their lane.
lappend fences crossbar_lower [list $crossbar_x0 [expr {$request_y0 - $select_height}] $crossbar_split $request_y0] {}
lappend fences crossbar_upper [list $crossbar_x0 $request_y1 $crossbar_split [expr {$request_y1 + $select_height}]] {}
foreach key [lsort [array names ::floorplan lane,*]] {
  set lane [lindex [split $key ,] 1]
  set y [lindex $::floorplan($key) 1]
  lappend fences crossbar_$lane [list $output_x0 $y [expr {$crossbar_x1 - $port_margin}] [expr {$y + $lane_height}]] \
    "^g_crossbar\\\\?\\\[$lane\\\\?\\\]\\.u_crossbar/"
}

# Bank pairs beside their macros, in a narrow band down the middle of the
# pin channel that leaves both sides to the buffers
foreach key [lsort [array names ::floorplan pair,*]] {
  set pair [lindex [split $key ,] 1]
  lassign $::floorplan($key) row channel
  lassign $::floorplan(pin_channel,$channel) x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set rows $::floorplan(ram_rows)
  set y [lindex $rows $row]

  # Each band reaches 2 um past its macros, or halfway to the next row
  # where the rows stand closer, so that no two bands overlap
  set below 2.0
  set above 2.0
  if {$row > 0} {
    set below [expr {min($below, ($y - [lindex $rows [expr {$row - 1}]] - $ram_height) / 2)}]
  }
  if {$row < [llength $rows] - 1} {
    set above [expr {min($above, ([lindex $rows [expr {$row + 1}]] - $y - $ram_height) / 2)}]
  }
  lappend fences bank_$pair [list [expr {$x - $bank_width / 2}] [expr {$y - $below}] [expr {$x + $bank_width / 2}] [expr {$y + $ram_height + $above}]] \
    "^g_bank\\\\?\\\[$pair\\\\?\\\]\\.u_bank/"
}

# The fill port's input registers by their pins, and the AXI slave and
# its core_clk copies by its pins. The fill port's transport and write
# data registers stay free, to settle between the input registers, the
# arbiter and the pairs that they feed, as do the lane settings' transport
# registers and the lanes' reset copies, between the AXI slave and the
# lanes.
#
# Both fences span their pins and meet halfway between the two pin
# groups, since a cell where two fences overlap belongs to neither in the
# legality check. Each must also hold its cells at the fence utilization
# below, which leaves room for resizing and for the repair buffers beside
# them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set fence_utilization 0.5

proc cell_area {pattern} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / double($units * $units)}]
}

lassign $::floorplan(west,fill) fill_y0 fill_y1
lassign $::floorplan(west,axi) axi_y0 axi_y1
set west_split [expr {($fill_y1 + $axi_y0) / 2}]
set west_fence_x0 [expr {$west_x0 + $port_margin}]
foreach {name y0 y1 pattern} [list \
    fill [expr {$fill_y0 - 20.0}] $west_split {^u_fill_port/(beat_pair|beat_row|beat_data|beat_swap)} \
    configuration $west_split [expr {$axi_y1 + 10.0}] {^(u_config/(?!lane_)|u_reset_control/(?!lane_rst_n))}] {
  set needed [expr {[cell_area $pattern] / $fence_utilization / ($west_x1 - $west_fence_x0)}]
  if {$y1 - $y0 < $needed} {
    utl::error FLW 940 [format "fence %s is %.1f um tall, and its cells need %.1f um at %.0f%%" \
      $name [expr {$y1 - $y0}] $needed [expr {100 * $fence_utilization}]]
  }
  utl::info FLW 941 [format "fence %s: %.1f um tall, %.1f um needed at %.0f%%" $name [expr {$y1 - $y0}] $needed \
    [expr {100 * $fence_utilization}]]
  lappend fences $name [list $west_fence_x0 $y0 $west_x1 $y1] $pattern
}

# No two fences may overlap
foreach {name box pattern} $fences {
  foreach {other other_box other_pattern} $fences {
    if {[string compare $name $other] >= 0} {
      continue
    }
    lassign $box x0 y0 x1 y1
    lassign $other_box u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      utl::error FLW 942 "fences $name and $other overlap"
    }
  }
}
set groups {}
foreach {name box pattern} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  lappend groups $pattern $group
}

# Crossbar cells that only the lower or only the upper pairs reach, found
# by following each bank pair's outputs forward through the crossbar up to
# its registers and clock gates. Synthesis merges the two halves' OR trees,
# so a gate that both halves reach joins no fence: fenced opposite its lane,
# it would pull bank data from the far end of the field to every lane.
proc is_crossbar {inst} {
  return [regexp {^g_crossbar} [$inst getName]]
}
proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
}

set pairs [llength [array names ::floorplan pair,*]]
set reach [dict create]
set front {}
foreach inst [$block getInsts] {
  if {[regexp {^g_bank\\?\[(\d+)\\?\]} [$inst getName] -> pair]} {
    lappend front $inst [expr {$pair < $pairs / 2 ? 1 : 2}]
  }
}
while {[llength $front] > 0} {
  set next {}
  foreach {inst half} $front {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || ![is_crossbar $cell]} {
          continue
        }
        set name [$cell getName]
        set seen [expr {[dict exists $reach $name] ? [dict get $reach $name] : 0}]
        if {($seen | $half) != $seen} {
          dict set reach $name [expr {$seen | $half}]
          if {![is_sequential $cell]} {
            lappend next $cell $half
          }
        }
      }
    }
  }
  set front $next
}

set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $reach $name] && ![is_sequential $inst]} {
    set half [dict get $reach $name]
    if {$half != 3} {
      set fence [lindex {- crossbar_lower crossbar_upper} $half]
      [$block findGroup $fence] addInst $inst
      dict incr members $fence
    }
    continue
  }
  foreach {pattern group} $groups {
    if {$pattern ne "" && [regexp $pattern $name]} {
      $group addInst $inst
      dict incr members [$group getName]
      break
    }
  }
}
dict for {name count} $members {
  puts "regions: fence $name holds $count cells"
}
