# ============================================================
# held_route.tcl
# Routes changed nets with every other wire held
# ============================================================

set out $::env(KOTO_OUT)
foreach lef $::env(KOTO_LEFS) {
  read_lef $lef
}
read_def $::env(KOTO_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed [dict create]
set file [open $::env(KOTO_CHANGED)]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $file

# ------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------
# The router moves any regular wire it can reach, whatever its attributes,
# so every net outside the change becomes special, with its shapes as
# special wiring that the router only avoids.
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      puts "held_route: FAIL changed net [$net getName] still has wires"
      exit 1
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$via_box xMin]}] \
        [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held_route: $held nets held as special wiring, $shapes shapes"

# ------------------------------------------------------------
# Keep-out band
# ------------------------------------------------------------
# The band around the launch column, the tx_clk tree and fwd_clk is closed
# to the changed nets in global routing, and the detailed router keeps to
# the guides. An obstruction would clash with the held wires in the band.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(KOTO_BAND)] && $::env(KOTO_BAND) ne ""} {
  set file [open $::env(KOTO_BAND)]
  set band [string trim [read $file]]
  close $file
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
    set_global_routing_region_adjustment $band -layer [$layer getName] -adjustment 1.0
  }
  puts "held_route: keep-out band $band um"
}

# ------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------
global_route -guide_file $out/held.guide -verbose
detailed_route -output_drc $out/held_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $out/held_route_drc.rpt]} {
  set file [open $out/held_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "held_route: $violations router DRC violations"
write_def $out/held.def
