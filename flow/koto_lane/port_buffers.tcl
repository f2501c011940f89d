# ============================================================
# port_buffers.tcl
# A buffer between every signal port and its logic
# ============================================================

# The flow buffers ports before the tree, but leaves out clock inputs and
# inputs under case analysis, and the scan stitch and launch group join
# scan ports to flops directly. Each such port gets its own buffer here.
set block [ord::get_db_block]
set db    [ord::get_db]

# Clock inputs take a fast buffer, since it adds to every insertion delay
set clock_ports {core_clk tx_clk ret_clk scan_clk}
set clock_cell  BUFx6f_ASAP7_75t_SL
set port_cell   BUFx4_ASAP7_75t_R

# tx_clk's buffer drives the wire up the launch column to the mux
set tx_clock_cell BUFx12f_ASAP7_75t_SL

proc is_buffer {iterm} {
  return [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![is_buffer $iterm]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # The port keeps its net, and the cells on it move behind the buffer.
  # Launch registers are kept from repair, so their hold is lifted for the
  # move and put back.
  set inner  [odb::dbNet_create $block ${name}_buffered]
  set cell   [expr {[$bterm getName] in $clock_ports ? $clock_cell : $port_cell}]
  if {[$bterm getName] eq "tx_clk"} {
    set cell $tx_clock_cell
  }
  set buffer [odb::dbInst_create $block [$db findMaster $cell] port_buffer_$name]
  $inner setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner
    $inst setDoNotTouch $kept
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation [expr {min(max($x, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max($y, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added
}
puts "port_buffers: $added ports buffered"
