# ============================================================
# clock_branches.tcl
# Lane clock branches and cfg_clk balance on the built tree
# ============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Held clock pins back on their nets
# ------------------------------------------------------------
foreach entry $::held_clock_pins {
  lassign $entry inst_name pin net_name
  [[$block findInst $inst_name] findITerm $pin] connect [$block findNet $net_name]
}

# Each chip-enable gate drives both SRAMs of its pair across the pin
# channel, about 50 fF, which the smallest gate would edge at 800 ps. The
# gate also moves four buffers up the tree, so that the SRAMs, which ask
# 50 ps of hold at their inputs, are clocked with the command registers
# and not a gate delay after them.
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match *u_macro_gate/u_icg [$inst getName]]} {
    continue
  }
  $inst swapMaster $strong_gate
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < 4} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc top_flops {clock} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    if {![string match u_lane* [get_full_name $pin]] && [get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x64"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc location {x y} {
  return [list [format %.3f $x] [format %.3f $y]]
}

# Lane insertion from the lane's own report of its routed layout
set lane_clocks [dict create]
set file [open $::env(KOTO_LANE)/clocks_slow.txt]
foreach {key value} [read $file] {
  dict set lane_clocks $key $value
}
close $file
set ::lane_core_insertion  [expr {([dict get $lane_clocks core_insertion_min_ps] + [dict get $lane_clocks core_insertion_max_ps]) / 2}]
set lane_launch_insertion [expr {([dict get $lane_clocks launch_insertion_min_ps] + [dict get $lane_clocks launch_insertion_max_ps]) / 2}]

# ------------------------------------------------------------
# Lane branches
# ------------------------------------------------------------
# Three branches leave the ports: from core_clk one for the lanes' core_clk
# pins and one for their tx_clk pins, and from scan_clk one for their
# scan_clk pins, which the lanes' own muxes select in the shift mode. Each
# runs as a trunk to the middle of the lane stack and splits there into a
# buffer at each lane's pin. The tx_clk pin lies on the lane's south edge
# by its east corner, and its buffer stands at the west end of the channel
# below the lane.
proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list 4.0 [expr {[$box yCenter] / double($dbu)}]]
}

# The clock muxes' output nets, which root the register trees
proc mux_output {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $name/* [$inst getName]] && ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  utl::error FLW 922 "no clock mux output in $name"
}
set core_root [mux_output u_core_clock_mux]
set cfg_root  [mux_output u_cfg_clock_mux]

set lane_x   1e30
set lane_y0  1e30
set lane_y1 -1e30
foreach lane {0 1 2 3} {
  set box [[$block findInst u_lane$lane] getBBox]
  set lane_x  [expr {min($lane_x, [$box xMin] / double($dbu))}]
  set lane_y0 [expr {min($lane_y0, [$box yMin] / double($dbu))}]
  set lane_y1 [expr {max($lane_y1, [$box yMax] / double($dbu))}]
}
set trunk_x [expr {$lane_x - 12.0}]
set leaf_x  [expr {$lane_x - 3.5}]
set middle  [expr {($lane_y0 + $lane_y1) / 2}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Buffers from the leaves back to the port, each driving the leaves or
# buffers of the lanes listed. The lanes' own flops lie about 210 ps past
# their core_clk pins, so the branch is kept to five stages.
set lower_y [expr {($lane_y0 + $middle) / 2}]
set upper_y [expr {($middle + $lane_y1) / 2}]

set leaves [dict create]
# The scan_clk branch starts at the test port, which stands further from
# the lane stack, so it gets a repeater halfway to the trunk to keep its
# edge within the slew limit.
foreach {branch pin port repeater} {core core_clk core_clk 0 tx tx_clk core_clk 0 scan scan_clk scan_clk 1} {
  set heads [dict create]
  foreach lane {0 1 2 3} {
    set inst [$block findInst u_lane$lane]
    if {$branch eq "tx"} {
      set y [expr {max([[$inst getBBox] yMin] / double($dbu) - 2.5, $core_y0 + 0.3)}]
    } else {
      set y [expr {[[[$inst findITerm $pin] getBBox] yCenter] / double($dbu)}]
    }
    set leaf [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins u_lane$lane/$pin] \
      -location [location $leaf_x $y] -buffer_name lane${lane}_${branch}_leaf -net_name lane${lane}_${branch}_clock]
    dict set leaves $lane $branch [list [get_full_name $leaf] $y]
    dict set heads $lane [get_full_name $leaf]
  }
  lassign [port_location $port] port_x port_y
  set stages [list \
    split_lower {0 1}     $trunk_x $lower_y \
    split_upper {2 3}     $trunk_x $upper_y \
    trunk       {0 1 2 3} $trunk_x $middle]
  if {$repeater} {
    lappend stages repeater {0 1 2 3} [expr {($port_x + $trunk_x) / 2}] [expr {($port_y + $middle) / 2}]
  }
  lappend stages root {0 1 2 3} $port_x $port_y
  foreach {stage lanes x y} $stages {
    set names {}
    foreach lane $lanes {
      lappend names [dict get $heads $lane]
    }
    set pins {}
    foreach name [lsort -unique $names] {
      lappend pins [get_pins $name/A]
    }
    set head [insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins $pins -location [location $x $y] \
      -buffer_name lane_${branch}_$stage -net_name lane_${branch}_${stage}_clock]
    foreach lane $lanes {
      dict set heads $lane [get_full_name $head]
    }
  }

  # The long runs between the stages go on M6 and M7, whose resistance is
  # about 60% of M5's
  foreach stage [lmap {stage lanes x y} $stages { set stage }] {
    set_net_routing -layers M6-M7 [get_nets -of_objects [get_pins -of_objects [get_cells lane_${branch}_${stage}*] -filter "direction == output"]]
  }
}

# scan_mode is static, but its net spans the die to the four lanes, so
# each lane takes it from a buffer beside its pin, fed through a buffer
# for each half of the stack, a trunk buffer at mid-height and a repeater
# halfway from the port
set mode_pins {}
foreach {half lanes y} [list lower {0 1} $lower_y upper {2 3} $upper_y] {
  set pins {}
  foreach lane $lanes {
    set lane_y [expr {[[[[$block findInst u_lane$lane] findITerm scan_mode] getBBox] yCenter] / double($dbu)}]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins u_lane$lane/scan_mode] \
      -location [location $leaf_x $lane_y] -buffer_name lane${lane}_scan_mode -net_name lane${lane}_scan_mode]
    lappend pins [get_pins [get_full_name $buffer]/A]
  }
  set split [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -location [location $trunk_x $y] \
    -buffer_name scan_mode_$half -net_name scan_mode_$half]
  lappend mode_pins [get_pins [get_full_name $split]/A]
}
lassign [port_location scan_mode] port_x port_y
set trunk [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $mode_pins -location [location $trunk_x $middle] \
  -buffer_name scan_mode_trunk -net_name scan_mode_trunk]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins [get_full_name $trunk]/A] \
  -location [location [expr {($port_x + $trunk_x) / 2}] [expr {($port_y + $middle) / 2}]] \
  -buffer_name scan_mode_repeater -net_name scan_mode_repeater

# scan_mode is held still in both modes, so timing repair saw no path
# through these buffers and sized them down to BUFx2, which broke the slew
# limit on the trunk (339 ps, top-final-15). They are kept as built.
foreach inst [$block getInsts] {
  if {[regexp {^(scan_mode_(lower|upper|trunk|repeater)|lane[0-9]_scan_mode)[0-9]*$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# The two clock muxes take scan_clk and scan_mode from buffers of their
# own at the ports, which keep the edges sharp and equal at both
foreach port {scan_clk scan_mode} {
  # A port buffer may stand between the port and its loads
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set mux_pins {}
  set muxes {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[regexp {^(u_(core|cfg)_clock_mux)/} $name -> mux]} {
      lappend mux_pins [get_pins $name/[[$iterm getMTerm] getName]]
      lappend muxes $mux
    }
  }
  if {[llength [lsort -unique $muxes]] != 2} {
    utl::error FLW 923 "$port reaches the clock muxes [lsort -unique $muxes], not both"
  }

  # The mux cells are kept from repair, so they are let go for the move
  set mux_insts [lmap pin $mux_pins { $block findInst [get_name [get_cells -of_objects $pin]] }]
  foreach inst $mux_insts {
    $inst setDoNotTouch 0
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $mux_pins -location [location {*}[port_location $port]] \
    -buffer_name ${port}_muxes -net_name ${port}_muxes
  foreach inst $mux_insts {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement

# The launch flops lie closer to the tx_clk pin than the other flops to the
# core_clk pin, so each tx_clk pin is held back by that difference, with
# delay buffers ahead of its leaf.
set step_cell BUFx4_ASAP7_75t_R
set want [expr {$::lane_core_insertion - $lane_launch_insertion}]
foreach lane {0 1 2 3} {
  lassign [dict get $leaves $lane tx] leaf y
  for {set step 0} {$step < 12} {incr step} {
    set gap [expr {[get_property [get_pins u_lane$lane/tx_clk] arrival_max_rise] - [get_property [get_pins u_lane$lane/core_clk] arrival_max_rise]}]
    if {$gap > $want - 12.0} {
      break
    }
    insert_buffer -buffer_cell $step_cell -load_pins [get_pins $leaf/A] -location [location $leaf_x $y] \
      -buffer_name lane${lane}_tx_delay -net_name lane${lane}_tx_delay_clock
    estimate_parasitics -placement
  }
  utl::info FLW 920 [format "lane %d: core_clk pin %.1f ps, tx_clk pin %.1f ps, %d delay buffers" $lane \
    [get_property [get_pins u_lane$lane/core_clk] arrival_max_rise] [get_property [get_pins u_lane$lane/tx_clk] arrival_max_rise] $step]
}

# ------------------------------------------------------------
# Lanes against the top register tree
# ------------------------------------------------------------
# The lanes' flops and the top's are brought toward one arrival, which
# keeps the skew across the levels near the spread inside each. Whichever
# side is early is held back by delay buffers at its root, the lane
# branches together at the core_clk port or the register tree below the
# mux. The lane branches are held back only while their pins stay within
# the top's 250 ps share of the insertion, so that fwd_clk stays under
# 640 ps at its port; the skew across the levels has room for the rest.
proc lane_flops_mean {} {
  set total 0.0
  foreach lane {0 1 2 3} {
    set total [expr {$total + [get_property [get_pins u_lane$lane/core_clk] arrival_max_rise] + $::lane_core_insertion}]
  }
  return [expr {$total / 4}]
}

proc root_loads {net lanes} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([string match lane_* [[$iterm getInst] getName]] == $lanes)} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

set step_ps 30.0
set ::top_share_ps 250.0
for {set step 0} {$step < 8} {incr step} {
  set gap [expr {[mean_arrival [top_flops core_clk]] - [lane_flops_mean]}]
  if {abs($gap) < $step_ps / 2} {
    break
  }
  if {$gap > 0} {
    set latest 0.0
    foreach lane {0 1 2 3} {
      set latest [expr {max($latest, [get_property [get_pins u_lane$lane/core_clk] arrival_max_rise])}]
    }
    if {$latest + $step_ps > $::top_share_ps} {
      break
    }
    set pins [root_loads [[$block findBTerm core_clk] getNet] 1]
    set name lane_clock_delay
    set spot [port_location core_clk]
  } else {
    # The register tree's delay goes beside the tree's root, not at the
    # port: there it drove the whole wire to the root and gave 155 ps for
    # one step (top-final-19)
    set pins [root_loads $core_root 0]
    set name core_clock_delay
    set root [$block findInst [get_name [get_cells -of_objects [lindex $pins 0]]]]
    set spot [lmap value [$root getLocation] { expr {double($value) / $dbu} }]
  }
  insert_buffer -buffer_cell $step_cell -load_pins $pins -location [location {*}$spot] \
    -buffer_name $name -net_name $name
  estimate_parasitics -placement
}

# ------------------------------------------------------------
# Crossbar output registers against the bank output registers
# ------------------------------------------------------------
# The crossbar's data registers sit behind a clock gate of their own, and
# the tree clocks them about 70 ps ahead of the bank output registers that
# they capture from across the field. Each crossbar gate is held back by
# delay buffers at its clock input until its registers are clocked with
# the bank output registers. Their own output runs a few um into the
# lanes' input budget, which has the room.
proc clock_pins_of {pattern} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    utl::error FLW 924 "no registers match $pattern"
  }
  return $pins
}
proc cell_location {cell} {
  set name [get_full_name $cell]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [$inst getLocation] x y
      return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  utl::error FLW 926 "no cell $name in the database"
}
set bank_mean [mean_arrival [clock_pins_of {g_bank*/out_data*}]]
foreach lane {0 1 2 3} {
  set gate  [get_cells "g_crossbar\\\[$lane\\\].u_crossbar/u_data_gate/u_icg"]
  set flops [clock_pins_of "g_crossbar?$lane?.u_crossbar/rd_data*"]
  for {set step 0} {$step < 4} {incr step} {
    if {[mean_arrival $flops] > $bank_mean - $step_ps / 2} {
      break
    }
    set gate_pin [get_pins [get_full_name $gate]/CLK]
    insert_buffer -buffer_cell $step_cell -load_pins $gate_pin -location [location {*}[cell_location $gate]] \
      -buffer_name crossbar${lane}_clock_delay -net_name crossbar${lane}_clock_delay
    estimate_parasitics -placement
  }
  utl::info FLW 925 [format "crossbar %d: data registers %.1f ps, bank output registers %.1f ps, %d delay buffers" \
    $lane [mean_arrival $flops] $bank_mean $step]
}

# ------------------------------------------------------------
# cfg_clk against core_clk
# ------------------------------------------------------------
# Every path between the two clocks is timed, so the cfg_clk tree, which is
# far smaller, is held back below its mux to the mean of the core_clk
# flops. In the shift mode both muxes pass scan_clk from one buffer, so
# the two trees line up in both modes.
set core_mean [mean_arrival [top_flops core_clk]]
for {set step 0} {$step < 20} {incr step} {
  set cfg_mean [mean_arrival [top_flops cfg_clk]]
  if {$cfg_mean > $core_mean - $step_ps / 2} {
    break
  }
  insert_buffer -buffer_cell $step_cell -load_pins [root_loads $cfg_root 0] -location [location {*}[port_location cfg_clk]] \
    -buffer_name cfg_clock_delay -net_name cfg_clock_delay
  estimate_parasitics -placement
}
utl::info FLW 921 [format "core_clk flops %.1f ps, cfg_clk flops %.1f ps, lane flops %.1f ps" $core_mean \
  [mean_arrival [top_flops cfg_clk]] [lane_flops_mean]]
