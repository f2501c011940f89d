# ============================================================
# scan_clock.tcl
# Shift-mode delay into the east clock muxes
# ============================================================

# In the shift mode scan_clk reaches the launch column and the credit
# capture through their own muxes at the east edge, and their trees are
# far shorter than the core tree. Delay cells on those muxes' scan_clk
# inputs bring both near the core tree's mean arrival, so that shift hold
# holds from the credit capture into its synchronizer and at the stream
# pins. The functional clocks never pass these cells. The launch column
# takes six since its tree was shortened (four left the stream pins 7.9 ps
# short of shift hold at SS, lane-final-6).
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set scan_delays {u_tx_mux 6 u_ret_mux 9}

# The muxes hang behind the port buffer
set scan_net [[$block findBTerm scan_clk] getNet]
set port_loads [$scan_net getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
foreach {mux count} $scan_delays {
  set loads {}
  foreach iterm [$scan_net getITerms] {
    if {[string match "$mux/*" [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "scan_clock: scan_clk reaches no input of $mux"
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y

  set source $scan_net
  for {set index 0} {$index < $count} {incr index} {
    set stage [odb::dbInst_create $block $delay_master ${mux}_scan_delay_$index]
    set net   [odb::dbNet_create $block ${mux}_scan_stage_$index]
    $net setSigType CLOCK
    [$stage findITerm A] connect $source
    [$stage findITerm Y] connect $net
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    $stage setDoNotTouch 1
    set source $net
  }
  # The mux cells are kept from repair, so they are let go for the move
  foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $source
    $inst setDoNotTouch $kept
  }
}
