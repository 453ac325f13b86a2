# Scan chains stitched by location on the global placement. Four chains enter on the core
# side of the usb_data[3:0] pads and end in the usb_data[7:4] output registers, whose pads
# test mode turns to outputs, so no logic follows the last flop. Each chain runs through
# part of the usb tree, the core tree, the pcie tree and the rest of the usb tree, with a
# lockup latch at each change of tree. A synchronizer's second stage always follows its first, so that no chain leaves
# a first stage for any other flop.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4
set strip_height 40.0
set chain_file $results/scan_chains.txt

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Root of the tree that clocks a net: the clock pad or a test clock mux, traced back
# through buffers, inverters and clock gates.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} { return $clock_roots($net) }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set root "undriven:[$net getName]"
  } else {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $cell] || [string match *clock_mux* [plain_name $inst]]} {
      set root [plain_name $inst]
    } else {
      set input [expr {[string match sg13g2_slgcp* $cell] ? "CLK" : "A"}]
      set iterm [$inst findITerm $input]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        set root "unknown:[plain_name $inst]"
      } else {
        set root [clock_root [$iterm getNet]]
      }
    }
  }
  set clock_roots($net) $root
}

proc find_by_name {name} {
  global by_name
  expr {[dict exists $by_name $name] ? [dict get $by_name $name] : ""}
}

# scan inputs, chain ends and flops kept out of the chains
set scan_inputs {}
set chain_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [$block findInst u_pad_usb_data_$chain]
  lappend scan_inputs [[$pad findITerm p2c] getNet]
}
set flops {}
set ends_by_bit {}
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [plain_name $inst] $inst
  if {[[$inst getMaster] findMTerm SCE] eq "NULL" || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set name [plain_name $inst]
  # The output enables carry the test-mode forcing of the pad directions, so shift must
  # not load them: they keep capturing their data input.
  if {[regexp {^u_core/u_usb_fifo_port/io_data_enable_q\[} $name]} continue
  if {[regexp {^u_core/u_usb_fifo_port/io_data_out_q\[([4-7])\]} $name -> bit]} {
    dict set ends_by_bit $bit $inst
    continue
  }
  lappend flops $inst
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_ends [dict get $ends_by_bit [expr {$chain + 4}]]
}

# Synchronizer second stages ride behind their first stage.
set second_stage {}
set followers {}
foreach inst $flops {
  set name [plain_name $inst]
  if {[regexp {^(.*)/stage1_q(.*)$} $name -> prefix suffix]} {
    set second [find_by_name "$prefix/stage2_q$suffix"]
    if {$second eq ""} {
      error "scan stitch: no second stage for $name"
    }
    dict set second_stage $inst $second
    dict set followers $second 1
  }
}

# units by clock tree
set trees {}
foreach inst $flops {
  if {[dict exists $followers $inst]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend trees $root $inst
}
foreach end $chain_ends {
  set end_root [clock_root [[$end findITerm CLK] getNet]]
}
# trees from west to east by their roots, the tree of the chain ends last
set tree_order {}
foreach root [dict keys $trees] {
  if {$root eq $end_root} continue
  set root_inst [find_by_name $root]
  set x [expr {$root_inst eq "" ? 0.0 : [lindex [inst_center $root_inst] 0]}]
  lappend tree_order [list $x $root]
}
set tree_order [lmap item [lsort -real -index 0 $tree_order] { lindex $item 1 }]
lappend tree_order $end_root
puts "scan stitch: trees [join [lmap root $tree_order { format "%s (%d)" $root [llength [dict get $trees $root]] }] {, }]"

# A band of units in a snake of horizontal strips; the variant chosen starts or ends
# nearest the given point.
proc snake {units reverse_x reverse_y} {
  global strip_height
  set keyed [lmap inst $units { lassign [inst_center $inst] x y; list $x $y $inst }]
  set strips {}
  foreach item $keyed {
    dict lappend strips [expr {int([lindex $item 1] / $strip_height)}] $item
  }
  set order {}
  set strip_keys [lsort -integer [dict keys $strips]]
  if {$reverse_y} { set strip_keys [lreverse $strip_keys] }
  set forward [expr {!$reverse_x}]
  foreach key $strip_keys {
    set sorted [lsort -real -index 0 [dict get $strips $key]]
    if {!$forward} { set sorted [lreverse $sorted] }
    foreach item $sorted { lappend order [lindex $item 2] }
    set forward [expr {!$forward}]
  }
  return $order
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc best_snake {units point at_end} {
  set best ""
  set best_distance 1e12
  foreach {reverse_x reverse_y} {0 0 1 0 0 1 1 1} {
    set order [snake $units $reverse_x $reverse_y]
    set probe [expr {$at_end ? [lindex $order end] : [lindex $order 0]}]
    set gap [distance [inst_center $probe] $point]
    if {$gap < $best_distance} {
      set best $order
      set best_distance $gap
    }
  }
  return $best
}

# Each tree is cut into four bands along y with a quarter of its units each, so that
# every chain gets the same share of every tree; chain 0 takes the southern band.
set segments {}
set band {}
foreach root $tree_order {
  set units [lmap inst [dict get $trees $root] { lassign [inst_center $inst] x y; list $y $x $inst }]
  set units [lmap item [lsort -real -index 0 $units] { lindex $item 2 }]
  set weight 0
  foreach inst $units {
    incr weight [expr {[dict exists $second_stage $inst] ? 2 : 1}]
  }
  set chain 0
  set taken 0
  foreach inst $units {
    dict lappend band $chain $inst
    incr taken [expr {[dict exists $second_stage $inst] ? 2 : 1}]
    if {$taken >= ($chain + 1) * $weight / double($chain_count) && $chain < $chain_count - 1} {
      incr chain
    }
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set segments $chain $root [expr {[dict exists $band $chain] ? [dict get $band $chain] : {}}]
  }
  set band {}
}

# lockup latch with its reset tied off, beside the flop that feeds it
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
proc add_lockup {chain index from_inst} {
  global block latch_master tie_master
  lassign [$from_inst getLocation] x y
  set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$index]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_$index]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set high [odb::dbNet_create $block scan_lockup_high_${chain}_$index]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$from_inst findITerm CLK] getNet]
  return $latch
}

proc output_net {inst pin name} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc feed {inst net} {
  set scan_data [$inst findITerm SCD]
  $scan_data disconnect
  $scan_data connect $net
}

# stitch and record
set record [open $chain_file w]
puts $record "# chain, position, element (flop or lockup latch), instance; each chain from its scan input pad to its output register"
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad_inst [$block findInst u_pad_usb_data_$chain]
  set point [inst_center $pad_inst]
  set end_flop [lindex $chain_ends $chain]
  set elements {}
  set previous_root ""

  # The usb band is split: its first half opens the chain, so that the scan input, a usb
  # pad in functional mode, meets a register of its own clock; its second half closes it.
  set usb_units [best_snake [dict get $segments $chain $end_root] $point 0]
  set half [expr {[llength $usb_units] / 2}]
  set parts [list [list $end_root [lrange $usb_units 0 [expr {$half - 1}]]]]
  foreach root [lrange $tree_order 0 end-1] {
    lappend parts [list $root [dict get $segments $chain $root]]
  }
  lappend parts [list $end_root [lrange $usb_units $half end]]
  set last_part [expr {[llength $parts] - 1}]
  for {set index 0} {$index <= $last_part} {incr index} {
    lassign [lindex $parts $index] root units
    if {[llength $units] == 0} continue
    if {$index == $last_part} {
      set order [best_snake $units [inst_center $end_flop] 1]
    } else {
      set order [best_snake $units $point 0]
    }
    if {$previous_root ne "" && $previous_root ne $root} {
      lappend elements [list lockup $previous_root]
    }
    foreach inst $order {
      lappend elements [list flop $inst]
      if {[dict exists $second_stage $inst]} {
        lappend elements [list flop [dict get $second_stage $inst]]
      }
    }
    if {[llength $order]} {
      set point [inst_center [lindex $order end]]
    }
    set previous_root $root
  }
  if {$previous_root ne "" && $previous_root ne $end_root} {
    lappend elements [list lockup $previous_root]
  }
  lappend elements [list flop $end_flop]

  set net [lindex $scan_inputs $chain]
  set position 0
  set flop_count 0
  set previous ""
  puts $record "chain $chain in usb_data\[$chain\] out usb_data\[[expr {$chain + 4}]\]"
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "lockup"} {
      set latch [add_lockup $chain $lockups $previous]
      incr lockups
      [$latch findITerm D] connect $net
      set net [output_net $latch Q scan_lockup_q_${chain}_$lockups]
      puts $record "$chain $position latch [plain_name $latch]"
    } else {
      feed $inst $net
      set net [output_net $inst Q scan_q_${chain}_$position]
      set previous $inst
      incr flop_count
      puts $record "$chain $position flop [plain_name $inst]"
    }
    incr position
  }
  lappend lengths $flop_count
}
close $record

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "scan stitch: chains of [join $lengths {, }] flops, $lockups lockup latches, recorded in $chain_file"
