# ============================================================
# eco.tcl
# ID version 3 and status and clear copies from spares on the top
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
# Copies of the status and clear bits on their routes
# ------------------------------------------------------------
# Each lane's status bit runs from its west pin to the read multiplexer,
# and its clear from the control transport register to its pin, through
# chains of buffers up to 400 um long. A core_clk copy from a spare flop
# on each chain splits it into two legs of one cycle each. The flop's QN
# gives the bit back in its own sense, with a spare inverter ahead of its
# D input or after its QN, and it joins the nearest scan chain of an
# ungated core_clk leaf.

# Buffers on a chain that starts at the driver of a net, each one the only
# load of the net before it, in order from the source
proc chain_forward {net} {
  set chain {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    lappend chain $buffer
    set net [eco_net_of $buffer Y]
  }
  return $chain
}

proc chain_backward {net} {
  set chain {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} break
    set chain [linsert $chain 0 $buffer]
    set net [eco_net_of $buffer A]
  }
  return $chain
}

# The copy after a buffer: every load of the buffer's output moves to the
# copy's net. The flop has only QN, so a spare inverter stands before its
# D input (where "before") or after its QN (where "after"); after keeps the
# flop's state in the RTL register's own sense, which equivalence needs
# where the copy's source is a lane's output pin.
proc chain_copy {cut name inverter} {
  set cut_net [eco_net_of $cut Y]
  set loads {}
  foreach iterm [$cut_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [eco_center $cut] cut_x cut_y
  set inv [spare_nearest inv $cut_x $cut_y]
  set flop [spare_nearest flop $cut_x $cut_y]
  lassign [eco_center $flop] flop_x flop_y
  lassign [chain_link u_core_clock_mux/u_mux $flop_x $flop_y] leaf previous next
  set flop_q [eco_new_net ${name}_q]
  if {$inverter eq "before"} {
    set copy_n [eco_gate $inv [list A $cut_net] Y ${name}_n]
    eco_connect $flop D $copy_n
    set copy $flop_q
  } elseif {$inverter eq "after"} {
    eco_connect $flop D $cut_net
    set copy [eco_gate $inv [list A $flop_q] Y ${name}_copy]
  } else {
    eco_fail "inverter place $inverter is neither before nor after"
  }
  eco_connect $flop CLK $leaf
  eco_connect $flop SI [eco_net_of $previous QN]
  eco_connect $flop SE [eco_net_of $next SE]
  eco_connect $flop QN $flop_q
  eco_connect $next SI $flop_q
  set names {}
  foreach iterm $loads {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $copy
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts "metal_eco: copy $name in [$flop getName] after [$cut getName], inverter [$inv getName] $inverter it,\
    to [join $names {, }], on [$leaf getName], in the chain between [$previous getName] and [$next getName]"
}

# The status bit is copied after the buffer two thirds along its chain
# (counted from the lane, the first buffer 0): the second leg holds the
# read multiplexer and ends at a cfg_clk edge, and weighs more than the
# lane's clock-to-output time in the first. The clear is copied with KOTO_CLEAR_TAIL
# buffers left between the copy and the lane's pin, since the lane's pin
# has an input budget of its own.
foreach lane {0 1 2 3} {
  set lane_inst [eco_inst u_lane$lane]
  set chain [chain_forward [eco_net_of $lane_inst "spare_status\[0\]"]]
  if {[llength $chain] == 0} {
    eco_fail "lane $lane status pin drives no buffer chain"
  }
  set cut [expr {(2 * [llength $chain]) / 3}]
  puts "metal_eco: lane $lane status chain of [llength $chain] buffers"
  chain_copy [lindex $chain $cut] lane${lane}_credit_wait after

  set chain [chain_backward [eco_net_of $lane_inst "spare_control\[0\]"]]
  if {[llength $chain] == 0} {
    eco_fail "lane $lane clear pin is driven by no buffer chain"
  }
  set cut [expr {max(0, [llength $chain] - 1 - $::env(KOTO_CLEAR_TAIL))}]
  puts "metal_eco: lane $lane clear chain of [llength $chain] buffers"
  chain_copy [lindex $chain $cut] lane${lane}_clear before
}

eco_write $out
