# Tables of the clock network's power from the results of scripts/clock_power.tcl
# usage: tclsh scripts/clock_power_table.tcl FOLDER WORKLOAD...

lassign $argv folder
set workloads [lrange $argv 1 end]
set domains {core_clk usb_clk pcie_clk pcie_tx_clk}
set levels {
  buffer_ungated "clock buffers ahead of every gate"
  root_gate      "root gate"
  unit_gate      "unit clock gates"
  register_gate  "register clock gates"
  buffer_gated   "clock buffers behind a gate"
  test_mux       "test clock muxes"
  other          "other cells on a clock"
  register_pins  "register clock pins"
  memory_pins    "memory clock pins (estimate)"
}

proc milliwatt {watts} {
  format %.3f [expr {1e3 * $watts}]
}

# every line of each result, which must end with its end line
foreach table {class_power level_power pad_power held branch_power} {
  set $table [dict create]
}
foreach workload $workloads {
  set file $folder/$workload.clock
  if {![file exists $file]} {
    puts "CLOCK-POWER FAIL missing $file"
    exit 1
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  if {[lsearch -exact $lines end] < 0} {
    puts "CLOCK-POWER FAIL $file has no end line"
    exit 1
  }
  foreach line $lines {
    switch -- [lindex $line 0] {
      class_power {
        lassign $line - class internal switching leakage count
        dict set class_power $workload $class [list $internal $switching $leakage]
      }
      level - sink {
        lassign $line - domain level internal switching leakage count
        dict set level_power $workload $domain $level [list [expr {$internal + $switching}] $leakage $count]
      }
      pad {
        lassign $line - domain name internal switching leakage
        dict set pad_power $workload $name [list $domain [expr {$internal + $switching}]]
      }
      held_clock_cells {
        lassign $line - internal switching
        dict set held $workload [expr {$internal + $switching}]
      }
      branch {
        lassign $line - root part kind unit internal switching leakage count
        if {![dict exists $branch_power $workload $root]} {
          dict set branch_power $workload $root [list $kind $unit 0.0 0.0 0 0]
        }
        lassign [dict get $branch_power $workload $root] kind unit cells pins cell_count pin_count
        if {$part eq "cells"} {
          set cells [expr {$cells + $internal + $switching}]
          set cell_count $count
        } else {
          set pins [expr {$pins + $internal}]
          set pin_count $count
        }
        dict set branch_power $workload $root [list $kind $unit $cells $pins $cell_count $pin_count]
      }
    }
  }
}

# by domain and level, dynamic power in mW
puts [format "%-32s %-12s %7s %s" level domain cells [join [lmap workload $workloads { format %10s $workload }] ""]]
set totals {}
foreach {level title} $levels {
  foreach domain $domains {
    set row {}
    set count 0
    set found 0
    foreach workload $workloads {
      if {[dict exists $level_power $workload $domain $level]} {
        lassign [dict get $level_power $workload $domain $level] power leakage count
        set found 1
      } else {
        set power 0.0
      }
      lappend row [format %10s [milliwatt $power]]
      dict set totals $workload $level [expr {[dict exists $totals $workload $level] ? [dict get $totals $workload $level] + $power : $power}]
    }
    if {$found} {
      puts [format "%-32s %-12s %7d %s" $title $domain $count [join $row ""]]
    }
  }
}

# the rows against the power check's classes
puts ""
foreach workload $workloads {
  set cells 0.0
  foreach level {buffer_ungated root_gate unit_gate register_gate buffer_gated test_mux other} {
    if {[dict exists $totals $workload $level]} {
      set cells [expr {$cells + [dict get $totals $workload $level]}]
    }
  }
  lassign [dict get $class_power $workload clock] internal switching
  set clock_class [expr {$internal + $switching}]
  set pins [expr {[dict exists $totals $workload register_pins] ? [dict get $totals $workload register_pins] : 0.0}]
  set memory [expr {[dict exists $totals $workload memory_pins] ? [dict get $totals $workload memory_pins] : 0.0}]
  lassign [dict get $class_power $workload sequential] internal switching
  set sequential [expr {$internal + $switching}]
  lassign [dict get $class_power $workload sram] internal switching
  set sram [expr {$internal + $switching}]
  set standard 0.0
  # Decap and fill cells leak, and the power check counts them with the standard cells. A
  # layout before routing has none, and so no fill class.
  foreach class {clock sequential combinational fill} {
    if {$class eq "fill" && ![dict exists $class_power $workload fill]} continue
    lassign [dict get $class_power $workload $class] internal switching leakage
    set standard [expr {$standard + $internal + $switching + $leakage}]
  }
  puts "$workload: clock cells [milliwatt $cells] mW against the clock class [milliwatt $clock_class] mW\
    (difference [format %.6f [expr {1e3 * ($cells - $clock_class)}]] mW); register clock pins [milliwatt $pins] of\
    sequential [milliwatt $sequential] mW; memory clock pins [milliwatt $memory] of SRAM [milliwatt $sram] mW;\
    clock network with its pins [milliwatt [expr {$cells + $pins + $memory}]] mW;\
    standard cells [milliwatt $standard] mW with leakage;\
    clock cells with the sinks' other pins held [milliwatt [dict get $held $workload]] mW"
}

# clock pads, which the pads group holds
puts ""
foreach workload $workloads {
  dict for {name values} [dict get $pad_power $workload] {
    lassign $values domain power
    puts "$workload: clock pad $name ($domain) [milliwatt $power] mW, pads group"
  }
}

# branches: each gate, mux or port at the head of a stretch of buffers, with the buffers
# below it and the clock pins that they drive
set first [lindex $workloads 0]
set rows {}
dict for {root values} [dict get $branch_power $first] {
  lassign $values kind unit cells pins cell_count pin_count
  lappend rows [list $root $kind $unit [expr {$cells + $pins}] $cell_count $pin_count]
}
puts ""
puts "branches by their power at $first, mW (cells and sink clock pins):"
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 24] {
  lassign $row root kind unit power cell_count pin_count
  set figures {}
  foreach workload $workloads {
    lassign [dict get $branch_power $workload $root] - - cells pins
    lappend figures "$workload [milliwatt $cells] + [milliwatt $pins]"
  }
  puts [format "  %-60s %-13s %-26s cells %4d sinks %5d  %s" $root $kind $unit $cell_count $pin_count [join $figures ", "]]
}
puts "CLOCK-POWER DONE"
