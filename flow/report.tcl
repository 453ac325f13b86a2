# Stage figures: cells, utilization, and setup and hold per clock

proc report_stage {prefix} {
  set worst {}
  set total {}
  set block [ord::get_db_block]
  set cells 0
  set buffers 0
  set inverters 0
  set logic_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isPad] || [$master getType] ne "CORE"} continue
    incr cells
    set logic_area [expr {$logic_area + $area}]
    if {[regexp {^sg13g2_(buf|tie|dlygate)} [$master getName]]} {
      incr buffers
    } elseif {[regexp {^sg13g2_inv_} [$master getName]]} {
      incr inverters
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set report [open $prefix.figures w]
  puts $report "cells $cells"
  puts $report "buffers_ties_delays $buffers"
  puts $report "inverters $inverters"
  puts $report "cells_without_buffers_ties [expr {$cells - $buffers}]"
  puts $report "cell_area_um2 [format %.0f $logic_area]"
  puts $report "utilization_pct [format %.1f [expr {100.0 * ($logic_area + $macro_area) / $core_area}]]"
  foreach clock [all_clocks] {
    group_path -name [get_name $clock] -to $clock
  }
  foreach delay {max min} {
    with_output_to_variable ends {report_checks -path_delay $delay -group_path_count 100000 -format end}
    set group ""
    foreach line [split $ends \n] {
      if {[regexp {group (\S+)$} $line -> group]} continue
      if {[regexp {([-0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack] && $group ne ""} {
        if {![dict exists $worst $delay $group]} {
          dict set worst $delay $group $slack
          dict set total $delay $group 0.0
        }
        if {$slack < [dict get $worst $delay $group]} { dict set worst $delay $group $slack }
        if {$slack < 0} { dict set total $delay $group [expr {[dict get $total $delay $group] + $slack}] }
      }
    }
  }
  set kind {max setup min hold}
  dict for {delay groups} $worst {
    dict for {group slack} $groups {
      puts $report "[dict get $kind $delay] $group wns [format %.3f $slack] tns [format %.3f [dict get $total $delay $group]]"
    }
  }
  close $report
  report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 3 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 3 -digits 3 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
}
