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
set units [dict create]
set roots [dict create]
set path_units [dict create]
set std_classes {clock sequential combinational fill}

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
      class_power {
        lassign [lrange $line 1 end] class internal switching leakage cells
        dict set figures $workload class,$class [list [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] $cells]
      }
      unit_class {
        lassign [lrange $line 1 end] unit class internal switching leakage cells
        dict set figures $workload unit_class,$unit,$class [list [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] $cells]
        dict set units $unit 1
      }
      path_class {
        lassign [lrange $line 1 end] unit class internal switching leakage cells
        dict set figures $workload path_class,$unit,$class [list [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] $cells]
        dict set path_units $unit 1
      }
      clock_root {
        lassign [lrange $line 1 end] root kind unit share internal switching leakage cells
        dict set figures $workload root,$root [list $kind $unit $share [expr {1e3 * ($internal + $switching + $leakage)}] $cells]
        dict set roots $root $kind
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

  # every section of the result must be there, and the classes must add up to the groups
  foreach key {corner parasitics sram_model window_ns registers registers_annotated end} {
    if {![dict exists $figures $workload $key]} {
      lappend misses "$workload: no $key in the result"
    }
  }
  # A netlist before placement has no fill cells, so that class may be absent.
  foreach class {clock sequential combinational sram pads} {
    if {![dict exists $figures $workload class,$class]} {
      lappend misses "$workload: no $class class in the result"
    }
  }
  if {[llength [dict keys [dict filter [dict get $figures $workload] key unit_class,*]]] == 0} {
    lappend misses "$workload: no breakdown by unit in the result"
  }
  if {[llength [dict keys [dict filter [dict get $figures $workload] key path_class,*]]] == 0} {
    lappend misses "$workload: no breakdown by instance path in the result"
  }
  if {[llength [dict keys [dict filter [dict get $figures $workload] key root,*]]] == 0} {
    lappend misses "$workload: no clock roots in the result"
  }
  if {[dict exists $figures $workload std_total]} {
    set class_sum 0.0
    foreach class $std_classes {
      if {[dict exists $figures $workload class,$class]} {
        lassign [dict get $figures $workload class,$class] internal switching leakage
        set class_sum [expr {$class_sum + $internal + $switching + $leakage}]
      }
    }
    set unit_sum 0.0
    dict for {key values} [dict filter [dict get $figures $workload] key unit_class,*] {
      if {[lindex [split $key ,] end] in $std_classes} {
        set unit_sum [expr {$unit_sum + [lindex $values 0] + [lindex $values 1] + [lindex $values 2]}]
      }
    }
    set path_sum 0.0
    dict for {key values} [dict filter [dict get $figures $workload] key path_class,*] {
      if {[lindex [split $key ,] end] in $std_classes} {
        set path_sum [expr {$path_sum + [lindex $values 0] + [lindex $values 1] + [lindex $values 2]}]
      }
    }
    set std_total [dict get $figures $workload std_total]
    foreach {name sum} [list classes $class_sum units $unit_sum "instance paths" $path_sum] {
      if {abs($sum - $std_total) > 0.01 * $std_total} {
        lappend misses [format "%s: standard-cell %s add up to %.3f mW, the groups to %.3f mW" $workload $name $sum $std_total]
      }
    }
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
set corner -
if {[dict exists $figures full_load corner]} {
  set corner [dict get $figures full_load corner]
}
foreach workload $workloads {
  if {[dict exists $figures $workload corner] && [dict get $figures $workload corner] ne $corner} {
    lappend misses "$workload: corner [dict get $figures $workload corner], full_load at $corner"
  }
}
puts "Power of the bench workloads at the $corner corner, in mW. SRAM figures rest on the SRAM Liberty model alone and are estimates."
puts ""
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
puts "std_cells = internal + switching + leakage; core = std_cells + sram (estimate); ratio: idle std_cells, half_load core, against full_load"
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

# Breakdown tables, only when every workload has its sections
set complete 1
foreach workload $workloads {
  if {![dict exists $figures $workload end] || ![dict exists $figures $workload total]} {
    set complete 0
  }
}
proc class_sum {workload class {columns {0 1 2}}} {
  global figures
  set sum 0.0
  if {[dict exists $figures $workload class,$class]} {
    foreach column $columns {
      set sum [expr {$sum + [lindex [dict get $figures $workload class,$class] $column]}]
    }
  }
  return $sum
}
proc unit_sum {workload unit classes {columns {0 1 2}}} {
  global figures
  set sum 0.0
  dict for {key values} [dict get $figures $workload] {
    lassign [split $key ,] kind key_unit key_class
    if {$kind ne "unit_class" || $key_class ni $classes} {
      continue
    }
    if {$key_unit ne $unit && ![string match $unit/* $key_unit]} {
      continue
    }
    foreach column $columns {
      set sum [expr {$sum + [lindex $values $column]}]
    }
  }
  return $sum
}

if {$complete} {
  set csv [open $result_dir/power_breakdown.csv w]
  puts $csv "# power by unit and class at $corner in mW, from power_verdict.tcl; sram is an estimate from its Liberty model alone"
  puts $csv "workload,unit,class,internal,switching,leakage,cells"
  foreach workload $workloads {
    dict for {key values} [dict get $figures $workload] {
      lassign [split $key ,] kind unit class
      if {$kind eq "unit_class"} {
        puts $csv [format "%s,%s,%s,%.4f,%.4f,%.4f,%d" $workload $unit $class {*}$values]
      }
    }
  }
  close $csv

  # by class
  puts ""
  puts "Power by class at $corner, mW (internal + switching; leakage on its own rows)"
  puts [format "%-34s %10s %10s %10s" class idle half_load full_load]
  foreach {class label} {clock "clock tree (buffers, gates, clock nets)" sequential "sequential (flops, latches)" combinational combinational sram "SRAM macros (estimate)" pads pads} {
    set row [list $label]
    foreach workload $workloads {
      lappend row [format %.3f [class_sum $workload $class {0 1}]]
    }
    puts [format "%-34s %10s %10s %10s" {*}$row]
  }
  foreach {label classes} [list "leakage, standard cells" $std_classes "leakage, SRAM macros (estimate)" sram "leakage, pads" pads] {
    set row [list $label]
    foreach workload $workloads {
      set sum 0.0
      foreach class $classes {
        set sum [expr {$sum + [class_sum $workload $class 2]}]
      }
      lappend row [format %.3f $sum]
    }
    puts [format "%-34s %10s %10s %10s" {*}$row]
  }
  puts ""
  puts [format "%-34s %10s %10s %10s" "standard cells by component" idle half_load full_load]
  foreach column {0 1 2} label {internal switching leakage} {
    set row [list $label]
    foreach workload $workloads {
      set sum 0.0
      foreach class $std_classes {
        set sum [expr {$sum + [class_sum $workload $class $column]}]
      }
      lappend row [format %.3f $sum]
    }
    puts [format "%-34s %10s %10s %10s" {*}$row]
  }

  # by unit: the units under bridge_core with their sub-units, the clock-tree cells of a
  # unit's own gate in that gate's row
  set unit_rows {}
  foreach unit [dict keys $units] {
    set top [lindex [split $unit /] 0]
    if {$top ni $unit_rows} {
      lappend unit_rows $top
    }
  }
  set order {}
  foreach unit $unit_rows {
    lappend order [list $unit [unit_sum full_load $unit $std_classes]]
  }
  set order [lsort -real -decreasing -index 1 $order]
  puts ""
  puts "Standard-cell power by unit at $corner, mW, clock-tree and repair cells counted with the unit that they drive (sub-units indented; the unit row includes them)"
  puts [format "%-40s %10s %10s %10s %9s %9s" unit idle half_load full_load idle/full half/full]
  foreach entry $order {
    set unit [lindex $entry 0]
    set subs {}
    foreach key [dict keys $units] {
      if {[string match $unit/* $key]} {
        lappend subs [list $key [unit_sum full_load $key $std_classes]]
      }
    }
    set rows [list $unit]
    foreach sub [lsort -real -decreasing -index 1 $subs] {
      lappend rows [lindex $sub 0]
    }
    foreach row_unit $rows {
      set label [expr {$row_unit eq $unit ? $unit : "  [lindex [split $row_unit /] end]"}]
      set values {}
      foreach workload $workloads {
        lappend values [unit_sum $workload $row_unit $std_classes]
      }
      lassign $values idle half full
      set idle_share [expr {$full > 0 ? [format "%.0f%%" [expr {100.0 * $idle / $full}]] : "-"}]
      set half_share [expr {$full > 0 ? [format "%.0f%%" [expr {100.0 * $half / $full}]] : "-"}]
      puts [format "%-40s %10.3f %10.3f %10.3f %9s %9s" $label $idle $half $full $idle_share $half_share]
    }
  }

  # by instance path alone: the units below bridge_core, and every other cell (clock tree and
  # repair buffers, the unit gate enable registers, pads) as top level
  proc path_sum {workload unit classes {columns {0 1 2}}} {
    global figures
    set sum 0.0
    foreach class $classes {
      if {[dict exists $figures $workload path_class,$unit,$class]} {
        foreach column $columns {
          set sum [expr {$sum + [lindex [dict get $figures $workload path_class,$unit,$class] $column]}]
        }
      }
    }
    return $sum
  }
  set path_order {}
  foreach unit [dict keys $path_units] {
    lappend path_order [list $unit [path_sum full_load $unit $std_classes]]
  }
  puts ""
  puts "Standard-cell power by instance path at $corner, mW (u_core/<unit>; all other cells as top_level)"
  puts [format "%-30s %9s %9s %9s %9s %9s   %s" unit idle half_load full_load idle/full half/full "clock tree share idle/half/full"]
  foreach entry [lsort -real -decreasing -index 1 $path_order] {
    set unit [lindex $entry 0]
    set values {}
    set clocks {}
    foreach workload $workloads {
      lappend values [path_sum $workload $unit $std_classes]
      lappend clocks [format %.3f [path_sum $workload $unit clock]]
    }
    lassign $values idle half full
    set idle_share [expr {$full > 0 ? [format "%.0f%%" [expr {100.0 * $idle / $full}]] : "-"}]
    set half_share [expr {$full > 0 ? [format "%.0f%%" [expr {100.0 * $half / $full}]] : "-"}]
    puts [format "%-30s %9.3f %9.3f %9.3f %9s %9s   %s" $unit $idle $half $full $idle_share $half_share [join $clocks /]]
  }

  # unit by class for each workload
  foreach workload $workloads {
    puts ""
    puts "Standard-cell power of $workload by unit and class at $corner, mW"
    puts [format "%-30s %9s %9s %9s %9s %9s %9s" unit clock sequential combin leakage total sram_est]
    foreach entry $order {
      set unit [lindex $entry 0]
      set row [list $unit]
      foreach class {clock sequential combinational} {
        lappend row [format %.3f [unit_sum $workload $unit $class {0 1}]]
      }
      lappend row [format %.3f [unit_sum $workload $unit $std_classes 2]]
      lappend row [format %.3f [unit_sum $workload $unit $std_classes]]
      set sram [unit_sum $workload $unit sram]
      lappend row [expr {$sram > 0 ? [format %.3f $sram] : "-"}]
      puts [format "%-30s %9s %9s %9s %9s %9s %9s" {*}$row]
    }
  }

  # clock roots: each root with the cells below it down to the next gate
  puts ""
  puts "Clock trees by root at $corner, mW (root cell and the buffers below it down to the next gate); open: share of core_clk edges passed"
  puts [format "%-52s %9s %9s %9s %9s %9s %9s %6s" root idle_open half_open full_open idle half_load full_load cells]
  foreach kind {free_root unit_gate register_gate} {
    set sums {}
    set cells 0
    foreach workload $workloads {
      set sum 0.0
      dict for {root root_kind} $roots {
        if {$root_kind eq $kind && [dict exists $figures $workload root,$root]} {
          set sum [expr {$sum + [lindex [dict get $figures $workload root,$root] 3]}]
          if {$workload eq "full_load"} {
            incr cells [lindex [dict get $figures $workload root,$root] 4]
          }
        }
      }
      lappend sums [format %.3f $sum]
    }
    set count [llength [dict keys [dict filter $roots value $kind]]]
    puts [format "%-52s %9s %9s %9s %9s %9s %9s %6s" "all $count ${kind}s" - - - {*}$sums $cells]
  }
  set listed {}
  dict for {root kind} $roots {
    if {$kind ne "register_gate"} {
      lappend listed [list $root 1e9]
    } elseif {[dict exists $figures half_load root,$root]} {
      lappend listed [list $root [lindex [dict get $figures half_load root,$root] 3]]
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $listed] 0 19] {
    set root [lindex $entry 0]
    set row [list $root]
    foreach workload $workloads {
      lappend row [expr {[dict exists $figures $workload root,$root] ? [lindex [dict get $figures $workload root,$root] 2] : "-"}]
    }
    foreach workload $workloads {
      lappend row [expr {[dict exists $figures $workload root,$root] ? [format %.3f [lindex [dict get $figures $workload root,$root] 3]] : "-"}]
    }
    lappend row [lindex [dict get $figures full_load root,$root] 4]
    puts [format "%-52s %9s %9s %9s %9s %9s %9s %6s" {*}$row]
  }
  puts "(free roots and unit gates, then the register gates with the most half-load power)"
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
