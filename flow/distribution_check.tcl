# Bounds of the scan enable and reset trees, checked at every stage from placement on. The
# specification derives them (section Scan enable and reset trees).

# kit and flow figures
set tree_slew_limit [expr {0.9 * 2.5074}]
set tree_late_derate 1.05
set tree_early_derate 0.95
set tree_hold_uncertainty 0.05
set tree_domain_skew 0.5

# Loads' checks at the slow corner, from the kit's Liberty: recovery of RESET_B and setup of
# SCE at a sharp edge, and how much each grows for every ns of slew.
set tree_recovery 0.20
set tree_recovery_per_slew 0.40
set tree_scan_setup 0.32
set tree_scan_setup_per_slew 0.34

# Source paths, measured on route-10: reset_sync's clock to output and the bypass mux at the
# slow and fast corners, and the scan_en input pad at the slow corner.
set tree_reset_launch_slow 0.58
set tree_reset_launch_fast 0.22
set tree_scan_pad 0.37

# Shift, as the shift constraints have it: scan_en reaches its pad 40% of the period after the
# clock edge.
set tree_shift_period 50.0
set tree_shift_input_delay [expr {0.4 * $tree_shift_period}]

# Port registers are clocked early on purpose: the SPI and interrupt output registers hang on
# the core clock pad's net, the USB bus registers on a branch of their own. A reset launched
# late in the domain meets them with the spread of their clock's insertion delay (route-10,
# clock-tree check tree-7). Other loads meet it within the domain's skew limit.
set tree_port_spread {core_clk 3.24 usb_clk 1.18 pcie_clk 0.5}

# Tie nets hold at most eight loads, the kit's fanout limit, each at most 100 um from its tie
# cell, pin to pin along x and y. The tie cells have no timing and a capacitance limit of
# 0.3 pF, which far longer nets would meet, so the reach is set by coupling instead: nothing
# times a tie net, and a glitch coupled onto a RESET_B that it holds clears the flop. A cluster
# of eight storage flops reaches about 40 um, so the bound catches a net that spans a gap or a
# load that a later step moved away.
set tie_reach 100.0

proc tie_distance {from to} {
  set a [$from getBBox]
  set b [$to getBBox]
  ord::dbu_to_microns [expr {abs(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2) + abs(([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2)}]
}

# A register whose output reaches a pad, or whose data comes from one, through buffers, inverters
# and delay cells only
proc tree_port_register {inst} {
  if {[$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          set master [[$load getInst] getMaster]
          if {[$master isPad]} {
            return 1
          }
          if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
            lappend next [[[$load getInst] getFirstOutput] getNet]
          }
        }
      }
      set nets $next
    }
  }
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master isPad]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Bounds of one tree: slew, the most delay from the source pin to a load at the slow corner, to a
# port register, and the least delay to a reset pin at the fast corner. A slow edge may cost the
# loads' checks at most the clock uncertainty, 3% of the period.
proc tree_bounds {name source} {
  global tree_slew_limit tree_late_derate tree_early_derate tree_hold_uncertainty tree_domain_skew
  global tree_recovery tree_recovery_per_slew tree_scan_setup tree_scan_setup_per_slew
  global tree_reset_launch_slow tree_reset_launch_fast tree_scan_pad
  global tree_shift_period tree_shift_input_delay tree_port_spread
  if {$name eq "scan_enable_tree"} {
    set uncertainty [expr {0.03 * $tree_shift_period}]
    set slew [expr {min($tree_slew_limit, $uncertainty / $tree_scan_setup_per_slew)}]
    set setup [expr {$tree_scan_setup + $tree_scan_setup_per_slew * $slew}]
    set most [expr {($tree_shift_period - $tree_shift_input_delay - $uncertainty - $setup) / $tree_late_derate - $tree_scan_pad}]
    return [list shift $slew $most $most 0.0]
  }

  # A reset's domain is the clock of the reset_sync register that drives its bypass mux, through
  # any buffers that repair put between them.
  set register [$source getInst]
  set input A0
  while {[$register findITerm CLK] eq "NULL"} {
    set register [[[[$register findITerm $input] getNet] getFirstOutput] getInst]
    set input A
  }
  set clocks [get_property [get_pins [$register getName]/CLK] clocks]
  if {[llength $clocks] == 0} {
    error "distribution check: no clock at [$register getName]"
  }
  set clock [get_name [lindex $clocks 0]]
  set period [get_property [get_clocks $clock] period]
  set uncertainty [expr {0.03 * $period}]
  set slew [expr {min($tree_slew_limit, $uncertainty / $tree_recovery_per_slew)}]
  set recovery [expr {$tree_recovery + $tree_recovery_per_slew * $slew}]
  set most [expr {($period - $uncertainty - $recovery - $tree_domain_skew) / $tree_late_derate - $tree_reset_launch_slow}]
  set spread [expr {max($tree_domain_skew, [dict get $tree_port_spread $clock])}]
  set port [expr {($period - $uncertainty - $recovery - $spread) / $tree_late_derate - $tree_reset_launch_slow}]
  set least [expr {($tree_domain_skew + $tree_hold_uncertainty) / $tree_early_derate - $tree_reset_launch_fast}]
  list $clock $slew $most $port $least
}

# Cells of a tree: its root, trunk and levels, and the repeaters between them
proc tree_own {name inst} {
  regexp "^${name}(_port)?(_inverted)?_(root|trunk_\[0-9\]+|\[0-9\]+(_\[0-9\]+)+)(_moved_\[0-9\]+_\[0-9\]+)?\$" [$inst getName]
}

proc tree_timing_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Slew and delay of each tree, with its cells, levels and loads, into PREFIX.distribution, on
# the stage's estimate (-placement or -global_routing). The stage stops if a bound is missed, if
# a net holds more than eight loads, or if a buffer or inverter that is not the tree's own stands
# on a tree net. scan_en is freed from its case analysis for the check, and its nets, which the
# estimate skips while they are constant, are estimated again.
proc check_distribution {prefix estimate} {
  global tree_slew_limit tie_reach
  set block [ord::get_db_block]
  set fast [expr {![catch {get_scenes func_fast}]}]
  set propagated [get_property [get_clocks core_clk] is_propagated]
  if {[llength [info commands add_shift_scenes]]} {
    set_mode func
  }
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics $estimate

  set roots {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(scan_enable|reset)_tree} $name] || ![regsub {_root$} $name {} name]} continue
    regsub {(_port)?(_inverted)?$} $name {} name
    dict lappend roots $name $inst
  }
  set report [open $prefix.distribution w]
  set faults {}
  dict for {name tree_roots} $roots {
    # source: up from a root
    set source [[[lindex $tree_roots 0] findITerm A] getNet]
    set source_pin [$source getFirstOutput]
    lassign [tree_bounds $name $source_pin] clock slew_bound most_bound port_bound least_bound

    # cells, nets and loads, down from the source
    set cells 0
    set foreign {}
    set loads {}
    set fanout 0
    set depth 0
    set pins [list $source_pin]
    set pending [list [list $source 0 0]]
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item net level inverted
      set count 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr count
        lappend pins $iterm
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[tree_own $name $inst]} {
          incr cells
          set output [$inst getFirstOutput]
          lappend pending [list [$output getNet] [expr {$level + 1}] [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]]
          lappend pins $output
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          lappend foreign [$inst getName]
        } else {
          lappend loads [list $iterm $inverted]
          set depth [expr {max($depth, $level)}]
        }
      }
      set fanout [expr {max($fanout, $count)}]
    }

    # Slew at the loads, whose checks it lengthens, and at the tree's own pins, where only the
    # kit's limit applies.
    set slew 0.0
    set slowest ""
    foreach load $loads {
      set value [get_property [tree_timing_pin [lindex $load 0]] slew_max]
      if {$value > $slew} {
        set slew $value
        set slowest [[[lindex $load 0] getInst] getName]
      }
    }
    set inner_slew 0.0
    foreach iterm $pins {
      set inner_slew [expr {max($inner_slew, [get_property [tree_timing_pin $iterm] slew_max])}]
    }

    # Delay by edge, from the source edge that makes it. Only reset and set pins have a removal
    # check, so only they count for the least delay.
    set source_timing [tree_timing_pin $source_pin]
    set most 0.0
    set latest ""
    set most_port 0.0
    set ports 0
    set least 1e9
    set removal 1e9
    foreach load $loads {
      lassign $load iterm inverted
      set pin [tree_timing_pin $iterm]
      set port [expr {$name ne "scan_enable_tree" && [tree_port_register [$iterm getInst]]}]
      incr ports $port
      set async [expr {[[$iterm getMTerm] getName] in {RESET_B SET_B}}]
      foreach edge {rise fall} {
        set from [expr {$inverted ? [dict get {rise fall fall rise} $edge] : $edge}]
        set delay [expr {[get_property $pin arrival_max_$edge] - [get_property $source_timing arrival_max_$from]}]
        if {$port} {
          set most_port [expr {max($most_port, $delay)}]
        } elseif {$delay > $most} {
          set most $delay
          set latest [[$iterm getInst] getName]
        }
        if {$async} {
          set least [expr {min($least, [get_property $pin arrival_min_$edge] - [get_property $source_timing arrival_min_$from])}]
        }
      }
      if {$async} {
        set removal [expr {min($removal, [get_property $pin slack_min])}]
      }
    }

    puts $report [format "%-22s %-9s loads %5d cells %4d levels %2d fanout %d foreign %d slew %.3f (bound %.3f) inside %.3f (bound %.3f) delay %.3f (bound %.3f) port registers %d delay %.3f (bound %.3f) least %s" \
      $name $clock [llength $loads] $cells $depth $fanout [llength $foreign] $slew $slew_bound $inner_slew $tree_slew_limit $most $most_bound \
      $ports $most_port $port_bound [expr {!$fast ? "not timed, no fast corner" : $least > 1e8 ? "no reset pin" : [format "%.3f (bound %.3f)" $least $least_bound]}]]
    puts $report "  slowest edge at $slowest, latest load $latest"
    if {$removal < 1e8} {
      puts $report [format "  removal slack %.3f ns over every scene" $removal]
    }
    if {$slew > $slew_bound} {
      lappend faults [format "%s slew at a load %.3f over %.3f ns" $name $slew $slew_bound]
    }
    if {$inner_slew > $tree_slew_limit} {
      lappend faults [format "%s slew %.3f over the limit of %.3f ns" $name $inner_slew $tree_slew_limit]
    }
    if {$most > $most_bound} {
      lappend faults [format "%s delay %.3f over %.3f ns" $name $most $most_bound]
    }
    if {$most_port > $port_bound} {
      lappend faults [format "%s delay to port registers %.3f over %.3f ns" $name $most_port $port_bound]
    }
    # Removal is judged by the timer once the clock tree stands. Before that the least delay is
    # only reported against its bound, which assumes the worst skew that the domain allows.
    if {$propagated && $removal < 0.0} {
      lappend faults [format "%s removal slack %.3f ns" $name $removal]
    }
    if {$fanout > 8} {
      lappend faults "$name has a net with $fanout loads"
    }
    if {[llength $foreign]} {
      lappend faults "$name carries [llength $foreign] cells not its own, such as [lrange $foreign 0 4]"
    }
  }

  # Tie nets, by class: the clusters' own cells and any other tie cell
  set classes {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    set output [$inst getFirstOutput]
    if {[$output getNet] eq "NULL"} continue
    set class [expr {[string match tie_cluster_* [$inst getName]] ? "tie_cluster" : "other_tie"}]_[string range $master 10 end]
    if {$class ni $classes} {
      lappend classes $class
      array set tie [list $class,cells 0 $class,loads 0 $class,fanout 0 $class,farthest 0.0 $class,far_load none $class,beyond {} $class,foreign {}]
    }
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set load [$iterm getInst]
      set distance [tie_distance $output $iterm]
      if {$distance > $tie($class,farthest)} {
        set tie($class,farthest) $distance
        set tie($class,far_load) [$load getName]
      }
      if {$distance > $tie_reach} {
        lappend tie($class,beyond) [$load getName]
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
        lappend tie($class,foreign) [$load getName]
      }
    }
    incr tie($class,cells)
    incr tie($class,loads) $loads
    set tie($class,fanout) [expr {max($tie($class,fanout), $loads)}]
  }
  foreach class $classes {
    puts $report [format "%-22s tie cells %5d loads %5d fanout %d foreign %d farthest load %.1f um (bound %.1f) at %s" \
      $class $tie($class,cells) $tie($class,loads) $tie($class,fanout) [llength $tie($class,foreign)] \
      $tie($class,farthest) $tie_reach $tie($class,far_load)]
    if {$tie($class,fanout) > 8} {
      lappend faults "$class has a net with $tie($class,fanout) loads"
    }
    if {[llength $tie($class,beyond)]} {
      lappend faults [format "%s has %d loads farther than %.1f um from their tie cell, such as %s" $class \
        [llength $tie($class,beyond)] $tie_reach [lrange $tie($class,beyond) 0 4]]
    }
    if {[llength $tie($class,foreign)]} {
      lappend faults "$class carries [llength $tie($class,foreign)] buffers, such as [lrange $tie($class,foreign) 0 4]"
    }
  }

  close $report
  set_case_analysis 0 [get_ports scan_en]
  if {[dict size $roots] == 0} {
    lappend faults "no tree found"
  }
  if {[llength $faults]} {
    error "distribution check: [join $faults {; }]"
  }
}
