# ============================================================
# scan_swap.tcl
# Replace plain flops by scan flops after the floorplan
# ============================================================

# Synchronizer stages, listed in scan_keep, stay plain. Flops with an
# asynchronous clear are a cell of their own and never match here.
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------
# Scan enable and the held scan inputs
# ------------------------------------------------------------
set scan_port [$block findBTerm scan_en]
set scan_en   [$scan_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_en
}

# One tie cell holds the scan inputs of 32 flops low until the chains are
# stitched, which replaces these nets.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_fanout 32

# ------------------------------------------------------------
# Flops to swap
# ------------------------------------------------------------
set keep [dict create]
foreach name $scan_keep {
  dict set keep $name 1
}

# The database escapes the brackets of bus bits in its names and the list
# does not, so names are compared without the escapes. Every listed flop
# must be found, or a synchronizer would join a chain unseen.
set plain {}
set kept  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [string map {\\ {}} [$inst getName]]
  if {[dict exists $keep $name]} {
    incr kept
  } elseif {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $master]} {
    lappend plain [list [$inst getName] $inst $master]
  }
}
if {$kept != [dict size $keep]} {
  error "scan_swap: $kept of the [dict size $keep] synchronizer flops in scan_keep were found"
}
set plain [lsort -index 0 $plain]

# ------------------------------------------------------------
# Swap
# ------------------------------------------------------------
set count 0
foreach entry $plain {
  lassign $entry name inst master
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour

  # Held scan input of this group of flops
  if {$count % $tie_fanout == 0} {
    set tie_name scan_tie_[expr {$count / $tie_fanout}]
    set tie_net  [odb::dbNet_create $block $tie_name]
    set tie      [odb::dbInst_create $block $tie_master $tie_name]
    [$tie findITerm L] connect $tie_net
  }

  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_en
  [$twin findITerm SI] connect $tie_net
  incr count
}

puts "scan_swap: $count flops swapped for scan flops, [dict size $keep] kept plain"
