# ============================================================
# spare_cells.tcl
# Spare cell clusters on a grid after global placement
# ============================================================

# The level's script sets, in microns:
#   spare_areas    {name {x0 y0 x1 y1} pitch} for each standard-cell area
#   spare_keepouts {name {x0 y0 x1 y1}} where no cluster may stand
#   spare_reach    the reach that the spare report holds each kind to
# and KOTO_SPARE_PLAN names the plan file that the report reads.
set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------
# Two rows a cluster: the flops, the tie cell and the inverters below,
# the gates above. Every cell is RVT, the level's main flavour.
set spare_rows {
  {flop0 SDFHx1 flop1 SDFHx1 tie0 TIELOx1 inv0 INVx1 inv1 INVx4}
  {buf0 BUFx2 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 aoi0 AOI22x1 oai0 OAI22x1 xor0 XOR2x1 xnor0 XNOR2x1}
}
set spare_kinds {inv 2 buf 1 nand 2 nor 2 aoi 1 oai 1 xor 1 xnor 1 flop 2 tie 1}

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spare_cells: no master ${name}_ASAP7_75t_R"
  }
  return $master
}

set row_widths {}
foreach row $spare_rows {
  set width 0
  foreach {kind cell} $row {
    incr width [[spare_master $cell] getWidth]
  }
  lappend row_widths $width
}
set cluster_width  [tcl::mathfunc::max {*}$row_widths]
set row_height     [[spare_master INVx1] getHeight]
set cluster_height [expr {[llength $spare_rows] * $row_height}]
set site_width     [[[lindex [$block getRows] 0] getSite] getWidth]

# ------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------
# The level's own, and every macro and partition with a micron around it.
# A cluster keeps 2 um from the level's own, since the legalizer spreads
# its cells by up to 1.3 um (spare-lane-1).
set margin [expr {round(2.0 * $units)}]
set keepouts {}
foreach {name box} $spare_keepouts {
  lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
  lappend keepouts $name [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [$inst getName] [list [expr {[$box xMin] - $units}] [expr {[$box yMin] - $units}] \
                                           [expr {[$box xMax] + $units}] [expr {[$box yMax] + $units}]]
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

# ------------------------------------------------------------
# Grid
# ------------------------------------------------------------
# Each area gets as many columns and rows of clusters as its pitch
# needs, each at the centre of its cell of the grid. A cluster that
# meets a keep-out takes the nearest free place in its area, on whole
# sites and rows.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set clusters {}
set step [expr {round(0.5 * $units)}]
foreach {area box pitch} $spare_areas {
  lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / ($pitch * $units) - 1e-6)))}]
  set rows    [expr {max(1, int(ceil(double($y1 - $y0) / ($pitch * $units) - 1e-6)))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set centre_x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set centre_y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
      set best {}
      set limit [expr {round($pitch * $units / 2)}]
      for {set distance 0} {$distance <= 2 * $limit && $best eq ""} {incr distance $step} {
        for {set dx -$distance} {$dx <= $distance && $best eq ""} {incr dx $step} {
          foreach dy [lsort -unique [list [expr {$distance - abs($dx)}] [expr {abs($dx) - $distance}]]] {
            set left   [expr {[$core xMin] + round(($centre_x + $dx - $cluster_width / 2.0 - [$core xMin]) / double($site_width)) * $site_width}]
            set bottom [expr {[$core yMin] + round(($centre_y + $dy - $cluster_height / 2.0 - [$core yMin]) / double($row_height)) * $row_height}]
            set candidate [list $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $cluster_height}]]
            if {![inside $candidate [list $x0 $y0 $x1 $y1]] || ![inside $candidate $core_box]} {
              continue
            }
            set free 1
            foreach {name keepout} $keepouts {
              if {[overlaps $candidate $keepout]} {
                set free 0
                break
              }
            }
            if {$free} {
              set best $candidate
              break
            }
          }
        }
      }
      if {$best eq ""} {
        error "spare_cells: no free place for a cluster of $area near [expr {$centre_x / $units}] [expr {$centre_y / $units}]"
      }
      lappend clusters $area $best [expr {$centre_x / double($units)}] [expr {$centre_y / double($units)}]
    }
  }
}

# ------------------------------------------------------------
# Cells, ties and places
# ------------------------------------------------------------
# Every input of a cluster is on its tie cell's net and every output is
# left open. The flops' clock pins are tied too, so the tree builder
# does not see them, and they carry no dont_touch, which would stop it.
# The other cells and the tie nets are held from repair.
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y == $y} {
      return [$row getOrient]
    }
  }
  error "spare_cells: no row at $y"
}

# A cluster inside a placement fence joins the fence's group, since the
# legalizer moves any other cell out of a fence (spare-top-1).
proc fence_group {x y} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return ""
}

set index 0
set placed 0
set fenced 0
set plan_clusters {}
foreach {area box centre_x centre_y} $clusters {
  set cluster [format c%02d $index]
  lassign $box left bottom
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
  $tie_net setSigType SIGNAL
  set cells {}
  set row_y $bottom
  foreach row $spare_rows {
    set x $left
    foreach {kind cell} $row {
      set master [spare_master $cell]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
      $inst setOrient [row_orient $row_y]
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      lappend cells $inst
      incr placed
    }
    incr row_y $row_height
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      } elseif {[string match TIELO* [[$inst getMaster] getName]]} {
        $iterm connect $tie_net
      }
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  lassign $box x0 y0 x1 y1
  set group [fence_group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  if {$group ne ""} {
    foreach inst $cells {
      $group addInst $inst
    }
    incr fenced
  }
  lappend plan_clusters [format {{"name": "%s", "area": "%s", "x": %.3f, "y": %.3f}} $cluster $area $centre_x $centre_y]
  incr index
}
global_connect

# ------------------------------------------------------------
# Plan for the spare report
# ------------------------------------------------------------
set kinds_json [join [lmap {kind count} $spare_kinds {format {"%s": %d} $kind $count}] ", "]
set keepouts_json {}
foreach {name box} $spare_keepouts {
  lappend keepouts_json [format {{"name": "%s", "box": [%s]}} $name [join [lmap value $box {format %.3f $value}] ", "]]
}
set plan [open $::env(KOTO_SPARE_PLAN) w]
puts $plan "{"
puts $plan [format {  "level": "%s",} [$block getName]]
puts $plan [format {  "pitch_um": [%s],} [join [lmap {area box pitch} $spare_areas {format %.1f $pitch}] ", "]]
puts $plan [format {  "reach_um": %.1f,} $spare_reach]
puts $plan [format {  "kinds": {%s},} $kinds_json]
puts $plan [format {  "cells": %d,} $placed]
puts $plan "  \"clusters\": \[\n    [join $plan_clusters ",\n    "]\n  \],"
puts $plan "  \"keepouts\": \[\n    [join $keepouts_json ",\n    "]\n  \]"
puts $plan "}"
close $plan
utl::info FLW 960 "spare_cells: $index clusters, $placed cells, $fenced clusters in fences"
