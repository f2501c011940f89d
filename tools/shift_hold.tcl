# ============================================================
# shift_hold.tcl
# Shift-mode hold repair on the routed top
# ============================================================

# The routed repair of the detailed-route step times the functional mode
# alone, since it stops with an internal error (LPN-0009) when the shift
# mode's scenes are loaded beside the functional ones. This step runs in
# a session of its own before the fill: the first set_mode replaces the
# loaded functional constraints, so the shift mode is the only one here.
# Sign-off's extraction read shift hold up to 7 ps worse than the flow's at
# the lanes' scan inputs (top-final-15), so the margin is 12 ps.
set_mode shift
set ::clock_tree_built 1
read_sdc $::env(KOTO_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]

# Scan-only nets
# ------------------------------------------------------------
# Hold buffers may go only on nets that carry the chains alone: nets whose
# loads are scan inputs of flops or lanes, scan_out ports, or buffers and
# inverters that drive such nets. Every other net is kept from the repair,
# so that no functional path takes a hold buffer here (6,731 of them broke
# functional setup by 445 ps, top-final-18).
set block [ord::get_db_block]
proc scan_load {iterm} {
  set pin  [[$iterm getMTerm] getName]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "koto_lane"} {
    return [string match {scan_in*} $pin]
  }
  return [expr {$pin eq "SI"}]
}
set scan_only [dict create]
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $scan_only $name] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set ok 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[scan_load $iterm]} {
        continue
      }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL" && [dict exists $scan_only [$out getName]]} {
          continue
        }
      }
      set ok 0
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
        if {![string match {scan_out*} [$bterm getName]]} {
          set ok 0
        }
      }
    }
    if {$ok && $loads > 0} {
      dict set scan_only $name 1
      set changed 1
    }
  }
}
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $scan_only [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
utl::info FLW 950 "shift hold: [dict size $scan_only] scan-only nets open to repair, [llength $kept] nets kept"

repair_routed_timing -rounds 2 -hold_margin 12 -skip_design -extract_args [list -ext_model_file $::env(RCX_RULES)]
foreach net $kept {
  $net setDoNotTouch 0
}
check_placement
