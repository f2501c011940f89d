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

set launch_master [$db findMaster SDFHx4_ASAP7_75t_SL]
set invert_master [$db findMaster INVx3_ASAP7_75t_SL]
set port_master   [$db findMaster BUFx6f_ASAP7_75t_SL]
set scan_master   [$db findMaster BUFx2_ASAP7_75t_SL]

# Delay chain in place of the launch register's clock-to-output and the
# inverter behind it. Two stages centre the window at both corners: with
# three, the window lay at -41.2 to +1.8 ps at SS and -26.7 to +2.8 ps at FF.
set forward_chain {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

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
# Kept from repair
# ------------------------------------------------------------
foreach inst $fixed {
  $inst setDoNotTouch 1
}
foreach net $fixed_nets {
  $net setDoNotTouch 1
}
puts "launch_group: $count stream pins, fwd_clk behind [llength $forward_chain] delay cells"
