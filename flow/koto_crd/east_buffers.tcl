# ============================================================
# east_buffers.tcl
# One matched buffer at every east port
# ============================================================

source $::env(KOTO_FLOORPLAN_TCL)

# Every port of a lane gets the same cell, 2 um inside the die edge on its
# port's height, so that the stream bits and their fwd_clk see one delay.
# The buffers are kept from repair, which would size them apart. Each
# lies outside the lane's view on both the stream and fwd_clk paths, so
# its delay is derated apart on each: an SLVT cell keeps that part short
# (2.7 ps more window on each side than BUFx4 in RVT, top-final-15).
set east_cell   BUFx6f_ASAP7_75t_SL
set block       [ord::get_db_block]
set units       [$block getDbUnitsPerMicron]
set buffer_x    [expr {[lindex $::floorplan(die) 2] - 2.0}]
set east_ports  [get_ports {lane*_out_* lane*_fwd_clk lane*_credit* lane*_ret_clk lane*_ret_rst_n}]

proc lane_side {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "koto_lane"} {
      return $iterm
    }
  }
  return ""
}

set inserted 0
set resized  0
foreach port $east_ports {
  set name  [get_name $port]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  set y     [expr {[[$bterm getBBox] yCenter] / double($units)}]

  # A port still wired straight to its lane pin gets a new buffer
  if {[lane_side $net] ne ""} {
    set buffer [insert_buffer -buffer_cell $east_cell -net [get_nets [$net getName]] \
      -location [list $buffer_x $y] -buffer_name ${name}_port -net_name ${name}_lane]
    set inst [$block findInst [get_name $buffer]]
    incr inserted
  } else {
    # A buffer that the port buffering gave is sized and moved
    set inst ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 930 "east port $name has neither a lane pin nor a buffer on its net"
    }
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $east_cell
    $inst setLocation [expr {round($buffer_x * $units)}] [expr {round($y * $units)}]
    incr resized
  }
  $inst setDoNotTouch 1
}
utl::info FLW 931 "east ports: $inserted buffers inserted, $resized port buffers resized, all $east_cell"
