# ============================================================
# metal_eco.tcl
# Spare lookup and rewiring for changes in metal
# ============================================================

set block [ord::get_db_block]
set changed_nets [dict create]
set used_spares {}

proc eco_fail {message} {
  puts "metal_eco: FAIL $message"
  exit 1
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    eco_fail "[$inst getName]/$pin is unconnected"
  }
  return $net
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_mark {net} {
  dict set ::changed_nets [$net getName] $net
}

# ------------------------------------------------------------
# Spares
# ------------------------------------------------------------
# A spare is free while every input of it sits on its cluster's tie net.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_c*_tie [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Logic cells as the spare report counts them: placed standard cells
# without spares, ties, fillers, decaps and taps. Their centres are read
# once, on the first call that needs them.
proc logic_centres {} {
  if {[info exists ::logic_x]} return
  set ::logic_x {}
  set ::logic_y {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL|TIELO|TIEHI)} [$master getName]]} continue
    lassign [eco_center $inst] cx cy
    lappend ::logic_x $cx
    lappend ::logic_y $cy
  }
}

# 1 if every logic cell within the reach of a spare still has another
# spare of its kind within the reach once that spare is used, with the
# spares used so far left out too. A cell farther from the spare was
# served by another one before, so only the near cells are read.
proc reach_kept {inst kind} {
  if {![info exists ::env(KOTO_SPARE_REACH_UM)]} {
    return 1
  }
  set reach [expr {int(round($::env(KOTO_SPARE_REACH_UM) * 1000))}]
  logic_centres
  set others {}
  foreach other [$::block getInsts] {
    set name [$other getName]
    if {$other eq $inst || ![regexp "^spare_c\[0-9\]+_${kind}\[0-9\]+\$" $name]} continue
    if {[lsearch -exact $::used_spares $name] >= 0} continue
    lappend others [eco_center $other]
  }
  lassign [eco_center $inst] sx sy
  foreach cx $::logic_x cy $::logic_y {
    if {abs($cx - $sx) + abs($cy - $sy) > $reach} continue
    set served 0
    foreach point $others {
      lassign $point px py
      if {abs($cx - $px) + abs($cy - $py) <= $reach} {
        set served 1
        break
      }
    }
    if {!$served} {
      return 0
    }
  }
  return 1
}

# The free spare of a kind (inv, buf, nand, nor, aoi, oai, xor, xnor, flop)
# nearest a point, west of the keep-out band, whose use keeps the spare
# report's reach on the spares that remain (KOTO_SPARE_REACH_UM)
proc spare_nearest {kind x y} {
  set candidates {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_c\[0-9\]+_${kind}\[0-9\]+\$" $name]} continue
    if {[lsearch -exact $::used_spares $name] >= 0 || ![spare_free $inst]} continue
    lassign [eco_center $inst] cx cy
    if {[info exists ::band_x0] && $cx >= $::band_x0} continue
    lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y)}] $name $inst]
  }
  set best ""
  set passed {}
  foreach candidate [lsort -integer -index 0 [lsort -index 1 $candidates]] {
    lassign $candidate distance name inst
    if {[reach_kept $inst $kind]} {
      set best $inst
      break
    }
    lappend passed $name
  }
  if {$best eq ""} {
    eco_fail "no free $kind spare whose use keeps the reach"
  }
  if {[llength $passed] > 0} {
    puts "metal_eco: $kind spares [join $passed {, }] passed over, since their use would break the reach"
  }
  lappend ::used_spares [$best getName]
  $best setDoNotTouch 0
  return $best
}

# ------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  foreach touched [list $old $net $inst] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    eco_mark $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_mark $net
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    eco_fail "net $name exists"
  }
  set net [odb::dbNet_create $::block $name]
  eco_mark $net
  return $net
}

# A gate from a spare: inputs as a list of pin and net pairs, output to a
# new net of the given name
proc eco_gate {inst inputs output_pin output_name} {
  foreach {pin net} $inputs {
    eco_connect $inst $pin $net
  }
  set net [eco_new_net $output_name]
  eco_connect $inst $output_pin $net
  puts [format "metal_eco: %-22s %-24s -> %s" [$inst getName] [[$inst getMaster] getName] $output_name]
  return $net
}

# ------------------------------------------------------------
# Clock leaf and scan chain of a new flop
# ------------------------------------------------------------
# A new flop takes the nearest leaf of a clock tree that reaches the
# given root cell through buffers and inverters alone, so that no clock
# gate stands before it, and joins the scan chain between two flops of
# that leaf.
proc ungated_leaf {net root} {
  set current $net
  while {1} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] eq $root} {
      return 1
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set current [eco_net_of $inst A]
  }
}

proc chain_link {root x y} {
  set best ""
  set best_distance 0
  foreach net [$::block getNets] {
    if {![string match clknet_leaf_* [$net getName]] || ![ungated_leaf $net $root]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $::used_spares [$inst getName]] >= 0} continue
      set previous [[[eco_net_of $inst SI] getFirstOutput] getInst]
      if {![string match SDF* [[$previous getMaster] getName]] || [eco_net_of $previous CLK] ne $net} continue
      lassign [eco_center $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $net $previous $inst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    eco_fail "no chain link on an ungated leaf of $root"
  }
  return $best
}

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------
# The changed nets lose their wires, so that only they are routed again.
proc eco_write {out} {
  set names [lsort [dict keys $::changed_nets]]
  dict for {name net} $::changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set file [open $out/changed_nets.txt w]
  puts $file [join $names "\n"]
  close $file
  set file [open $out/used_spares.txt w]
  puts $file [join [lsort $::used_spares] "\n"]
  close $file
  puts "metal_eco: [llength $::used_spares] spares used, [llength $names] nets changed"
  write_def $out/patched.def
}
