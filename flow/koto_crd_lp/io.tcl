# ============================================================
# io.tcl
# Release 1.2 ports on release 1.0's pin shapes
# ============================================================

# Release 1.0's pin constraints first, then every signal port on the
# shape that it has in release 1.0's final layout. The placer then has no
# port left to place, so the west pins keep release 1.0's order although
# the netlist behind them changed.
source $::env(KOTO_ROOT)/flow/koto_crd/io.tcl

set frame [open $::env(KOTO_FRAME_DEF)]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set section 0
set placed 0
while {[gets $frame line] >= 0} {
  if {[regexp {^PINS \d+ ;} $line]} {
    set section 1
    continue
  }
  if {!$section} {
    continue
  }
  if {[string match "END PINS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set pin $name
    set special [string match "*+ SPECIAL*" $line]
    set box {}
  } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    lappend box $layer $x0 $y0 $x1 $y1
  } elseif {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient] && !$special} {
    if {$orient ne "N" || [llength $box] != 5} {
      utl::error FLW 951 "port $pin of the frame has orientation $orient and [expr {[llength $box] / 5}] shapes"
    }
    lassign $box layer x0 y0 x1 y1
    place_pin -pin_name $pin -layer $layer \
      -location [list [expr {($x + ($x0 + $x1) / 2.0) / $units}] [expr {($y + ($y0 + $y1) / 2.0) / $units}]] \
      -pin_size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
    incr placed
  }
}
close $frame

set signals 0
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals} {
  utl::error FLW 952 "placed $placed ports from the frame, the design has $signals signal ports"
}
utl::info FLW 953 "$placed ports on release 1.0's pin shapes"
