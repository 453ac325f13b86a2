# Timing scenes of the stages from the clock tree on: both modes at the slow corner (setup
# and hold) and at the fast corner (hold). Needs views.tcl and a loaded design.

set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/bridge_chip_shift.sdc"}]
set capture_sdc [expr {[info exists ::env(CAPTURE_SDC)] ? $::env(CAPTURE_SDC) : "constraints/bridge_chip_capture.sdc"}]
set fast_corner fast_1p32V_m40C
set fast_io_corner fast_1p32V_3p6V_m40C
# The memories' fast view is characterized at -55 C; it is the nearest the kit has.
set fast_sram_corner fast_1p32V_m55C

set slow_libraries [list $platform/lib/sg13g2_stdcell_$corner.lib $platform/lib/sg13g2_io_$io_corner.lib]
set fast_libraries [list $platform/lib/sg13g2_stdcell_$fast_corner.lib $platform/lib/sg13g2_io_$fast_io_corner.lib]
foreach master $sram_masters {
  lappend slow_libraries $platform/lib/${master}_$corner.lib
  lappend fast_libraries $platform/lib/${master}_$fast_sram_corner.lib
}
foreach library $fast_libraries {
  read_liberty $library
}

# Constraints by mode. Capture joins the hold repair with shift: test mode runs the usb and pcie
# trees from core_clk, and the paths between trees into the crossings' synchronizers need
# delay there once scan enable is low.
proc read_modes {} {
  global func_sdc shift_sdc capture_sdc
  set_mode func
  read_checked_sdc $func_sdc
  set_mode shift
  read_checked_sdc $shift_sdc
  set_mode capture
  read_checked_sdc $capture_sdc
  set_mode func
}
read_modes

# Setup repair sees the functional scenes alone, since shift runs at 50 ns. The stages add
# shift and capture for hold repair, which the scan inputs and the links between trees need,
# and for their figures.
define_scene func_slow -mode func -liberty $slow_libraries
define_scene func_fast -mode func -liberty $fast_libraries
proc add_shift_scenes {} {
  global slow_libraries fast_libraries
  define_scene shift_slow -mode shift -liberty $slow_libraries
  define_scene shift_fast -mode shift -liberty $fast_libraries
  define_scene capture_slow -mode capture -liberty $slow_libraries
  define_scene capture_fast -mode capture -liberty $fast_libraries
}
if {![info exists functional_scenes_only]} {
  add_shift_scenes
}

# Worst and total slack by scene and clock, setup and hold, into PREFIX.scenes
proc report_scenes {prefix} {
  set report [open $prefix.scenes w]
  foreach scene {func_slow func_fast shift_slow shift_fast capture_slow capture_fast} {
    foreach delay {max min} {
      with_output_to_variable ends {report_checks -scenes $scene -path_delay $delay -group_path_count 100000 -format end}
      set worst {}
      set total {}
      set group ""
      foreach line [split $ends \n] {
        if {[regexp {group (\S+)$} $line -> group]} continue
        if {[regexp {([-0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack] && $group ne ""} {
          if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
          if {![dict exists $total $group]} { dict set total $group 0.0 }
          if {$slack < 0} { dict set total $group [expr {[dict get $total $group] + $slack}] }
        }
      }
      dict for {group slack} $worst {
        puts $report [format "%-10s %-5s %-12s wns %7.3f tns %9.3f" $scene [dict get {max setup min hold} $delay] $group $slack [dict get $total $group]]
      }
    }
  }
  close $report
}
