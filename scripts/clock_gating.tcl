# Share of flip-flops behind a clock gate, in a placed DEF or a synthesized netlist

source flow/views.tcl

if {[info exists ::env(NETLIST_FILE)] && $::env(NETLIST_FILE) ne ""} {
  set input $::env(NETLIST_FILE)
  read_verilog $input
  link_design $design
} else {
  set input $::env(DEF_FILE)
  read_def $input
}
set target_percent [expr {[info exists ::env(TARGET_PERCENT)] ? $::env(TARGET_PERCENT) : 90.0}]
set report_file [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "clock_gating.rpt"}]
set block [ord::get_db_block]

# cells on the clock path
set gate_pattern {^sg13g2_(slgcp|lgcp)_[0-9]+$}
set pass_pattern {^sg13g2_(buf|inv|dlygate[0-9a-z]*)_[0-9]+$}
set mux_pattern {^sg13g2_mux2_[0-9]+$}

# net tracing
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# We trace each clock pin back through buffers, inverters and clock muxes. The result is the
# number of gates above the net, or -1 where one path reaches a pad, a port or other logic first,
# whose name goes into ::root_of. Results are kept per net, since thousands of flops share one.
proc gate_levels {net} {
  if {$net eq ""} {
    set ::root_of("") "unconnected"
    return -1
  }
  set name [$net getName]
  if {[info exists ::levels_of($name)]} {
    return $::levels_of($name)
  }

  # guard against loops
  set ::levels_of($name) -1
  set ::root_of($name) "loop at $name"

  set driver [driver_of $net]
  if {$driver eq ""} {
    set ports [$net getBTerms]
    set ::root_of($name) [expr {[llength $ports] > 0 ? "port [[lindex $ports 0] getName]" : "undriven net $name"}]
    return -1
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set root ""
  if {[regexp $::gate_pattern $master]} {
    set above [gate_levels [input_net $inst CLK]]
    set levels [expr {$above < 0 ? 1 : $above + 1}]
  } elseif {[regexp $::pass_pattern $master]} {
    set input [input_net $inst A]
    set levels [gate_levels $input]
    set root [expr {$input eq "" ? "unconnected" : $::root_of([$input getName])}]
  } elseif {[regexp $::mux_pattern $master]} {
    set levels 1000
    foreach pin {A0 A1} {
      set input [input_net $inst $pin]
      set branch [gate_levels $input]
      if {$branch < $levels} {
        set levels $branch
        set root [expr {$input eq "" ? "unconnected" : $::root_of([$input getName])}]
      }
    }
  } elseif {[string match sg13g2_IOPad* $master]} {
    set levels -1
    set root "pad [$inst getName]"
  } else {
    set levels -1
    set root "logic $master [$inst getName]"
  }
  set ::levels_of($name) $levels
  set ::root_of($name) $root
  return $levels
}

# register group and unit of a flop name
proc register_group {name} {
  regsub {\$.*$} $name "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {(\[\*\])+$} $name "" name
  return $name
}

proc unit_of {name} {
  set parts [split $name /]
  if {[llength $parts] >= 3 && [lindex $parts 0] eq "u_core"} {
    return [join [lrange $parts 0 1] /]
  }
  if {[llength $parts] >= 2} {
    return [lindex $parts 0]
  }
  return "(top)"
}

# flip-flops by their Liberty function; macros are left out
set flops {}
foreach cell [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend flops [list $inst [get_full_name $cell]]
}

set total 0
set gated 0
set by_level [dict create]
set unit_total [dict create]
set unit_gated [dict create]
set group_total [dict create]
set group_gated [dict create]
set group_root [dict create]
set unclocked {}
set ungated_flops {}
foreach flop $flops {
  lassign $flop inst name
  set clock [input_net $inst CLK]
  if {$clock eq ""} {
    lappend unclocked $name
  }
  set levels [gate_levels $clock]
  set unit [unit_of $name]
  set group [register_group $name]
  incr total
  dict incr unit_total $unit
  dict incr group_total $group
  dict incr by_level [expr {$levels < 0 ? 0 : $levels}]
  if {$levels > 0} {
    incr gated
    dict incr unit_gated $unit
    dict incr group_gated $group
  } else {
    dict set group_root $group [expr {$clock eq "" ? "unconnected" : $::root_of([$clock getName])}]
    lappend ungated_flops $name
  }
}

proc percent {part whole} {
  if {$whole == 0} {
    return 0.0
  }
  return [expr {100.0 * $part / $whole}]
}

proc count_of {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

# per unit
set lines {}
lappend lines "clock gating of $input"
lappend lines [format "%-32s %8s %8s %8s" unit flops gated share]
foreach unit [lsort [dict keys $unit_total]] {
  set all [dict get $unit_total $unit]
  set behind [count_of $unit_gated $unit]
  lappend lines [format "%-32s %8d %8d %7.1f%%" $unit $all $behind [percent $behind $all]]
}
lappend lines [format "%-32s %8d %8d %7.1f%%" total $total $gated [percent $gated $total]]
lappend lines ""
foreach levels [lsort -integer [dict keys $by_level]] {
  lappend lines [format "flops behind %d gate levels: %d" $levels [dict get $by_level $levels]]
}
lappend lines ""

# ungated register groups, largest first
set ungated_groups {}
dict for {group all} $group_total {
  set missing [expr {$all - [count_of $group_gated $group]}]
  if {$missing > 0} {
    lappend ungated_groups [list $group $missing [dict get $group_root $group]]
  }
}
set ungated_groups [lsort -integer -decreasing -index 1 $ungated_groups]
lappend lines "ungated register groups: [llength $ungated_groups]"
lappend lines [format "%8s  %-64s %s" flops group "clock source"]
foreach entry $ungated_groups {
  lassign $entry group missing root
  lappend lines [format "%8d  %-64s %s" $missing $group $root]
}

set report [open $report_file w]
puts $report [join $lines \n]
puts $report "\nungated flip-flops: [llength $ungated_flops]"
puts $report [join [lsort $ungated_flops] \n]
close $report

# summary: units and the largest ungated groups
set shown [expr {[llength $lines] - [llength $ungated_groups] + 15}]
puts [join [lrange $lines 0 [expr {min($shown, [llength $lines]) - 1}]] \n]
puts "(all groups in $report_file)"

if {$total == 0} {
  puts "CLOCK-GATING FAIL: no flip-flops found in $input"
  exit 1
}
if {[llength $unclocked] > 0} {
  puts "clock pin unconnected on [llength $unclocked] flops, such as [lindex $unclocked 0]"
}
set share [percent $gated $total]
if {$share >= $target_percent} {
  puts [format "CLOCK-GATING PASS: %d of %d flip-flops (%.1f%%) behind a clock gate, target %.0f%%" $gated $total $share $target_percent]
  exit 0
}
puts [format "CLOCK-GATING FAIL: %d of %d flip-flops (%.1f%%) behind a clock gate, target %.0f%%" $gated $total $share $target_percent]
exit 1
