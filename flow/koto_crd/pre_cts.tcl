# ============================================================
# pre_cts.tcl
# Clock pins kept off the register tree until it stands
# ============================================================

# The platform estimates clock wires at 51 ohm/um, far above M5, which
# carries the trunks. The tree is sized against M5.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------
# SRAM and lane clock pins off the tree
# ------------------------------------------------------------
# The tree builder puts the SRAMs and the lanes on a macro tree of its
# own and waits for the lanes' insertion, which leaves the top's flops
# far past their budget. Each SRAM clock pin is taken off its chip-enable
# gate and each lane clock pin off the core clock mux, and all are joined
# again once the register tree stands.
set ::held_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set pins {clk} }
    koto_lane      { set pins {core_clk tx_clk scan_clk} }
    default        { continue }
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 910 "[$inst getName]/$pin has no clock net"
    }
    lappend ::held_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 911 "[llength $::held_clock_pins] SRAM and lane clock pins wait for the tree"
