# Clock trees of the routed layout by domain at the slow, typical and fast corners

# limits
proc limit {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set skew_limit [limit CLOCK_SKEW_LIMIT 0.5]
set fanout_limit [limit CLOCK_FANOUT_LIMIT 8]
set slew_limit [limit CLOCK_SLEW_LIMIT 0.15]
set domains {core_clk usb_clk pcie_clk pcie_tx_clk}
set corners {slow typ fast}
set build_dir [limit BUILD_DIR build/layout_checks]
set def_file [limit LAYOUT_DEF build/bridge_chip/final.def]
set spef_file [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : "build/bridge_chip/final.spef"}]
set sdc_file [limit FUNC_SDC constraints/bridge_chip_func.sdc]
set platform [limit FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2

# One session per corner, as sign-off times them: with several corners loaded, the forwarded
# clock's latency would mix them. The first session only starts the others and judges.
if {![info exists ::env(CLOCK_CORNER)]} {
  file mkdir $build_dir
  set faults {}
  foreach corner $corners {
    set log $build_dir/clock_tree_$corner.log
    set figures $build_dir/clock_tree_$corner.figures
    file delete -force $figures
    set started [clock seconds]
    set failed [catch {exec env CLOCK_CORNER=$corner [info nameofexecutable] -no_init -threads 1 -exit [info script] > $log 2>@1}]
    puts "clock-tree $corner: session of [expr {[clock seconds] - $started}] s, log $log"
    if {$failed} {
      lappend faults "$corner session failed ([lindex [split [string trim [exec tail -1 $log]] \n] end])"
    }
    if {![file exists $figures]} {
      lappend faults "$corner figures missing"
      continue
    }
    set channel [open $figures]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 3} {
        dict set figure $corner {*}$line
      }
    }
    close $channel
  }

  # every figure present and numeric
  set keys {sinks registers macros port_registers buffers gates muxes levels max_fanout
    insertion_min insertion_mean insertion_max skew tree_skew sta_skew sink_slew_max tree_slew_max}
  proc value {corner domain key} {
    global figure faults
    # a corner without figures is listed once, above
    if {![info exists figure] || ![dict exists $figure $corner]} { return "" }
    if {![dict exists $figure $corner $domain $key]} {
      lappend faults "$corner $domain $key missing"
      return ""
    }
    set number [dict get $figure $corner $domain $key]
    if {![string is double -strict $number]} {
      lappend faults "$corner $domain $key unparsed ($number)"
      return ""
    }
    return $number
  }

  # table
  puts [format "%-5s %-12s %6s %5s %4s %5s %5s %5s %4s %4s %4s %7s %7s %7s %6s %6s %6s %7s %7s" corner domain \
    sinks regs mac port buf gate mux lvl fan ins_min ins_mean ins_max skew tree sta sink_sl tree_sl]
  foreach corner $corners {
    foreach domain $domains {
      set row [lmap key $keys { value $corner $domain $key }]
      if {"" in $row} continue
      puts [format "%-5s %-12s %6d %5d %4d %5d %5d %5d %4d %4d %4d %7.3f %7.3f %7.3f %6.3f %6.3f %6.3f %7.3f %7.3f" \
        $corner $domain {*}$row]
    }
  }

  # Skew is judged at the slow corner on each tree without its port registers, which hang on
  # a branch of their own and are clocked apart on purpose. Fanout is judged on every net of
  # every tree and corner, and slew at the clock pins at the typical corner.
  foreach domain $domains {
    set skew [value slow $domain tree_skew]
    if {$skew ne "" && $skew > $skew_limit} {
      lappend faults "$domain skew $skew ns at slow over $skew_limit"
    }
    set fanout [value slow $domain max_fanout]
    if {$fanout ne "" && $fanout > $fanout_limit} {
      lappend faults "$domain fanout $fanout over $fanout_limit"
    }
    set slew [value typ $domain sink_slew_max]
    if {$slew ne "" && $slew > $slew_limit} {
      lappend faults "$domain clock-pin slew $slew ns at typ over $slew_limit"
    }
    set sinks [value slow $domain sinks]
    if {$sinks ne "" && $sinks == 0} {
      lappend faults "$domain has no sinks"
    }
  }
  set limits "skew <= $skew_limit ns (slow), fanout <= $fanout_limit, clock-pin slew <= $slew_limit ns (typ)"
  if {[llength $faults]} {
    puts "CLOCK-TREE FAIL [llength $faults] faults against $limits: [join [lrange $faults 0 11] {; }]"
    exit 1
  }
  puts "CLOCK-TREE PASS $limits, on $def_file"
  exit 0
}

# views of one corner
set corner $::env(CLOCK_CORNER)
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set views [dict create \
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cell_view io_view sram_view
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
  read_lef $platform/lef/$lef.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $platform/lib/sg13g2_io_$io_view.lib
foreach master $sram_masters {
  read_liberty $platform/lib/${master}_$sram_view.lib
}

# layout, constraints, parasitics
foreach file [list $def_file $sdc_file] {
  if {![file exists $file]} { error "missing $file" }
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
# An empty LAYOUT_SPEF takes placement estimates, for a database that is not yet routed.
if {$spef_file eq ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  if {![file exists $spef_file]} { error "missing $spef_file" }
  read_spef $spef_file
  set parasitics $spef_file
}
puts "clock-tree $corner: $def_file, parasitics $parasitics"
set block [ord::get_db_block]

proc max {a b} {
  expr {max($a, $b)}
}
proc carries {pin clock} {
  foreach found [get_property $pin clocks] {
    if {[get_name $found] eq $clock} { return 1 }
  }
  return 0
}
# The database's names carry their escapes, which the timer's pattern takes literally.
proc pin_of {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] != 1} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $pin
}
proc worst_slew {pin} {
  max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
}

# Port registers: a register that drives a pad or captures one through buffers and inverters
# only. Their clocks are offset on purpose, on a branch of their own beside the pads, so the
# tree's skew is judged without them.
proc touches_pad {net direction} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isPad]} { return 1 }
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
    set wanted [expr {$direction eq "out" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {!$wanted} continue
    foreach other [$inst getITerms] {
      if {$other eq $iterm || [$other getSigType] ne "SIGNAL"} continue
      if {[touches_pad [$other getNet] $direction]} { return 1 }
    }
  }
  return 0
}
proc is_port_register {inst} {
  foreach pin {Q D} direction {out in} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [touches_pad [$iterm getNet] $direction]} { return 1 }
  }
  return 0
}

# Walk each tree from its source port through every cell whose output carries the clock.
# A clock input whose cell passes the clock no further is a sink.
foreach pin [all_registers -clock_pins] {
  set is_register([[[sta::sta_to_db_pin $pin] getInst] getName]) 1
}
# The timer's skew holds uncertainty and CRPR, and takes clock-gate pins as ends.
report_clock_skew -setup -digits 4 > $build_dir/clock_tree_$corner.skew
set channel [open $build_dir/clock_tree_$corner.skew]
set skew_report [read $channel]
close $channel
set report [open $build_dir/clock_tree_$corner.figures w]
foreach domain $domains {
  set clock [get_clocks $domain]
  set source [lindex [get_property $clock sources] 0]
  set source_net [[$block findBTerm [get_full_name $source]] getNet]
  set counts [dict create sinks 0 registers 0 macros 0 port_registers 0 buffers 0 gates 0 muxes 0 levels 0 max_fanout 0]
  set tree_arrivals {}
  set all_arrivals {}
  set sink_slew 0.0
  set tree_slew 0.0
  set visited {}
  set earliest inf
  set latest -inf
  set sink_slew_worst -1.0
  set earliest_pin none
  set latest_pin none
  set sink_slew_pin none

  # A forwarded clock has no tree below its port: its one sink is the port, reached
  # through the master's tree and the pad.
  if {[llength [get_property $clock sources]] == 1 && [get_property $clock is_generated]} {
    set pad [lindex [lmap iterm [$source_net getITerms] { expr {[[$iterm getInst] findITerm c2p] ne "NULL" ? [$iterm getInst] : [continue]} }] 0]
    set input [pin_of [$pad findITerm c2p]]
    set port_arrival [get_property $input arrival_max_rise]
    dict set counts sinks 1
    lappend all_arrivals $port_arrival
    lappend tree_arrivals $port_arrival
    set sink_slew [worst_slew $input]
    set tree_slew $sink_slew
  } else {
    set queue [list [list $source_net 0]]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net level
      if {[dict exists $visited [$net getId]]} continue
      dict set visited [$net getId] 1
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [[$iterm getMTerm] getName]
        # pad board pins keep the board's edge
        if {[$master isPad] && $name eq "pad"} {
          set passed {}
          foreach output [$inst getITerms] {
            if {[[$output getMTerm] getName] eq "p2c" && [$output getNet] ne "NULL"} { lappend passed $output }
          }
          foreach output $passed { lappend queue [list [$output getNet] $level] }
          continue
        }
        set pin [pin_of $iterm]
        if {![carries $pin $domain]} continue
        set passed {}
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          if {[carries [pin_of $output] $domain]} { lappend passed $output }
        }
        set slew [worst_slew $pin]
        if {[llength $passed] && ![$master isPad]} {
          # tree cell
          set tree_slew [max $tree_slew $slew]
          foreach output $passed { set tree_slew [max $tree_slew [worst_slew [pin_of $output]]] }
          set kind [expr {[regexp {^sg13g2_(s?lgcp)_} [$master getName]] ? "gates" : [regexp {^sg13g2_mux} [$master getName]] ? "muxes" : "buffers"}]
          dict incr counts $kind
          foreach output $passed { lappend queue [list [$output getNet] [expr {$level + 1}]] }
          continue
        }
        if {[llength $passed]} {
          foreach output $passed { lappend queue [list [$output getNet] $level] }
          continue
        }
        # sink
        set instance [$inst getName]
        set arrival [get_property $pin arrival_max_rise]
        if {[$master isBlock]} {
          dict incr counts macros
        } elseif {[info exists is_register($instance)]} {
          dict incr counts registers
        } else {
          continue
        }
        dict incr counts sinks
        set sink_slew [max $sink_slew $slew]
        dict set counts levels [max [dict get $counts levels] $level]
        lappend all_arrivals $arrival
        if {$slew > $sink_slew_worst} {
          set sink_slew_worst $slew
          set sink_slew_pin [get_full_name $pin]
        }
        if {![$master isBlock] && [is_port_register $inst]} {
          dict incr counts port_registers
        } else {
          lappend tree_arrivals $arrival
          if {$arrival < $earliest} { set earliest $arrival; set earliest_pin [get_full_name $pin] }
          if {$arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
        }
      }
      dict set counts max_fanout [max [dict get $counts max_fanout] [expr {$loads + [llength [$net getBTerms]]}]]
    }
  }

  # insertion and skew of registers and macros; the timer's own skew figure beside it
  set sta_skew [expr {[get_property $clock is_generated] ? 0.0 : "none"}]
  set section ""
  foreach line [split $skew_report \n] {
    regexp {^Clock (\S+)} $line -> section
    if {$section eq $domain} { regexp {^\s*([-0-9.]+) setup skew} $line -> sta_skew }
  }
  dict for {key count} $counts { puts $report "$domain $key $count" }
  if {[llength $all_arrivals]} {
    set total 0.0
    foreach arrival $all_arrivals { set total [expr {$total + $arrival}] }
    puts $report "$domain insertion_min [format %.4f [tcl::mathfunc::min {*}$all_arrivals]]"
    puts $report "$domain insertion_mean [format %.4f [expr {$total / [llength $all_arrivals]}]]"
    puts $report "$domain insertion_max [format %.4f [tcl::mathfunc::max {*}$all_arrivals]]"
    puts $report "$domain skew [format %.4f [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]]"
  }
  if {[llength $tree_arrivals]} {
    puts $report "$domain tree_skew [format %.4f [expr {[tcl::mathfunc::max {*}$tree_arrivals] - [tcl::mathfunc::min {*}$tree_arrivals]}]]"
  }
  puts "clock-tree $corner $domain: earliest tree sink $earliest_pin $earliest, latest $latest_pin $latest, worst clock-pin slew at $sink_slew_pin"
  puts $report "$domain sta_skew $sta_skew"
  puts $report "$domain sink_slew_max [format %.4f $sink_slew]"
  puts $report "$domain tree_slew_max [format %.4f $tree_slew]"
}
close $report
