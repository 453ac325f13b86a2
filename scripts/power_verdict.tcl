# Power table of the three workloads and the verdict on the specification's power targets
# Arguments: result folder, idle limit and half-load limit in percent, least share of registers annotated

lassign $argv result_dir idle_max_pct half_max_pct register_min_pct
set workloads {idle half_load full_load}
set memories {}
foreach bank {0 1 2 3 4 5 6 7} {
  lappend memories u_core/u_bank$bank/u_macro
}
lappend memories u_core/u_sq_mem/u_macro u_core/u_prp_mem/u_macro u_core/u_cq_mem/u_macro

set misses {}
set figures [dict create]

# results of each workload
foreach workload $workloads {
  set file $result_dir/$workload.result
  if {![file exists $file]} {
    lappend misses "$workload has no result"
    continue
  }
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set key [lindex $line 0]
    switch -- $key {
      error {
        lappend misses "$workload: [lrange $line 1 end]"
      }
      design_power {
        # total, sequential, combinational, clock, macro, pad: internal, switching, leakage, total each
        set values [lrange $line 1 end]
        if {[llength $values] != 24} {
          lappend misses "$workload: power groups not read"
          continue
        }
        foreach column {0 1 2 3} name {internal switching leakage total} {
          set sum 0.0
          foreach group {1 2 3} {
            set sum [expr {$sum + 1e3 * [lindex $values [expr {4 * $group + $column}]]}]
          }
          dict set figures $workload std_$name $sum
        }
        dict set figures $workload sram [expr {1e3 * [lindex $values 19]}]
        dict set figures $workload pads [expr {1e3 * [lindex $values 23]}]
        dict set figures $workload total [expr {1e3 * [lindex $values 3]}]
        dict set figures $workload core [expr {[dict get $figures $workload std_total] + [dict get $figures $workload sram]}]
      }
      memory_enable {
        dict set figures $workload enable,[lindex $line 1] [lrange $line 2 3]
      }
      unit_power {
        dict set figures $workload unit,[lrange $line 1 end-1] [expr {1e3 * [lindex $line end]}]
      }
      default {
        dict set figures $workload $key [lrange $line 1 end]
      }
    }
  }
  close $handle
  if {![dict exists $figures $workload total]} {
    lappend misses "$workload has no power figures"
  }
}

# Every register of the netlist is named after its RTL bit, so all of them should find
# their activity. The rest of the logic takes activity propagated from the registers.
foreach workload $workloads {
  if {![dict exists $figures $workload registers]} {
    continue
  }
  set registers [dict get $figures $workload registers]
  set annotated [dict get $figures $workload registers_annotated]
  set share [expr {$registers > 0 ? 100.0 * $annotated / $registers : 0.0}]
  dict set figures $workload register_share $share
  if {$share < $register_min_pct} {
    lappend misses [format "%s: %.1f%% of %d registers annotated, less than %s%%" $workload $share $registers $register_min_pct]
  }
}

# table in mW
puts [format "%-10s %9s %9s %9s %9s %9s %9s %9s %9s %7s" workload internal switching leakage std_cells sram pads core total ratio]
foreach workload $workloads {
  if {![dict exists $figures $workload total]} {
    puts [format "%-10s %s" $workload "no figures"]
    continue
  }
  set ratio "-"
  if {[dict exists $figures full_load total]} {
    if {$workload eq "idle"} {
      set ratio [format "%.1f%%" [expr {100.0 * [dict get $figures idle std_total] / [dict get $figures full_load std_total]}]]
    } elseif {$workload eq "half_load"} {
      set ratio [format "%.1f%%" [expr {100.0 * [dict get $figures half_load core] / [dict get $figures full_load core]}]]
    }
  }
  set row [list $workload]
  foreach key {std_internal std_switching std_leakage std_total sram pads core total} {
    lappend row [format "%.3f" [dict get $figures $workload $key]]
  }
  puts [format "%-10s %9s %9s %9s %9s %9s %9s %9s %9s %7s" {*}$row $ratio]
}
puts "power in mW; std_cells = internal + switching + leakage; core = std_cells + sram; ratio: idle std_cells, half_load core, against full_load"
foreach workload $workloads {
  if {[dict exists $figures $workload parasitics]} {
    set nets "-"
    if {[dict exists $figures $workload nets_annotated]} {
      lassign [dict get $figures $workload nets_annotated] driven total
      set nets [format "%d of %d (%.1f%%)" $driven $total [expr {100.0 * $driven / max($total, 1)}]]
    }
    puts [format "%-10s window %s ns, parasitics %s, registers annotated %.1f%%, nets driven from annotated pins %s" \
      $workload [dict get $figures $workload window_ns] [dict get $figures $workload parasitics] \
      [dict get $figures $workload register_share] $nets]
  }
}

# standard-cell power by unit
if {[dict exists $figures idle total] && [dict exists $figures full_load total]} {
  puts [format "%-36s %9s %9s" unit idle_mW full_mW]
  dict for {key value} [dict get $figures full_load] {
    if {[string match unit,* $key]} {
      set idle_value [expr {[dict exists $figures idle $key] ? [dict get $figures idle $key] : 0.0}]
      puts [format "%-36s %9.3f %9.3f" [string range $key 5 end] $idle_value $value]
    }
  }
}

# targets
set verdict {}
if {[dict exists $figures idle total] && [dict exists $figures full_load total]} {
  set idle_pct [expr {100.0 * [dict get $figures idle std_total] / [dict get $figures full_load std_total]}]
  lappend verdict [format "idle std cells %.1f%% of full load (max %s%%)" $idle_pct $idle_max_pct]
  if {$idle_pct > $idle_max_pct} {
    lappend misses [format "idle standard-cell power %.3f mW is %.1f%% of full load, more than %s%%" \
      [dict get $figures idle std_total] $idle_pct $idle_max_pct]
  }
}
if {[dict exists $figures half_load total] && [dict exists $figures full_load total]} {
  set half_pct [expr {100.0 * [dict get $figures half_load core] / [dict get $figures full_load core]}]
  lappend verdict [format "half-load core %.1f%% of full load (max %s%%)" $half_pct $half_max_pct]
  if {$half_pct > $half_max_pct} {
    lappend misses [format "half-load core power %.3f mW is %.1f%% of full load, more than %s%%" \
      [dict get $figures half_load core] $half_pct $half_max_pct]
  }
}

# every memory's chip enable low over the whole idle window
if {[dict exists $figures idle total]} {
  set enabled 0
  foreach memory $memories {
    if {![dict exists $figures idle enable,$memory]} {
      lappend misses "idle: no chip enable activity for $memory"
      incr enabled
      continue
    }
    lassign [dict get $figures idle enable,$memory] duty density
    if {$duty eq "unannotated"} {
      lappend misses "idle: chip enable of $memory has no activity from the run"
      incr enabled
    } elseif {$duty != 0 || $density != 0} {
      lappend misses "idle: chip enable of $memory high for a share $duty, $density toggles per ns"
      incr enabled
    }
  }
  lappend verdict "[expr {[llength $memories] - $enabled}] of [llength $memories] SRAMs never enabled at idle"
}

foreach workload $workloads {
  if {[dict exists $figures $workload parasitics] && [string match placement* [dict get $figures $workload parasitics]]} {
    lappend verdict "wires estimated from placement, not extracted"
    break
  }
}

foreach miss $misses {
  puts "power miss: $miss"
}
if {[llength $misses] == 0} {
  puts "POWER PASS [join $verdict {, }]"
  exit 0
}
puts "POWER FAIL [llength $misses] misses; [join $verdict {, }]"
exit 1
