# ============================================================
# flat_timing.tcl
# Flat timing of both levels, one mode and corner
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set mode     $::env(KOTO_MODE)
set corner   $::env(KOTO_CORNER)
set out      $::env(KOTO_OUT)
set lanes    {0 1 2 3}
set started  [clock milliseconds]
file mkdir $out

foreach name {KOTO_LANE_NETLIST KOTO_LANE_SPEF KOTO_LANE_VIEW KOTO_TOP_NETLIST KOTO_TOP_SPEF KOTO_SDC KOTO_FLAT_SDC} {
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) is missing"
  }
}

proc seconds_since {start} {
  format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]
}

# ------------------------------------------------------------
# Launch window figures
# ------------------------------------------------------------
# The worst path to one stream pin, taken apart. The clock edge at the pin
# carries the common-path credit, and the offset is the data's arrival
# from that edge, before uncertainty.
proc window_terms {port side} {
  with_output_to_variable text [list report_checks -to $port -path_delay $side -format full_clock -digits 3]
  set terms [dict create uncertainty 0.0 crpr 0.0]
  set part launch
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> from]} {
      dict set terms from $from
    } elseif {$part eq "launch" && [regexp {^\s*(-?\d+\.\d+)\s+data arrival time} $line -> time]} {
      dict set terms arrival $time
      set part capture
    } elseif {$part eq "capture" && [regexp {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock uncertainty} $line -> delay]} {
      dict set terms uncertainty $delay
    } elseif {$part eq "capture" && [regexp {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism} $line -> delay]} {
      dict set terms crpr $delay
    } elseif {$part eq "capture" && [regexp {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+output external delay} $line -> delay]} {
      dict set terms external $delay
    } elseif {$part eq "capture" && [regexp {^\s*(-?\d+\.\d+)\s+data required time} $line -> time]} {
      dict set terms required $time
      set part done
    }
  }
  foreach key {from arrival external required} {
    if {![dict exists $terms $key]} {
      error "no $key in the $side path to [get_full_name $port]"
    }
  }
  set arrival  [dict get $terms arrival]
  set required [dict get $terms required]
  set margin [expr {$side eq "max" ? $required - $arrival : $arrival - $required}]
  set slack  [get_property $port [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {abs($margin - $slack) > 0.05} {
    error "the $side path to [get_full_name $port] gives $margin ps, its pin $slack ps"
  }
  set edge [expr {$required - [dict get $terms uncertainty] - [dict get $terms external]}]
  dict set terms offset      [expr {$arrival - $edge}]
  dict set terms margin      $margin
  dict set terms window      [expr {abs([dict get $terms external])}]
  dict set terms uncertainty [expr {abs([dict get $terms uncertainty])}]
  dict set terms crpr        [expr {abs([dict get $terms crpr])}]
  return $terms
}

# Every stream pin of each lane goes to PINS_PATH. The figures come back
# as names and values.
proc launch_window {lanes pins_path} {
  set figures {}
  set pins [open $pins_path w]
  puts $pins [format "%-24s %9s %9s %9s %9s %9s %9s" pin late_ps early_ps setup_ps hold_ps offset_max offset_min]
  foreach lane $lanes {
    set late  -1e30
    set early 1e30
    set late_port  ""
    set early_port ""
    set ports [get_ports "lane${lane}_out_data\[*\] lane${lane}_out_valid lane${lane}_out_frame\[*\]"]
    foreach port $ports {
      set setup($port) [get_property $port slack_max]
      set hold($port)  [get_property $port slack_min]
      if {35.0 - $setup($port) > $late} {
        set late [expr {35.0 - $setup($port)}]
        set late_port $port
      }
      if {$hold($port) - 35.0 < $early} {
        set early [expr {$hold($port) - 35.0}]
        set early_port $port
      }
    }
    if {$late_port eq "" || $early_port eq ""} {
      error "lane $lane has no timed stream pin"
    }
    set late_terms  [window_terms $late_port max]
    set early_terms [window_terms $early_port min]

    # All pins of a lane share one window and uncertainty, so the worst
    # paths' terms give every pin's offset.
    foreach port $ports {
      set offset_max [expr {[dict get $late_terms window] - [dict get $late_terms uncertainty] - $setup($port)}]
      set offset_min [expr {$hold($port) - [dict get $early_terms window] + [dict get $early_terms uncertainty]}]
      puts $pins [format "%-24s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" [get_full_name $port] \
        [expr {35.0 - $setup($port)}] [expr {$hold($port) - 35.0}] $setup($port) $hold($port) $offset_max $offset_min]
    }

    set fwd_clk [get_ports lane${lane}_fwd_clk]
    lappend figures lane${lane}_pins             [llength $ports]
    lappend figures lane${lane}_late_ps          $late
    lappend figures lane${lane}_late_pin         [get_full_name $late_port]
    lappend figures lane${lane}_early_ps         $early
    lappend figures lane${lane}_early_pin        [get_full_name $early_port]
    lappend figures lane${lane}_fwd_clk_late_ps  [get_property $fwd_clk arrival_max_rise]
    lappend figures lane${lane}_fwd_clk_early_ps [get_property $fwd_clk arrival_min_rise]
    foreach {side terms} [list late $late_terms early $early_terms] {
      foreach key {offset margin uncertainty window crpr} {
        lappend figures lane${lane}_${side}_${key}_ps [dict get $terms $key]
      }
      lappend figures lane${lane}_${side}_from [dict get $terms from]
    }
  }
  close $pins
  return $figures
}

# ------------------------------------------------------------
# Libraries at one corner
# ------------------------------------------------------------
# One corner a session: with several loaded, the latency of each
# laneN_fwd_clk mixes the slow and fast corners.
source $::env(KOTO_ROOT)/flow/common/libraries.tcl
foreach library [kit_libraries [dict get {slow SS fast FF} $corner]] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(KOTO_LANE_VIEW)

# ------------------------------------------------------------
# Top with the lanes' views
# ------------------------------------------------------------
# The top's SDC counts its port delays from the register nearest the mean
# clock arrival. Sign-off takes only the top's own registers for that
# mean, so the SDC is first read on the top with the lanes as their views,
# and the constraints as read, with that register named, go to the flat
# design. In the flat design the lanes' registers would pull the mean
# about 34 ps earlier at SS.
set ::clock_tree_built 1
read_verilog $::env(KOTO_TOP_NETLIST)
link_design koto_crd
read_spef $::env(KOTO_TOP_SPEF)
tee -variable sdc_log [list read_sdc $::env(KOTO_SDC)]
write_sdc $out/top_$mode.sdc

# The launch window as the top's sign-off times it, through the lanes'
# views, which give no credit for the clock path that the stream and
# fwd_clk share inside a lane. It is reported beside the flat window.
set view_window {}
if {$mode eq "func"} {
  set_propagated_clock [all_clocks]
  set view_window [launch_window $lanes $out/launch_window_views.txt]
}

# ------------------------------------------------------------
# Flat design
# ------------------------------------------------------------
# The lane module takes the place of its view, so every path
# inside the lanes is timed.
read_verilog $::env(KOTO_LANE_NETLIST)
link_design -hier koto_crd
if {![get_property [get_cells u_lane0] is_hierarchical]} {
  error "u_lane0 is not linked to the lane netlist"
}

# The top's constraints as read, then the lane exceptions that the lane
# views carried. A search that finds nothing warns "not found", and a
# constraint left with an empty list warns "does nothing".
foreach sdc [list $out/top_$mode.sdc $::env(KOTO_FLAT_SDC)] {
  tee -variable text [list read_sdc $sdc]
  append sdc_log $text
}
set_propagated_clock [all_clocks]
set file [open $out/sdc.log w]
puts -nonewline $file $sdc_log
close $file

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------
# ASAP7 has one set of extraction rules, so both corners read the same
# files.
read_spef $::env(KOTO_TOP_SPEF)
foreach lane $lanes {
  read_spef -path u_lane$lane $::env(KOTO_LANE_SPEF)
}
set load_seconds [seconds_since $started]

# Adder outputs that drive nothing have no net in the SPEF, so only a
# driver with loads counts as unannotated.
tee -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set dangling 0
set partial 0
set block none
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated} $name -> count partly]} {
    set block [expr {$partly eq "" ? "whole" : "partial"}]
    continue
  }
  if {$name eq ""} {
    continue
  }
  if {$block eq "partial"} {
    incr partial
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  } else {
    incr dangling
  }
}
set file [open $out/unannotated.txt w]
puts -nonewline $file $annotation
close $file

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------
set report [open $out/report.txt w]
puts $report "# flat timing of koto_crd, mode $mode, corner $corner, times in ps"

proc figure {report name value} {
  if {![string is integer -strict $value] && [string is double -strict $value]} {
    set value [format %.1f $value]
  }
  puts $report [format "%-36s %12s" $name $value]
}

# ------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set file [open $out/unconstrained.txt w]
puts -nonewline $file $setup_log
close $file
set unconstrained 0
regexp {(\d+) unconstrained endpoint} $setup_log -> unconstrained

puts $report "\n\[slack\]"
figure $report setup_wns_ps                [sta::worst_slack -max]
figure $report setup_tns_ps                [sta::total_negative_slack -max]
figure $report setup_failing_endpoints     [sta::endpoint_violation_count max]
figure $report hold_wns_ps                 [sta::worst_slack -min]
figure $report hold_tns_ps                 [sta::total_negative_slack -min]
figure $report hold_failing_endpoints      [sta::endpoint_violation_count min]
figure $report unconstrained_endpoints     $unconstrained
figure $report sdc_unmatched               [regexp -all -line {not found|does nothing} $sdc_log]
figure $report unannotated_drivers         $unannotated
figure $report unannotated_without_loads   $dangling
figure $report partially_annotated_drivers $partial

# Five worst endpoints of each kind, one path each
puts $report "\n\[paths\]"
foreach {kind side} {setup max hold min} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
    lappend found [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $found] 0 4] {
    lassign $path slack from to
    puts $report [format "%-6s %9.1f  %s -> %s" $kind $slack $from $to]
  }
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.txt

# ------------------------------------------------------------
# Launch window of each lane
# ------------------------------------------------------------
# Each stream pin's latest and earliest offset from its laneN_fwd_clk edge
# at the top's pins, as the window's checks time them, with derates,
# common-path credit and clock uncertainty. A pin meets the window when
# both lie within 35 ps. The worst pin of each side is taken apart into
# its offset, the uncertainty and the window, read from its path.
if {$mode eq "func"} {
  puts $report "\n\[launch_window\]"
  foreach {name value} [launch_window $lanes $out/launch_window.txt] {
    figure $report $name $value
  }
  puts $report "\n\[launch_window_views\]"
  foreach {name value} $view_window {
    figure $report $name $value
  }
}

# ------------------------------------------------------------
# Clock insertion and skew
# ------------------------------------------------------------
# Insertion is the late rising arrival at a clock pin from the clock's
# port. Skew is the spread of the late arrivals in a group, the tree's own
# skew, because the budgets carry the clock derate apart from it. A lane's
# own figures count from its clock pin, so that they compare with the lane
# alone.
proc spread {group pins} {
  if {![llength $pins]} {
    error "no clock pins in group $group"
  }
  set low  1e30
  set high -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set high [expr {max($high, $arrival)}]
    set low  [expr {min($low, $arrival)}]
  }
  return [list $low $high]
}

if {$mode eq "func"} {
  foreach group {top_core top_cfg top_sram} {
    set members($group) {}
  }
  foreach lane $lanes {
    foreach group {core launch credit} {
      set members(lane${lane}_$group) {}
    }
  }

  foreach pin [all_registers -edge_triggered -clock_pins] {
    # Spare flops have their clock pins tied low, and no clock
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set name   [get_full_name $pin]
    set clocks [get_name [get_property $pin clocks]]
    if {[regexp {^u_lane(\d)/(.*)$} $name -> lane inner]} {
      if {[regexp {^u_transmit/out_(data|valid|frame)} $inner]} {
        lappend members(lane${lane}_launch) $pin
      } elseif {"core_clk" in $clocks} {
        lappend members(lane${lane}_core) $pin
      } else {
        lappend members(lane${lane}_credit) $pin
      }
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
      lappend members(top_sram) $pin
    } elseif {"cfg_clk" in $clocks} {
      lappend members(top_cfg) $pin
    } else {
      lappend members(top_core) $pin
    }
  }

  puts $report "\n\[insertion\]"
  lassign [spread top_core $members(top_core)] all_low all_high
  set any_flop $all_high
  foreach group {top_core top_cfg top_sram} {
    lassign [spread $group $members($group)] low high
    figure $report ${group}_pins   [llength $members($group)]
    figure $report ${group}_min_ps $low
    figure $report ${group}_max_ps $high
    if {$group eq "top_cfg"} {
      set any_flop [expr {max($any_flop, $high)}]
    }
  }
  foreach lane $lanes {
    foreach {group pin} {core core_clk launch tx_clk credit ret_clk} {
      set clock_pin [get_pins u_lane$lane/$pin]
      lassign [spread lane${lane}_$group $members(lane${lane}_$group)] low high
      set pin_late  [get_property $clock_pin arrival_max_rise]
      figure $report lane${lane}_${pin}_pin_ps      $pin_late
      figure $report lane${lane}_${group}_pins      [llength $members(lane${lane}_$group)]
      figure $report lane${lane}_${group}_min_ps    $low
      figure $report lane${lane}_${group}_max_ps    $high
      figure $report lane${lane}_${group}_inside_ps [expr {$high - $pin_late}]
      if {$group ne "credit"} {
        set all_low  [expr {min($all_low, $low)}]
        set all_high [expr {max($all_high, $high)}]
        set lane_skew($lane,$group) [expr {$high - $low}]
      }
      set any_flop [expr {max($any_flop, $high)}]
    }
    figure $report lane${lane}_fwd_clk_ps [get_property [get_ports lane${lane}_fwd_clk] arrival_max_rise]
  }
  figure $report core_flops_max_ps $all_high
  figure $report any_flop_max_ps   $any_flop

  puts $report "\n\[skew\]"
  lassign [spread top_core $members(top_core)] low high
  figure $report top_core_skew_ps [expr {$high - $low}]
  foreach lane $lanes {
    figure $report lane${lane}_core_skew_ps   $lane_skew($lane,core)
    figure $report lane${lane}_launch_skew_ps $lane_skew($lane,launch)
  }
  figure $report across_levels_skew_ps [expr {$all_high - $all_low}]
  report_clock_skew -digits 1 > $out/clock_skew.txt
}

# ------------------------------------------------------------
# Session
# ------------------------------------------------------------
puts $report "\n\[session\]"
figure $report load_seconds  $load_seconds
figure $report total_seconds [seconds_since $started]
puts $report "\nend of report"
close $report
