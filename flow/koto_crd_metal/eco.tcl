# ============================================================
# eco.tcl
# ID version 3 and status copies from spares on the top
# ============================================================

set out $::env(KOTO_OUT)
file mkdir $out
read_db $::env(KOTO_START)
source $::env(KOTO_ROOT)/flow/common/metal_eco.tcl

# The lanes, their forwarded clocks and stream nets and the east strip lie
# east of the lanes' west edge, which the changed nets keep clear of by the
# band's width.
set lanes_x0 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "koto_lane"} continue
  set x [[$inst getBBox] xMin]
  if {$lanes_x0 eq "" || $x < $lanes_x0} {
    set lanes_x0 $x
  }
}
set band_x0 [expr {$lanes_x0 - int($::env(KOTO_BAND_UM) * 1000)}]
set die [$block getDieArea]
set file [open $out/band.txt w]
puts $file [format "%.3f %.3f %.3f %.3f" [expr {$band_x0 / 1000.0}] [expr {[$die yMin] / 1000.0}] \
  [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
close $file
puts "metal_eco: changed nets and used spares stay west of x = [expr {$band_x0 / 1000.0}] um"

# ------------------------------------------------------------
# Read of ID
# ------------------------------------------------------------
# Bit 30 of the read value is 1 for ID alone, so the term that loads it
# at an accepted read of ID is the one that version bit 0 needs as well.
set version_flop [eco_inst "u_config/read_data\[8\]\$_DFFE_PP_"]
set version_d [eco_net_of $version_flop D]
set marker_flop [eco_inst "u_config/read_data\[30\]\$_DFFE_PP_"]
set marker_gate [[[eco_net_of $marker_flop D] getFirstOutput] getInst]
if {![string match AO21* [[$marker_gate getMaster] getName]]} {
  eco_fail "read_data\[30\] is loaded by [[$marker_gate getMaster] getName], not an AO21"
}
set id_read [eco_net_of $marker_gate B]
puts "metal_eco: ID read term [$id_read getName], version bit 0 input [$version_d getName]"

# ------------------------------------------------------------
# Version bit 0 forced at a read of ID
# ------------------------------------------------------------
lassign [eco_center $version_flop] flop_x flop_y
set inst [spare_nearest nor $flop_x $flop_y]
set version_n [eco_gate $inst [list A $version_d B $id_read] Y id_version_n]
set inst [spare_nearest inv $flop_x $flop_y]
set version_next [eco_gate $inst [list A $version_n] Y id_version_next]
eco_connect $version_flop D $version_next

# ------------------------------------------------------------
# Status copies where each lane's route meets the west strip
# ------------------------------------------------------------
# The status bit's route from each lane's west pin to the read data
# register is a chain of buffers, 150 to 390 um long. A core_clk copy from
# a spare flop after the chain's first buffer in the west strip splits it
# into two legs of one cycle each. The flop's QN gives the bit back in
# its own sense, with a spare inverter ahead of its D input.
set cut_x [expr {int($::env(KOTO_STATUS_CUT_UM) * 1000)}]
foreach lane {0 1 2 3} {
  set lane_inst [eco_inst u_lane$lane]
  set net [eco_net_of $lane_inst "spare_status\[0\]"]
  set cut ""
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      eco_fail "lane $lane status net [$net getName] has [llength $loads] loads"
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set net [eco_net_of $buffer Y]
    lassign [eco_center $buffer] bx by
    if {$bx < $cut_x} {
      set cut $buffer
      break
    }
  }
  if {$cut eq ""} {
    eco_fail "lane $lane status route meets no buffer west of [expr {$cut_x / 1000.0}] um"
  }
  set next_load [lindex $loads 0]
  set cut_net [eco_net_of $cut Y]
  foreach iterm [$cut_net getITerms] {
    if {[$iterm isInputSignal]} {
      set next_load $iterm
    }
  }
  lassign [eco_center $cut] cut_x_now cut_y_now
  set inst [spare_nearest inv $cut_x_now $cut_y_now]
  set status_n [eco_gate $inst [list A $cut_net] Y lane${lane}_credit_wait_n]
  set flop [spare_nearest flop $cut_x_now $cut_y_now]
  lassign [eco_center $flop] flop_x flop_y
  lassign [chain_link u_core_clock_mux/u_mux $flop_x $flop_y] leaf previous next
  set copy [eco_new_net lane${lane}_credit_wait_q]
  set next_inst [$next_load getInst]
  set next_pin [[$next_load getMTerm] getName]
  eco_connect $flop D $status_n
  eco_connect $flop CLK $leaf
  eco_connect $flop SI [eco_net_of $previous QN]
  eco_connect $flop SE [eco_net_of $next SE]
  eco_connect $flop QN $copy
  eco_connect $next SI $copy
  eco_connect $next_inst $next_pin $copy
  puts "metal_eco: lane $lane status copy [$flop getName] after [$cut getName], before [$next_inst getName]/$next_pin,\
    on [$leaf getName], in the chain between [$previous getName] and [$next getName]"
}

eco_write $out
