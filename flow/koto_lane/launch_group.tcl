# ============================================================
# launch_group.tcl
# Launch paths and the forwarded clock matched by hand
# ============================================================

# Every stream pin gets the same launch register, inverter and port buffer,
# and fwd_clk leaves through a delay chain and the same port buffer, so the
# pins and fwd_clk track each other over corners. Repair keeps off all of
# them afterwards, since a flow session with both corners loaded mixes the
# corners in the latency of fwd_clk.
set block [ord::get_db_block]
set db    [ord::get_db]

# A later layout may choose other cells for the inverters and the fwd_clk
# path in ::launch_cells before this script runs.
set cells [dict merge {invert INVx3_ASAP7_75t_SL forward_driver BUFx6f_ASAP7_75t_L
                       forward_chain {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}} \
                      [expr {[info exists ::launch_cells] ? $::launch_cells : {}}]]
set launch_master [$db findMaster SDFHx4_ASAP7_75t_SL]
set invert_master [$db findMaster [dict get $cells invert]]
set port_master   [$db findMaster BUFx6f_ASAP7_75t_SL]
set scan_master   [$db findMaster BUFx2_ASAP7_75t_SL]

# Delay chain in place of the launch register's clock-to-output and the
# inverter behind it. Two stages centre the window at both corners: with
# three, the window lay at -41.2 to +1.8 ps at SS and -26.7 to +2.8 ps at FF.
set forward_chain [dict get $cells forward_chain]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "launch_group: net [$net getName] has no driver"
}

proc place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------
# Launch paths, traced back from each stream pin
# ------------------------------------------------------------
set fixed {}
set fixed_nets {}
set count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^out_(data|valid|frame)} [$bterm getName]]} {
    continue
  }
  set pin_net [$bterm getNet]
  set port    [[driver_of $pin_net] getInst]
  set middle  [[$port findITerm A] getNet]
  set invert  [[driver_of $middle] getInst]
  set launch_net [[$invert findITerm A] getNet]
  set launch  [[driver_of $launch_net] getInst]
  if {![string match SDFH* [[$launch getMaster] getName]] || ![string match INV* [[$invert getMaster] getName]]} {
    error "launch_group: [$bterm getName] is not driven by a launch register, an inverter and a port buffer"
  }
  $launch swapMaster $launch_master
  $invert swapMaster $invert_master
  $port   swapMaster $port_master

  # The scan path leaves the register behind a buffer of its own, so that
  # each register drives the same load
  set others {}
  foreach iterm [$launch_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $invert} {
      lappend others $iterm
    }
  }
  set ports [$launch_net getBTerms]
  if {[llength $others] || [llength $ports]} {
    set scan_net [odb::dbNet_create $block launch_scan_$count]
    set buffer   [odb::dbInst_create $block $scan_master launch_scan_buffer_$count]
    foreach load [concat $others $ports] {
      $load disconnect
      $load connect $scan_net
    }
    [$buffer findITerm A] connect $launch_net
    [$buffer findITerm Y] connect $scan_net
    place_beside $buffer $launch
  }
  lappend fixed $launch $invert $port
  lappend fixed_nets $launch_net $middle $pin_net
  incr count
}

# ------------------------------------------------------------
# fwd_clk: delay chain on the launch tree's leaf
# ------------------------------------------------------------
# The tree hangs the fwd_clk port buffer on the leaf nearest the pin. The
# chain goes in between.
set forward_net  [[$block findBTerm fwd_clk] getNet]
set forward_port [[driver_of $forward_net] getInst]
set leaf_net     [[$forward_port findITerm A] getNet]
$forward_port swapMaster $port_master
set source $leaf_net
set index 0
foreach master $forward_chain {
  set stage [odb::dbInst_create $block [$db findMaster $master] forward_delay_$index]
  set net   [odb::dbNet_create $block forward_stage_$index]
  [$stage findITerm A] connect $source
  [$stage findITerm Y] connect $net
  place_beside $stage $forward_port
  lappend fixed $stage
  lappend fixed_nets $net
  set source $net
  incr index
}
[$forward_port findITerm A] disconnect
[$forward_port findITerm A] connect $source
lappend fixed $forward_port
lappend fixed_nets $forward_net

# ------------------------------------------------------------
# Launch tree: mux straight to the trunk
# ------------------------------------------------------------
# The top times the lane through its view, which gives the stream and
# fwd_clk no credit for the tree that they share, so each arc is derated
# whole. The tree builder's single-load root buffers between the tx_clk
# mux and the trunk buffer are taken out, and the mux goes to SLVT, to
# shorten both arcs. The fwd_clk driver goes to LVT, which centres the
# window at the top.
set mux [$block findInst u_tx_mux/u_mux]
$mux setDoNotTouch 0
$mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
$mux setDoNotTouch 1
set trunk_net [[$mux findITerm Y] getNet]
set removed 0
while {1} {
  set loads {}
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set stage [[lindex $loads 0] getInst]
  if {![string match BUF* [[$stage getMaster] getName]] || [$stage isDoNotTouch]} {
    break
  }
  set stage_net [[$stage findITerm Y] getNet]
  set moved {}
  foreach iterm [$stage_net getITerms] {
    if {[$iterm getInst] ne $stage} {
      lappend moved $iterm
    }
  }
  if {[llength $moved] != 1} {
    break
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
  foreach iterm $moved {
    $iterm connect $trunk_net
  }
  incr removed
}
if {$removed == 0} {
  error "launch_group: no root buffer found between the tx_clk mux and the trunk"
}

# The mux moves beside the trunk buffer at the middle of the column, so
# that the tx_clk port buffer drives the wire up the column and the mux
# drives only the trunk.
foreach trunk_load [$trunk_net getITerms] {
  if {[$trunk_load isInputSignal]} {
    place_beside $mux [$trunk_load getInst]
  }
}
[$block findInst u_transmit/u_forward/u_driver] swapMaster [$db findMaster [dict get $cells forward_driver]]

# ------------------------------------------------------------
# Kept from repair
# ------------------------------------------------------------
foreach inst $fixed {
  $inst setDoNotTouch 1
}
foreach net $fixed_nets {
  $net setDoNotTouch 1
}
puts "launch_group: $count stream pins, fwd_clk behind [llength $forward_chain] delay cells, $removed root buffers removed"
