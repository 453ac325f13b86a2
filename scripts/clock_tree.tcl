# Clock trees of the routed layout by domain and by class of sink, in both modes

# limits
proc limit {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set skew_limit [limit CLOCK_SKEW_LIMIT 0.5]
set fanout_limit [limit CLOCK_FANOUT_LIMIT 8]
set slew_limit [limit CLOCK_SLEW_LIMIT 0.15]
set domains {core_clk usb_clk pcie_clk pcie_tx_clk}
set sessions {{func slow} {func typ} {func fast} {shift slow}}
set classes {unit_and_word unit word ungated sram lockup crossing port_on_tree port}
set build_dir [limit BUILD_DIR build/layout_checks]
set def_file [limit LAYOUT_DEF build/bridge_chip/final.def]
set spef_file [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : "build/bridge_chip/final.spef"}]
set sdc_files [dict create func [limit FUNC_SDC constraints/bridge_chip_func.sdc] shift [limit SHIFT_SDC constraints/bridge_chip_shift.sdc]]
set platform [limit FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2

# One session per mode and corner, as sign-off times them: with several corners loaded, the
# forwarded clock's latency would mix them. The first session only starts the others and judges.
if {![info exists ::env(CLOCK_CORNER)]} {
  file mkdir $build_dir
  set faults {}
  set figure {}
  set class_rows {}
  foreach session $sessions {
    lassign $session mode corner
    set log $build_dir/clock_tree_${mode}_$corner.log
    set figures $build_dir/clock_tree_${mode}_$corner.figures
    file delete -force $figures
    set started [clock seconds]
    set failed [catch {exec env CLOCK_MODE=$mode CLOCK_CORNER=$corner [info nameofexecutable] -no_init -threads 1 -exit [info script] > $log 2>@1}]
    puts "clock-tree $mode $corner: session of [expr {[clock seconds] - $started}] s, log $log"
    if {$failed} {
      lappend faults "$mode $corner session failed ([lindex [split [string trim [exec tail -1 $log]] \n] end])"
    }
    if {![file exists $figures]} {
      lappend faults "$mode $corner figures missing"
      continue
    }
    set channel [open $figures]
    foreach line [split [read $channel] \n] {
      if {[lindex $line 0] eq "class" && [llength $line] == 9} {
        dict set class_rows $mode $corner [lindex $line 1] [lindex $line 2] [lrange $line 3 end]
      } elseif {[llength $line] == 3} {
        dict set figure $mode $corner {*}$line
      }
    }
    close $channel
  }

  # every figure present and numeric
  set keys {sinks registers macros port_registers buffers gates muxes levels max_fanout
    insertion_min insertion_mean insertion_max skew tree_skew sta_skew sink_slew_max tree_slew_max classes}
  proc value {mode corner domain key} {
    global figure faults
    # a session without figures is listed once, above
    if {![dict exists $figure $mode $corner]} { return "" }
    if {![dict exists $figure $mode $corner $domain $key]} {
      lappend faults "$mode $corner $domain $key missing"
      return ""
    }
    set number [dict get $figure $mode $corner $domain $key]
    if {![string is double -strict $number]} {
      lappend faults "$mode $corner $domain $key unparsed ($number)"
      return ""
    }
    return $number
  }

  # table by domain
  puts [format "%-5s %-5s %-12s %6s %5s %4s %5s %5s %5s %4s %4s %4s %7s %7s %7s %6s %6s %6s %7s %7s" mode corner domain \
    sinks regs mac port buf gate mux lvl fan ins_min ins_mean ins_max skew tree sta sink_sl tree_sl]
  foreach session $sessions {
    lassign $session mode corner
    foreach domain $domains {
      set row [lmap key $keys { value $mode $corner $domain $key }]
      if {"" in $row} continue
      puts [format "%-5s %-5s %-12s %6d %5d %4d %5d %5d %5d %4d %4d %4d %7.3f %7.3f %7.3f %6.3f %6.3f %6.3f %7.3f %7.3f" \
        $mode $corner $domain {*}[lrange $row 0 end-1]]
    }
  }

  # Latency by class of sink at the slow corner in both modes. Every domain with a tree has
  # this section, and its rows add up to the domain's sinks.
  puts ""
  puts [format "%-5s %-5s %-12s %-13s %6s %7s %7s %7s %7s %4s %4s" mode corner domain class sinks min mean max spread lvl_min lvl_max]
  foreach session $sessions {
    lassign $session mode corner
    if {$corner ne "slow" || ![dict exists $figure $mode $corner]} continue
    foreach domain $domains {
      set expected [value $mode $corner $domain classes]
      set sinks [value $mode $corner $domain sinks]
      if {$expected eq "" || $sinks eq ""} continue
      set found 0
      set counted 0
      foreach class $classes {
        if {![dict exists $class_rows $mode $corner $domain $class]} continue
        lassign [dict get $class_rows $mode $corner $domain $class] count low mean high level_low level_high
        incr found
        incr counted $count
        puts [format "%-5s %-5s %-12s %-13s %6d %7.3f %7.3f %7.3f %7.3f %4d %4d" $mode $corner $domain $class \
          $count $low $mean $high [expr {$high - $low}] $level_low $level_high]
      }
      if {$found != $expected || ($sinks > 1 && $counted != $sinks)} {
        lappend faults "$mode $corner $domain class section incomplete ($found of $expected classes, $counted of $sinks sinks)"
      }
    }
  }

  # clock network power at the typical corner, for the record
  set power [expr {[dict exists $figure func typ power clock_mw] ? [dict get $figure func typ power clock_mw] : ""}]
  if {![string is double -strict $power]} {
    lappend faults "func typ clock power missing"
  } else {
    puts "\nclock-tree func typ: clock network power $power mW"
  }

  # Skew is judged at the slow corner in functional mode on each tree without its port
  # registers, which hang on a branch of their own and are clocked apart on purpose. Fanout is
  # judged on every net of every tree and corner, and slew at the clock pins at the typical
  # corner. Shift mode runs every tree from the core clock and is reported, not judged.
  foreach domain $domains {
    set skew [value func slow $domain tree_skew]
    if {$skew ne "" && $skew > $skew_limit} {
      lappend faults "$domain skew $skew ns at slow over $skew_limit"
    }
    set fanout [value func slow $domain max_fanout]
    if {$fanout ne "" && $fanout > $fanout_limit} {
      lappend faults "$domain fanout $fanout over $fanout_limit"
    }
    set slew [value func typ $domain sink_slew_max]
    if {$slew ne "" && $slew > $slew_limit} {
      lappend faults "$domain clock-pin slew $slew ns at typ over $slew_limit"
    }
    set sinks [value func slow $domain sinks]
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
set mode $::env(CLOCK_MODE)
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
set sdc_file [dict get $sdc_files $mode]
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
puts "clock-tree $mode $corner: $def_file, parasitics $parasitics"
set block [ord::get_db_block]
set session "$mode $corner"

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
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# Port registers: a register that drives a pad or captures one through buffers, inverters and
# hold delay cells only. Their clocks are offset on purpose, on a branch of their own beside the pads, so the
# tree's skew is judged without them.
proc touches_pad {net direction} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isPad]} { return 1 }
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [$master getName]]} continue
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

# Classes of sink. A unit gate stands at the root of a unit's tree (u_core/u_NAME_gate, and the
# copies that the layout makes of it); every other gate is a register-level one. Lockup latches
# join the scan chains between trees, and crossing registers are the two stages of each
# synchronizer.
proc sink_class {inst unit words} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { return sram }
  if {[string match sg13g2_dll* $master]} { return lockup }
  if {[is_port_register $inst]} { return port }
  if {[regexp {/stage[12]_q} [plain_name $inst]]} { return crossing }
  if {$unit && $words} { return unit_and_word }
  if {$unit} { return unit }
  if {$words} { return word }
  return ungated
}
proc is_unit_gate {inst} {
  regexp {^u_core/u_[a-z]+_gate/u_cell(_part_[0-9]+)?$} [plain_name $inst]
}

# In shift mode the core clock runs every tree through the test muxes, and each sink keeps
# the name of the functional clock whose tree it sits on: that of the pad that drives the
# mux's functional input.
set tree_of_port {core_clk core_clk usb_clk usb_clk pcie_rx_clk pcie_clk}
proc tree_of_mux {inst} {
  global tree_of_port
  set net [[$inst findITerm A0] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {[[$cell getMaster] isPad]} {
      set pad_net [[$cell findITerm pad] getNet]
      foreach bterm [$pad_net getBTerms] {
        set port [$bterm getName]
        if {[dict exists $tree_of_port $port]} { return [dict get $tree_of_port $port] }
      }
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  error "no clock pad behind the functional input of [plain_name $inst]"
}

# The chain of cells from the clock source to a sink, with the arrival at each cell's clock input
proc clock_path {net_id} {
  global parent
  set steps {}
  while {[dict exists $parent $net_id]} {
    lassign [dict get $parent $net_id] name master arrival x y net_id
    set steps [linsert $steps 0 [format "%s %s %.3f (%.0f,%.0f)" $name $master $arrival $x $y]]
  }
  return $steps
}

# Walk each tree from its source port through every cell whose output carries the clock.
# A clock input whose cell passes the clock no further is a sink.
foreach pin [all_registers -clock_pins] {
  set is_register([[[sta::sta_to_db_pin $pin] getInst] getName]) 1
}
# The timer's skew holds uncertainty and CRPR, and takes clock-gate pins as ends.
report_clock_skew -setup -digits 4 > $build_dir/clock_tree_${mode}_$corner.skew
set channel [open $build_dir/clock_tree_${mode}_$corner.skew]
set skew_report [read $channel]
close $channel
set sinks_by_tree {}
set parent {}
set cells_by_tree {}
set fanouts_by_tree {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set source_net [[$block findBTerm [get_full_name $source]] getNet]

  # A forwarded clock has no tree below its port: its one sink is the port, reached
  # through the master's tree and the pad.
  if {[llength [get_property $clock sources]] == 1 && [get_property $clock is_generated]} {
    set pad [lindex [lmap iterm [$source_net getITerms] { expr {[[$iterm getInst] findITerm c2p] ne "NULL" ? [$iterm getInst] : [continue]} }] 0]
    set input [pin_of [$pad findITerm c2p]]
    dict lappend sinks_by_tree $name [list port [get_property $input arrival_max_rise] [worst_slew $input] 0 [get_full_name $input] -1]
    continue
  }

  set queue [list [list $source_net 0 0 0 $name]]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level unit words tree
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name [[$iterm getMTerm] getName]
      # pad board pins keep the board's edge
      if {[$master isPad] && $pin_name eq "pad"} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getName] eq "p2c" && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $level $unit $words $tree]
          }
        }
        continue
      }
      set pin [pin_of $iterm]
      if {![carries $pin $name]} continue
      set passed {}
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[carries [pin_of $output] $name]} { lappend passed $output }
      }
      set slew [worst_slew $pin]
      set arrival [get_property $pin arrival_max_rise]
      if {[llength $passed]} {
        # tree cell, or the clock pad
        set kind [expr {[$master isPad] ? "pads" : [regexp {^sg13g2_(s?lgcp)_} [$master getName]] ? "gates" : [regexp {^sg13g2_mux} [$master getName]] ? "muxes" : "buffers"}]
        set next_level [expr {$kind eq "pads" ? $level : $level + 1}]
        set next_unit $unit
        set next_words $words
        set next_tree $tree
        if {$kind eq "gates"} {
          if {[is_unit_gate $inst]} { set next_unit 1 } else { incr next_words }
        }
        if {$kind eq "muxes" && $mode eq "shift"} {
          set next_tree [tree_of_mux $inst]
        }
        lassign [$inst getLocation] x y
        foreach output $passed {
          set output_net [$output getNet]
          dict set parent [$output_net getId] [list [plain_name $inst] [$master getName] $arrival \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$net getId]]
          lappend queue [list $output_net $next_level $next_unit $next_words $next_tree]
          if {$kind ne "pads"} {
            dict lappend cells_by_tree $next_tree [list $kind [worst_slew [pin_of $output]] $slew]
          }
        }
        continue
      }
      # sink
      if {![$master isBlock] && ![info exists is_register([$inst getName])]} continue
      dict lappend sinks_by_tree $tree [list [sink_class $inst $unit $words] $arrival $slew $level [get_full_name $pin] [$net getId]]
    }
    dict lappend fanouts_by_tree $tree [expr {$loads + [llength [$net getBTerms]]}]
  }
}

set report [open $build_dir/clock_tree_${mode}_$corner.figures w]
foreach domain $domains {
  if {![dict exists $sinks_by_tree $domain]} continue
  set counts [dict create sinks 0 registers 0 macros 0 port_registers 0 buffers 0 gates 0 muxes 0 levels 0 max_fanout 0]
  set tree_slew 0.0
  if {[dict exists $cells_by_tree $domain]} {
    foreach cell [dict get $cells_by_tree $domain] {
      lassign $cell kind output_slew input_slew
      dict incr counts $kind
      set tree_slew [max $tree_slew [max $output_slew $input_slew]]
    }
  }
  if {[dict exists $fanouts_by_tree $domain]} {
    dict set counts max_fanout [tcl::mathfunc::max {*}[dict get $fanouts_by_tree $domain]]
  }
  # A port register is set aside only on a branch of its own: no buffer or gate on its clock
  # path drives a sink of another class. Port registers on the shared tree stay in its skew.
  set shared {}
  foreach sink [dict get $sinks_by_tree $domain] {
    set net_id [lindex $sink 5]
    if {[lindex $sink 0] eq "port"} continue
    while {$net_id >= 0 && ![dict exists $shared $net_id]} {
      dict set shared $net_id 1
      if {![dict exists $parent $net_id]} break
      set net_id [lindex [dict get $parent $net_id] 5]
    }
  }
  set sinks {}
  foreach sink [dict get $sinks_by_tree $domain] {
    set net_id [lindex $sink 5]
    if {[lindex $sink 0] eq "port"} {
      while {[dict exists $parent $net_id]} {
        lassign [dict get $parent $net_id] name master arrival x y up
        # the branch ends at the tree's root: a clock mux or pad
        if {[regexp {^sg13g2_(mux|IOPad)} $master]} break
        if {[dict exists $shared $net_id] && [regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} $master]} {
          lset sink 0 port_on_tree
          break
        }
        set net_id $up
      }
    }
    lappend sinks $sink
  }
  dict set sinks_by_tree $domain $sinks

  set all_arrivals {}
  set tree_arrivals {}
  set sink_slew 0.0
  set sink_slew_pin none
  set earliest {}
  set latest {}
  set by_class {}
  foreach sink [dict get $sinks_by_tree $domain] {
    lassign $sink class arrival slew level pin net_id
    dict incr counts sinks
    if {$class eq "sram"} { dict incr counts macros } elseif {$net_id >= 0} { dict incr counts registers }
    if {$class eq "port" && $net_id >= 0} { dict incr counts port_registers }
    dict set counts levels [max [dict get $counts levels] $level]
    lappend all_arrivals $arrival
    if {$slew > $sink_slew} {
      set sink_slew $slew
      set sink_slew_pin $pin
    }
    dict lappend by_class $class $sink
    if {$class ne "port" || $net_id < 0} {
      lappend tree_arrivals $arrival
      if {$earliest eq "" || $arrival < [lindex $earliest 1]} { set earliest $sink }
      if {$latest eq "" || $arrival > [lindex $latest 1]} { set latest $sink }
    }
  }
  if {$tree_slew == 0.0} { set tree_slew $sink_slew }

  # The timer's own skew figure beside the walk's. In shift mode the usb and pcie trees have no
  # clock of their own and take that of the core clock, which runs all three.
  set sta_skew [expr {[llength [dict get $sinks_by_tree $domain]] == 1 ? 0.0 : "none"}]
  set timed [expr {[llength [get_clocks -quiet $domain]] ? $domain : "core_clk"}]
  set section ""
  foreach line [split $skew_report \n] {
    regexp {^Clock (\S+)} $line -> section
    if {$section eq $timed} { regexp {^\s*([-0-9.]+) setup skew} $line -> sta_skew }
  }
  dict for {key count} $counts { puts $report "$domain $key $count" }
  set total 0.0
  foreach arrival $all_arrivals { set total [expr {$total + $arrival}] }
  puts $report "$domain insertion_min [format %.4f [tcl::mathfunc::min {*}$all_arrivals]]"
  puts $report "$domain insertion_mean [format %.4f [expr {$total / [llength $all_arrivals]}]]"
  puts $report "$domain insertion_max [format %.4f [tcl::mathfunc::max {*}$all_arrivals]]"
  puts $report "$domain skew [format %.4f [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]]"
  if {[llength $tree_arrivals]} {
    puts $report "$domain tree_skew [format %.4f [expr {[tcl::mathfunc::max {*}$tree_arrivals] - [tcl::mathfunc::min {*}$tree_arrivals]}]]"
  }
  puts $report "$domain sta_skew $sta_skew"
  puts $report "$domain sink_slew_max [format %.4f $sink_slew]"
  puts $report "$domain tree_slew_max [format %.4f $tree_slew]"

  # latency by class: count, least, mean and most arrival, least and most depth
  puts $report "$domain classes [dict size $by_class]"
  dict for {class sinks} $by_class {
    set arrivals [lmap sink $sinks { lindex $sink 1 }]
    set levels [lmap sink $sinks { lindex $sink 3 }]
    set total 0.0
    foreach arrival $arrivals { set total [expr {$total + $arrival}] }
    puts $report [format "class %s %s %d %.4f %.4f %.4f %d %d" $domain $class [llength $sinks] \
      [tcl::mathfunc::min {*}$arrivals] [expr {$total / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] \
      [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
    set sorted [lsort -real -index 1 $sinks]
    puts "clock-tree $session $domain $class: earliest [lindex $sorted 0 4] [format %.3f [lindex $sorted 0 1]], latest [lindex $sorted end 4] [format %.3f [lindex $sorted end 1]]"
  }
  puts "clock-tree $session $domain: worst clock-pin slew at $sink_slew_pin"

  # the branches that set the tree's skew
  foreach {which sink} [list earliest $earliest latest $latest] {
    if {$sink eq "" || [lindex $sink 5] < 0} continue
    puts "clock-tree $session $domain $which tree sink [lindex $sink 4] ([lindex $sink 0]) at [format %.3f [lindex $sink 1]] through:"
    foreach step [clock_path [lindex $sink 5]] { puts "    $step" }
  }
}

# Clock network power at the typical corner with the timer's default activity, for the record:
# the group of the clock trees in the design's power, internal, switching and leakage.
if {$mode eq "func" && $corner eq "typ"} {
  report_power > $build_dir/clock_tree_power.rpt
  set power [sta::design_power [sta::cmd_scene]]
  puts $report "power clock_mw [format %.4f [expr {1e3 * [lindex $power 15]}]]"
}
close $report
