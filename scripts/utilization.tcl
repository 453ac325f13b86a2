# Cell, macro and core areas of the routed layout, and its utilization

# The core was sized for 52% of macros and placed cells, and the die rounded up to 10 um, so
# a core under 50% has room to spare. Over 70% of the free rows, routing and repair lose room.
proc limit {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set core_minimum [limit UTILIZATION_CORE_MIN 50.0]
set free_maximum [limit UTILIZATION_FREE_MAX 70.0]
set macro_count 11
set def_file [limit LAYOUT_DEF build/bridge_chip/final.def]
set report_file [limit UTILIZATION_REPORT build/layout_checks/utilization.rpt]

set failed [catch {
  source flow/views.tcl
  if {![file exists $def_file]} { error "missing $def_file" }
  read_def $def_file
  set block [ord::get_db_block]

  proc area {box} {
    expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}
  }
  proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
  }
  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
  }

  # cells by kind
  set kinds {filler tap_antenna clock_buffer clock_gate hold_delay buffer inverter tie logic}
  foreach kind $kinds {
    set count($kind) 0
    set cell_area($kind) 0.0
  }
  set macros 0
  set macro_area 0.0
  set macro_boxes {}
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + [master_area $master]}]
      lappend macro_boxes [$inst getBBox]
      continue
    }
    if {![string match CORE* [$master getType]]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
      continue
    }
    set net [output_net $inst]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} $name]} {
      set kind filler
    } elseif {[$master getType] in {CORE_WELLTAP CORE_ANTENNACELL} || [regexp {^sg13g2_antenna} $name]} {
      set kind tap_antenna
    } elseif {[regexp {^sg13g2_s?lgcp_} $name]} {
      set kind clock_gate
    } elseif {[regexp {^sg13g2_(buf|inv)_} $name] && $net ne "" && [$net getSigType] eq "CLOCK"} {
      set kind clock_buffer
    } elseif {[regexp {^sg13g2_dlygate} $name]} {
      set kind hold_delay
    } elseif {[regexp {^sg13g2_buf_} $name]} {
      set kind buffer
    } elseif {[regexp {^sg13g2_inv_} $name]} {
      set kind inverter
    } elseif {[regexp {^sg13g2_tie} $name]} {
      set kind tie
    } else {
      set kind logic
    }
    incr count($kind)
    set cell_area($kind) [expr {$cell_area($kind) + [master_area $master]}]
  }

  # Free area: the rows, which stop at each macro's halo, less hard placement blockages.
  set core_area [area [$block getCoreArea]]
  set row_area 0.0
  set row_boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [area $box]}]
    lappend row_boxes $box
  }
  set blocked_area 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set blocked [$blockage getBBox]
    foreach box $row_boxes {
      set dx [expr {min([$box xMax], [$blocked xMax]) - max([$box xMin], [$blocked xMin])}]
      set dy [expr {min([$box yMax], [$blocked yMax]) - max([$box yMin], [$blocked yMin])}]
      if {$dx > 0 && $dy > 0} {
        set blocked_area [expr {$blocked_area + [ord::dbu_to_microns $dx] * [ord::dbu_to_microns $dy]}]
      }
    }
  }
  set free_area [expr {$row_area - $blocked_area}]
  set halo_area [expr {$core_area - $macro_area - $row_area}]

  set placed_area 0.0
  set placed_count 0
  foreach kind $kinds {
    if {$kind eq "filler"} continue
    set placed_area [expr {$placed_area + $cell_area($kind)}]
    incr placed_count $count($kind)
  }
  set free_percent [expr {100.0 * $placed_area / $free_area}]
  set core_percent [expr {100.0 * ($placed_area + $macro_area) / $core_area}]

  # table
  set report [open $report_file w]
  foreach channel [list stdout $report] {
    puts $channel "utilization of $def_file"
    puts $channel [format "%-28s %8s %12s" kind cells "area um2"]
    foreach kind $kinds {
      puts $channel [format "%-28s %8d %12.0f" $kind $count($kind) $cell_area($kind)]
    }
    puts $channel [format "%-28s %8d %12.0f" "placed cells without filler" $placed_count $placed_area]
    puts $channel [format "%-28s %8d %12.0f" macros $macros $macro_area]
    puts $channel [format "%-28s %8s %12.0f" core "" $core_area]
    puts $channel [format "%-28s %8s %12.0f" "halo and cut rows" "" $halo_area]
    puts $channel [format "%-28s %8s %12.0f" "hard blockages on rows" "" $blocked_area]
    puts $channel [format "%-28s %8s %12.0f" "free rows" "" $free_area]
    puts $channel [format "%-28s %8s %11.1f%%" "cells over free rows" "" $free_percent]
    puts $channel [format "%-28s %8s %11.1f%%" "cells and macros over core" "" $core_percent]
  }
  close $report

  set faults {}
  if {$macros != $macro_count} { lappend faults "$macros macros, not $macro_count" }
  if {$placed_count == 0 || $free_area <= 0 || $core_area <= 0} { lappend faults "no placed cells or no rows" }
  if {$unplaced > 0} { lappend faults "$unplaced cells unplaced" }
  if {$free_percent > $free_maximum} { lappend faults "cells use [format %.1f $free_percent]% of the free rows, over $free_maximum%" }
  if {$core_percent < $core_minimum} { lappend faults "cells and macros use [format %.1f $core_percent]% of the core, under $core_minimum%" }
} message]

set figures "free rows [expr {[info exists free_percent] ? [format %.1f%% $free_percent] : "unknown"}] (max $free_maximum%), core [expr {[info exists core_percent] ? [format %.1f%% $core_percent] : "unknown"}] (min $core_minimum%)"
if {$failed} {
  puts "UTILIZATION FAIL $figures: [lindex [split $message \n] 0]"
  exit 1
}
if {[llength $faults]} {
  puts "UTILIZATION FAIL $figures: [join $faults {; }]"
  exit 1
}
puts "UTILIZATION PASS $figures, on $def_file"
