# Scan shift power table and the verdict on the specification's static drop per rail
# Arguments: result folder, drop limit in percent, full-load standard-cell and core power in mW

lassign $argv result_dir drop_max_pct full_std_mw full_core_mw
set windows {alternating pairs}
set corners {typ slow fast}
set expected_toggles {alternating 1.0 pairs 0.5}
set misses {}
set figures [dict create]
set sources [dict create]

# results of each window and corner
foreach window $windows {
  foreach corner $corners {
    set key $window,$corner
    set file $result_dir/$window.$corner.result
    if {![file exists $file]} {
      lappend misses "$key has no result"
      continue
    }
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      set values [lrange $line 1 end]
      switch -- [lindex $line 0] {
        error {
          lappend misses "$key: $values"
        }
        design_power {
          # total, sequential, combinational, clock, macro, pad: internal, switching, leakage, total each
          if {[llength $values] != 24 || ![string is double -strict [lindex $values 3]]} {
            lappend misses "$key: power groups not read"
            continue
          }
          set standard 0.0
          set standard_leakage 0.0
          foreach group {1 2 3} {
            set standard [expr {$standard + 1e3 * [lindex $values [expr {4 * $group + 3}]]}]
            set standard_leakage [expr {$standard_leakage + 1e3 * [lindex $values [expr {4 * $group + 2}]]}]
          }
          dict set figures $key sequential [expr {1e3 * [lindex $values 7]}]
          dict set figures $key combinational [expr {1e3 * [lindex $values 11]}]
          dict set figures $key clock [expr {1e3 * [lindex $values 15]}]
          dict set figures $key std $standard
          dict set figures $key sram [expr {1e3 * [lindex $values 19]}]
          dict set figures $key pads [expr {1e3 * [lindex $values 23]}]
          dict set figures $key core [expr {$standard + 1e3 * [lindex $values 19]}]
          dict set figures $key leakage [expr {$standard_leakage + 1e3 * [lindex $values 18]}]
        }
        pins_annotated - sequential_annotated - toggles_per_cycle - period_ns - supply_v {
          dict set figures $key [lindex $line 0] $values
        }
        grid_drop {
          # rail, mV, percent, nodes, worst instance, x, y
          dict set figures $key drop,[lindex $values 0] [lrange $values 1 end]
        }
        source {
          dict lappend sources $key $values
        }
      }
    }
    close $handle
    if {![dict exists $figures $key core]} {
      lappend misses "$key has no power figures"
      continue
    }

    # every pin and every flop output from the dump, at the window's own toggle rate
    foreach item {pins_annotated sequential_annotated toggles_per_cycle period_ns} {
      if {![dict exists $figures $key $item]} {
        lappend misses "$key: no $item line"
      }
    }
    if {[dict exists $figures $key pins_annotated]} {
      lassign [dict get $figures $key pins_annotated] annotated unannotated
      if {$annotated == 0 || $unannotated > 0.01 * ($annotated + $unannotated)} {
        lappend misses "$key: $annotated pins from the dump, $unannotated without"
      }
    }
    if {[dict exists $figures $key sequential_annotated]} {
      lassign [dict get $figures $key sequential_annotated] annotated total
      if {$total == 0 || $annotated < 0.99 * $total} {
        lappend misses "$key: $annotated of $total flop and latch outputs from the dump"
      }
    }
    if {[dict exists $figures $key toggles_per_cycle]} {
      set mean [lindex [dict get $figures $key toggles_per_cycle] 0]
      set expected [dict get $expected_toggles $window]
      if {abs($mean - $expected) > 0.05 * $expected} {
        lappend misses [format "%s: flops toggle %.3f times per shift cycle, %.1f expected" $key $mean $expected]
      }
    }
  }

  # drop at the typical corner
  foreach rail {VDD VSS} {
    if {[dict exists $figures $window,typ] && ![dict exists $figures $window,typ drop,$rail]} {
      lappend misses "$window,typ: no drop figure for $rail"
    }
  }
}

# table in mW
set period_ns 0
foreach key [dict keys $figures] {
  if {[dict exists $figures $key period_ns]} {
    set period_ns [lindex [dict get $figures $key period_ns] 0]
  }
}
set shift_mhz [expr {$period_ns > 0 ? 1e3 / $period_ns : 0.0}]
puts [format "%-12s %-5s %7s %9s %9s %9s %9s %9s %9s %9s %8s %8s %14s %14s" \
  window corner toggles sequential combin clock std_cells sram core pads std_ratio core_ratio VDD_drop VSS_drop]
foreach window $windows {
  foreach corner $corners {
    set key $window,$corner
    if {![dict exists $figures $key core]} {
      puts [format "%-12s %-5s %s" $window $corner "no figures"]
      continue
    }
    set row [list $window $corner [format "%.3f" [lindex [dict get $figures $key toggles_per_cycle] 0]]]
    foreach item {sequential combinational clock std sram core pads} {
      lappend row [format "%.2f" [dict get $figures $key $item]]
    }
    # full load is known at the typical corner only
    if {$corner eq "typ"} {
      lappend row [format "%.2f" [expr {[dict get $figures $key std] / $full_std_mw}]]
      lappend row [format "%.2f" [expr {[dict get $figures $key core] / $full_core_mw}]]
    } else {
      lappend row - -
    }
    foreach rail {VDD VSS} {
      if {[dict exists $figures $key drop,$rail]} {
        lassign [dict get $figures $key drop,$rail] millivolts percent
        lappend row [format "%.2f mV %.2f%%" $millivolts $percent]
      } else {
        lappend row "-"
      }
    }
    puts [format "%-12s %-5s %7s %9s %9s %9s %9s %9s %9s %9s %8s %8s %14s %14s" {*}$row]
  }
}
puts [format "shift clock %.1f MHz; power in mW; toggles: transitions of each flop output per shift cycle; std_cells = sequential + combinational + clock; core = std_cells + sram; pads draw from the I/O supplies and are left out of the drop; ratios at the typical corner against full load there (%s mW standard cells, %s mW core)" \
  $shift_mhz $full_std_mw $full_core_mw]
foreach window $windows {
  set key $window,typ
  if {[dict exists $sources $key]} {
    foreach source [dict get $sources $key] {
      lassign $source rail pad x y layer distance
      puts [format "%-12s source %s %s at (%.1f, %.1f) um on %s, %.0f um from the bond pad" $window $rail $pad $x $y $layer $distance]
    }
  }
  foreach rail {VDD VSS} {
    if {[dict exists $figures $key drop,$rail]} {
      lassign [dict get $figures $key drop,$rail] millivolts percent nodes instance x y
      puts [format "%-12s worst %s node of %d: %s at (%s, %s) um" $window $rail $nodes $instance $x $y]
    }
  }
}

# Static drop is linear in current. The highest shift clock keeps the worse rail inside the
# limit, with leakage taken as a fixed share of the drop.
set verdict {}
foreach window $windows {
  set key $window,typ
  foreach rail {VDD VSS} {
    if {![dict exists $figures $key drop,$rail]} {
      continue
    }
    set percent [lindex [dict get $figures $key drop,$rail] 1]
    set leakage_share [expr {[dict get $figures $key leakage] / [dict get $figures $key core]}]
    set dynamic_pct [expr {$percent * (1.0 - $leakage_share)}]
    set fixed_pct [expr {$percent * $leakage_share}]
    set highest_mhz [expr {$dynamic_pct > 0 ? $shift_mhz * ($drop_max_pct - $fixed_pct) / $dynamic_pct : 0.0}]
    lappend verdict [format "%s %s %.2f%% (highest shift clock %.1f MHz)" $window $rail $percent $highest_mhz]
    if {$percent > $drop_max_pct} {
      lappend misses [format "%s: %s drop %.2f%% at %.1f MHz, more than %s%%; at most %.1f MHz keeps it inside" \
        $window $rail $percent $shift_mhz $drop_max_pct $highest_mhz]
    }
  }
}

foreach miss $misses {
  puts "scan power miss: $miss"
}
if {[llength $misses] == 0} {
  puts "SCAN-POWER PASS static drop at most $drop_max_pct% per rail: [join $verdict {, }]"
  exit 0
}
puts "SCAN-POWER FAIL [llength $misses] misses; [join $verdict {, }]"
exit 1
