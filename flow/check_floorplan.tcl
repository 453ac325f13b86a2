# Holds a placed DEF (DEF_FILE) to the floorplan and scan targets and to the flow's settings.
# Every failure is listed, and the script ends in an error if there is any.

source flow/views.tcl
read_def $::env(DEF_FILE)
source flow/pads.tcl

set block [ord::get_db_block]
set failures {}
proc fail {text} {
  lappend ::failures $text
}
proc um {value} {
  ord::dbu_to_microns $value
}
set core [$block getCoreArea]
set die [$block getDieArea]

# targets and settings
set utilization_range {40.0 70.0}
set least_edge_gap 50.0
set least_channel 50.0
set most_channel 60.0
set halo 10.0
set top_signal_layer Metal5
set edge_of_instance {}
foreach edge {west south east north} {
  foreach item [dict get $pad_edges $edge] {
    if {[string match u_pad_* $item]} {
      dict set edge_of_instance $item $edge
    }
  }
}

# Pads: each on the edge and in the order that the settings give, the interfaces on the
# edges of the plan, and one of each supply pad on every edge.
set pads_by_edge {west {} south {} east {} north {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_pad_* $name]} continue
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  if {[$box xMax] <= [$core xMin]} {
    set edge west
    set along [$box yMin]
  } elseif {[$box xMin] >= [$core xMax]} {
    set edge east
    set along [$box yMin]
  } elseif {[$box yMax] <= [$core yMin]} {
    set edge south
    set along [$box xMin]
  } else {
    set edge north
    set along [$box xMin]
  }
  dict lappend pads_by_edge $edge [list $along $name]
  if {![dict exists $edge_of_instance $name]} {
    fail "pad $name is in no edge list of the settings"
  } elseif {[dict get $edge_of_instance $name] ne $edge} {
    fail "pad $name is on the $edge edge, the settings put it on the [dict get $edge_of_instance $name] edge"
  }
  set allowed [switch -glob $name {
    u_pad_usb_* { list west south }
    u_pad_pcie_* { list east north }
    u_pad_spi_* - u_pad_core_clk - u_pad_rst_n - u_pad_test_mode - u_pad_scan_en - u_pad_irq { list north }
    u_pad_*_west { list west }
    u_pad_*_south { list south }
    u_pad_*_east { list east }
    u_pad_*_north { list north }
    default { list }
  }]
  if {$edge ni $allowed} {
    fail "pad $name is on the $edge edge, the plan puts it on [join $allowed { or }]"
  }
}
foreach edge {west south east north} {
  set found [lmap entry [lsort -integer -index 0 [dict get $pads_by_edge $edge]] { lindex $entry 1 }]
  set wanted [lmap item [dict get $pad_edges $edge] { expr {[string match u_pad_* $item] ? $item : [continue]} }]
  set wanted [lmap name $wanted { expr {$name in $found ? $name : [continue]} }]
  set seen [lmap name $found { expr {$name in $wanted ? $name : [continue]} }]
  if {$seen ne $wanted} {
    for {set index 0} {$index < [llength $wanted]} {incr index} {
      if {[lindex $seen $index] ne [lindex $wanted $index]} break
    }
    fail "pads of the $edge edge out of order from [lindex $seen $index] on, where the settings have [lindex $wanted $index]"
  }
  foreach supply {vdd vss iovdd iovss} {
    if {"u_pad_${supply}_$edge" ni $found} {
      fail "the $edge edge has no $supply pad"
    }
  }
}
set west_pads [lmap entry [lsort -integer -index 0 [dict get $pads_by_edge west]] { lindex $entry 1 }]
if {[lindex $west_pads 0] ne "u_pad_usb_clk"} {
  fail "usb_clk is not the first pad of the west edge at the south-west corner"
}

# Macros: inside the core, apart, in a legal orientation, clear of the west and south edges,
# banks in facing pairs across a channel, keep-outs free of rows and cells.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $macros] != 11} {
  fail "[llength $macros] macros, the plan has 11"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MX}} {
    fail "macro $name has orientation [$macro getOrient]; its pins must face north or south (R0 or MX)"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[um [expr {[$box xMin] - [$core xMin]}]] < $least_edge_gap} {
    fail "macro $name stands on the west core edge"
  }
  if {[um [expr {[$box yMin] - [$core yMin]}]] < $least_edge_gap} {
    fail "macro $name stands on the south core edge"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# Pins: R0 puts them on the south edge, MX on the north edge.
proc pins_face {macro} {
  expr {[$macro getOrient] eq "MX" ? "north" : "south"}
}
foreach index {0 2 4 6} {
  set lower {}
  set upper {}
  foreach macro $macros {
    if {[regexp "u_bank${index}\\W" [$macro getName]]} { set lower $macro }
    if {[regexp "u_bank[expr {$index + 1}]\\W" [$macro getName]]} { set upper $macro }
  }
  if {$lower eq "" || $upper eq ""} {
    fail "bank pair $index and [expr {$index + 1}] not found"
    continue
  }
  if {[[$lower getBBox] yMin] > [[$upper getBBox] yMin]} {
    lassign [list $upper $lower] lower upper
  }
  set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  if {[pins_face $lower] ne "north" || [pins_face $upper] ne "south"} {
    fail "banks [$lower getName] and [$upper getName] do not face each other"
  }
  if {$gap < $least_channel || $gap > $most_channel} {
    fail "channel of [format %.1f $gap] um between [$lower getName] and [$upper getName], the plan has $least_channel to $most_channel"
  }
  if {[[$lower getBBox] xMin] != [[$upper getBBox] xMin]} {
    fail "banks [$lower getName] and [$upper getName] are not aligned"
  }
}

set halo_dbu [ord::microns_to_dbu $halo]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu + 1}]
  set y0 [expr {[$box yMin] - $halo_dbu + 1}]
  set x1 [expr {[$box xMax] + $halo_dbu - 1}]
  set y1 [expr {[$box yMax] + $halo_dbu - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      fail "keep-out of [$macro getName] missing: row [$row getName] comes within $halo um"
      break
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo_dbu && [$macro_box xMin] - $halo_dbu < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] + $halo_dbu && [$macro_box yMin] - $halo_dbu < [$box yMax]} {
      fail "cell [$inst getName] stands in the keep-out of [$macro getName]"
    }
  }
}

# Signal routing: the flow's layer setting, the ports and any wires at most Metal5.
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set channel [open flow/place.tcl]
set place_script [read $channel]
close $channel
if {![regexp -line {^set_routing_layers\s.*-signal\s+(\S+)-(\S+)} $place_script -> lowest highest]} {
  fail "the placement script sets no signal routing layers"
} elseif {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] > $top_level} {
  fail "signals may route on $highest, above $top_signal_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fail "net [$net getName] has wire on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# Utilization of the core by cells and macros.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
lassign $utilization_range least most
if {$utilization < $least || $utilization > $most} {
  fail "utilization [format %.1f $utilization]% outside $least to $most%"
}

# Supplies: every supply pin of every instance on a net.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# Scan: every flop a scan flop, with its enable driven from scan_en through buffers and
# pairs of inverters only.
set scan_source [[$block findITerm u_pad_scan_en/p2c] getNet]
proc from_scan_enable {net} {
  global scan_source scan_nets
  if {[info exists scan_nets($net)]} { return $scan_nets($net) }
  set inverted 0
  set start $net
  while {$net ne $scan_source} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [set scan_nets($start) none] }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_inv_} $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_buf_} $cell]} {
      return [set scan_nets($start) none]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return [set scan_nets($start) none] }
  }
  set scan_nets($start) [expr {$inverted ? "inverted" : "direct"}]
}
# A clock gate may take scan_en through logic (the root gate's test enable is scan_en or
# test_mode), as long as scan_en high forces its scan enable high. The cone is evaluated with
# scan_en at 1 and every other source unknown, from the cell functions in the Liberty file; a cell
# without a function there, or a cone deeper than eight gates or 200 cells with buffers and
# inverters, leaves the value unknown.
set liberty_text ""
proc cell_function {master pin} {
  global liberty_text platform liberty_functions
  if {[info exists liberty_functions($master/$pin)]} { return $liberty_functions($master/$pin) }
  if {$liberty_text eq ""} {
    set channel [open $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    set liberty_text [read $channel]
    close $channel
  }
  set function ""
  set start [string first "cell (\"$master\")" $liberty_text]
  if {$start < 0} { set start [string first "cell ($master)" $liberty_text] }
  if {$start >= 0} {
    set end [string first "\n  cell (" $liberty_text [expr {$start + 1}]]
    if {$end < 0} { set end [string length $liberty_text] }
    set body [string range $liberty_text $start $end]
    set at [string first "pin (\"$pin\")" $body]
    if {$at < 0} { set at [string first "pin ($pin)" $body] }
    if {$at >= 0 && [regexp {function\s*:\s*"([^"]*)"} [string range $body $at end] -> found]} {
      set function $found
    }
  }
  return [set liberty_functions($master/$pin) $function]
}
proc value_with_scan {net depth {cells 0}} {
  global scan_source
  if {$net eq $scan_source} { return 1 }
  if {$depth > 8 || $cells > 200} { return x }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { return x }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set function [cell_function $master [[$driver getMTerm] getName]]
  if {$function eq ""} { return x }
  set expression [string map {* " && " + " || " ^ " ^ "} $function]
  set known {}
  set unknown {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getMTerm] getName]
    if {![regexp "\\m$name\\M" $function]} continue
    set input [$iterm getNet]
    set gate [expr {[regexp {^sg13g2_(buf|inv)_} $master] ? 0 : 1}]
    set value [expr {$input eq "NULL" ? "x" : [value_with_scan $input [expr {$depth + $gate}] [expr {$cells + 1}]]}]
    if {$value eq "x"} { lappend unknown $name } else { lappend known $name $value }
    regsub -all "\\m$name\\M" $expression "\$v($name)" expression
  }
  set results {}
  for {set pattern 0} {$pattern < (1 << [llength $unknown])} {incr pattern} {
    array unset v
    array set v $known
    set bit 0
    foreach name $unknown {
      set v($name) [expr {($pattern >> $bit) & 1}]
      incr bit
    }
    if {[catch {expr $expression} result]} { return x }
    lappend results [expr {$result ? 1 : 0}]
  }
  set results [lsort -unique $results]
  return [expr {[llength $results] == 1 ? $results : "x"}]
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfr} $master]} {
    fail "flop [$inst getName] is no scan flop ($master)"
  } elseif {[regexp {^sg13g2_sdf|^sg13g2_slgcp} $master]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName] has its scan enable off scan_en"
    } elseif {[from_scan_enable $net] ne "direct"} {
      if {![regexp {^sg13g2_slgcp} $master] || [value_with_scan $net 0] ne "1"} {
        fail "[$inst getName] has its scan enable off scan_en"
      }
    }
  }
}

puts "floorplan check: utilization [format %.1f $utilization]%, [llength $macros] macros, [llength $failures] failures"
foreach text [lrange $failures 0 49] {
  puts "FAIL $text"
}
if {[llength $failures]} {
  error "floorplan check failed: [llength $failures] failures"
}
puts "floorplan check passed"
