# ============================================================
# eco.tcl
# CREDIT_WAIT flag from spares on the routed lane
# ============================================================

set out $::env(KOTO_OUT)
file mkdir $out
read_db $::env(KOTO_START)
source $::env(KOTO_ROOT)/flow/common/metal_eco.tcl

# Spares east of this line lie in the band around the launch column and
# the tx_clk tree, which the changed nets keep out of.
set column [[$block findRegion launch_column] getBoundaries]
set band_x0 [expr {[[lindex $column 0] xMin] - int($::env(KOTO_BAND_UM) * 1000)}]
set die [$block getDieArea]
set file [open $out/band.txt w]
puts $file [format "%.3f %.3f %.3f %.3f" [expr {$band_x0 / 1000.0}] [expr {[$die yMin] / 1000.0}] \
  [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
close $file
puts "metal_eco: changed nets and used spares stay west of x = [expr {$band_x0 / 1000.0}] um"

# ------------------------------------------------------------
# Sources of the set term
# ------------------------------------------------------------
# The credit count's non-zero term meets the other start conditions in a
# four-input AND whose output is burst_start. Its other three inputs are
# running with the credit link out of reset, a free slot, and a full
# candidate tile.
set count_nets {}
foreach bit {0 1 2 3} {
  set flop [eco_inst "u_transmit/credits\[$bit\]\$_SDFF_PP0_"]
  set inverted [eco_net_of $flop QN]
  set true_net ""
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      set true_net [eco_net_of $inst Y]
    }
  }
  if {$true_net eq ""} {
    eco_fail "no inverter on credits\[$bit\]"
  }
  lappend count_nets $true_net
}

set nonzero ""
foreach iterm [[lindex $count_nets 0] getITerms] {
  set inst [$iterm getInst]
  set inputs {}
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
      lappend inputs [[$other getNet] getName]
    }
  }
  if {[string match OR4* [[$inst getMaster] getName]]
      && [lsort $inputs] eq [lsort [lmap net $count_nets {$net getName}]]} {
    set nonzero [eco_net_of $inst Y]
  }
}
if {$nonzero eq ""} {
  eco_fail "no OR of the credit count"
}

set start_gate ""
foreach iterm [$nonzero getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match AND4* [[$inst getMaster] getName]]} {
    set start_gate $inst
    set count_pin [[$iterm getMTerm] getName]
  }
}
if {$start_gate eq ""} {
  eco_fail "no burst start gate on [$nonzero getName]"
}
set conditions {}
foreach pin {A B C D} {
  if {$pin ne $count_pin} {
    lappend conditions [eco_net_of $start_gate $pin]
  }
}
lassign $conditions tile_ready slot_free running
puts "metal_eco: burst start [$start_gate getName], count [$nonzero getName],\
  conditions [lmap net $conditions {$net getName}]"

set loaded [eco_net_of [eco_inst "u_control/need_load\$_SDFFE_PP1P_"] QN]
set reset_flop [eco_inst "reset_n\$_DFF_P_"]
set in_reset [eco_net_of $reset_flop QN]

# ------------------------------------------------------------
# Set term beside its sources
# ------------------------------------------------------------
lassign [eco_center $start_gate] source_x source_y
set inst [spare_nearest nand $source_x $source_y]
set ready_slot [eco_gate $inst [list A $tile_ready B $slot_free] Y credit_wait_ready_n]
set inst [spare_nearest inv $source_x $source_y]
set count_zero [eco_gate $inst [list A $nonzero] Y credit_wait_zero]
set inst [spare_nearest nand $source_x $source_y]
set zero_loaded [eco_gate $inst [list A $count_zero B $loaded] Y credit_wait_loaded_n]
set inst [spare_nearest nor $source_x $source_y]
set stall_partial [eco_gate $inst [list A $ready_slot B $zero_loaded] Y credit_wait_partial]
lassign [eco_center $inst] partial_x partial_y

# The running term and the reset join beside the running term's driver.
set running_driver [[$running getFirstOutput] getInst]
lassign [eco_center $running_driver] running_x running_y
set inst [spare_nearest buf [expr {($partial_x + $running_x) / 2}] [expr {($partial_y + $running_y) / 2}]]
set stall_partial [eco_gate $inst [list A $stall_partial] Y credit_wait_partial_buffered]
set inst [spare_nearest nand $running_x $running_y]
set stall_n [eco_gate $inst [list A $stall_partial B $running] Y credit_wait_stall_n]
set inst [spare_nearest nor $running_x $running_y]
set set_term [eco_gate $inst [list A $stall_n B $in_reset] Y credit_wait_set]
lassign [eco_center $inst] set_x set_y

# ------------------------------------------------------------
# Flag flop beside its pin
# ------------------------------------------------------------
# The flop comes from the cluster nearest the status pin. Its D input
# takes the flag's next value inverted, since the spare flop has only QN:
#   next_n = NOR(set, INV(NAND(flag, keep))),  keep = NOR(clear, reset)
# from two-input gates beside the flop, so that the set term, which comes
# from the far side of the lane, meets one gate there. (An AOI22, which
# each cluster holds once, would break the spare report's reach in the
# clusters near the pin.)
set status_pin [$block findBTerm "spare_status\[0\]"]
set port_buffer [[[$status_pin getNet] getFirstOutput] getInst]
lassign [eco_center $port_buffer] pin_x pin_y
set flag [spare_nearest flop $pin_x $pin_y]
lassign [eco_center $flag] flag_x flag_y
set next_gate [spare_nearest nor $flag_x $flag_y]
set hold_gate [spare_nearest nand $flag_x $flag_y]
set hold_inverter [spare_nearest inv $flag_x $flag_y]

# The set term's buffer halfway to the flag
set inst [spare_nearest buf [expr {($set_x + $flag_x) / 2}] [expr {($set_y + $flag_y) / 2}]]
set set_term [eco_gate $inst [list A $set_term] Y credit_wait_set_buffered]

# The clear enters through its port buffer, which must be a buffer, from
# the nearest cluster whose buffer can go without breaking the reach, and
# meets the reset beside it. KOTO_CLEAR_INVERTERS spare inverters, an even
# number, may follow the buffer to give the path from the pin more hold
# margin at FF.
set clear [[$block findBTerm "spare_control\[0\]"] getNet]
set inst [spare_nearest buf $flag_x $flag_y]
set clear [eco_gate $inst [list A $clear] Y credit_wait_clear_1]
lassign [eco_center $inst] clear_x clear_y
if {$::env(KOTO_CLEAR_INVERTERS) % 2 != 0} {
  eco_fail "KOTO_CLEAR_INVERTERS must be even, not $::env(KOTO_CLEAR_INVERTERS)"
}
for {set stage 1} {$stage <= $::env(KOTO_CLEAR_INVERTERS)} {incr stage} {
  set inst [spare_nearest inv $clear_x $clear_y]
  set clear [eco_gate $inst [list A $clear] Y credit_wait_clear_[expr {$stage + 1}]]
}
set keep_gate [spare_nearest nor $clear_x $clear_y]
lassign [eco_center $reset_flop] reset_x reset_y
set inst [spare_nearest buf [expr {($reset_x + $clear_x) / 2}] [expr {($reset_y + $clear_y) / 2}]]
set reset_copy [eco_gate $inst [list A $in_reset] Y credit_wait_reset]
set keep [eco_gate $keep_gate [list A $clear B $reset_copy] Y credit_wait_keep]

set flag_net [eco_new_net credit_wait]
set hold_n [eco_gate $hold_gate [list A $flag_net B $keep] Y credit_wait_hold_n]
set hold [eco_gate $hold_inverter [list A $hold_n] Y credit_wait_hold]
set next_n [eco_gate $next_gate [list A $set_term B $hold] Y credit_wait_next_n]

# ------------------------------------------------------------
# Flag clock, scan and pin
# ------------------------------------------------------------
lassign [chain_link u_core_mux/u_mux $flag_x $flag_y] leaf previous next
puts "metal_eco: flag [$flag getName] on [$leaf getName], in the chain between [$previous getName] and [$next getName]"

eco_connect $flag D $next_n
eco_connect $flag CLK $leaf
eco_connect $flag SI [eco_net_of $previous QN]
eco_connect $flag SE [eco_net_of $next SE]
eco_connect $flag QN $flag_net
eco_connect $next SI $flag_net
eco_connect $port_buffer A $flag_net

eco_write $out
