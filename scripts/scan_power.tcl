# Power of the routed chip in scan shift from the shift simulation's activity, and the static
# drop of each core rail at that power

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(SCAN_POWER_CORNER)
set window $::env(SCAN_POWER_WINDOW)
set activity_file $::env(SCAN_POWER_VCD)
set scope $::env(SCAN_POWER_SCOPE)
set result_file $::env(SCAN_POWER_RESULT)
set grid_dir $::env(SCAN_POWER_GRID_DIR)
set shift_period_ns $::env(SCAN_POWER_PERIOD_NS)
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# views of the corner
switch -- $corner {
  typ {
    set cell_corner typ_1p20V_25C
    set pad_corner typ_1p2V_3p3V_25C
    set sram_corner typ_1p20V_25C
    set supply 1.2
  }
  slow {
    set cell_corner slow_1p08V_125C
    set pad_corner slow_1p08V_3p0V_125C
    set sram_corner slow_1p08V_125C
    set supply 1.08
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set pad_corner fast_1p32V_3p6V_m40C
    set sram_corner fast_1p32V_m55C
    set supply 1.32
  }
  default {
    error "corner $corner not known (typ, slow or fast)"
  }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# routed layout with its grid, extracted wires, shift constraints
read_def $::env(SCAN_POWER_DEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_POWER_SDC)
read_spef $::env(SCAN_POWER_SPEF)

# activity of the shift window, pin by pin
read_vcd -scope $scope $activity_file
with_output_to_variable annotation { report_activity_annotation }
set pins_from_activity 0
set pins_without_activity 0
regexp -line {^vcd\s+(\d+)} $annotation -> pins_from_activity
regexp -line {^unannotated\s+(\d+)} $annotation -> pins_without_activity
puts $annotation

# Toggle rate of the chain: transitions per shift cycle at the output of every flop and latch
set sequential 0
set sequential_annotated 0
set toggle_sum 0.0
set toggle_min 1e9
set toggle_max 0.0
foreach inst [get_cells -filter "ref_name =~ sg13g2_sdf* || ref_name =~ sg13g2_dll* || ref_name =~ sg13g2_dlh*"] {
  incr sequential
  foreach pin [get_pins -of_objects $inst -filter "lib_pin_name == Q"] {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "vcd"} {
      continue
    }
    incr sequential_annotated
    set toggles [expr {$density * $shift_period_ns * 1e-9}]
    set toggle_sum [expr {$toggle_sum + $toggles}]
    set toggle_min [expr {min($toggle_min, $toggles)}]
    set toggle_max [expr {max($toggle_max, $toggles)}]
  }
}
set toggle_mean [expr {$sequential_annotated > 0 ? $toggle_sum / $sequential_annotated : 0.0}]
puts [format "sequential outputs annotated %d of %d cells, toggles per shift cycle mean %.3f, min %.3f, max %.3f" \
  $sequential_annotated $sequential $toggle_mean $toggle_min $toggle_max]

# power by group: total, sequential, combinational, clock, macro, pad (internal, switching, leakage, total each)
report_power
set groups [sta::design_power [sta::cmd_scene]]

set result [open $result_file w]
puts $result "window $window"
puts $result "corner $corner"
puts $result "supply_v $supply"
puts $result "period_ns $shift_period_ns"
puts $result "pins_annotated $pins_from_activity $pins_without_activity"
puts $result "sequential_annotated $sequential_annotated $sequential"
puts $result "toggles_per_cycle $toggle_mean $toggle_min $toggle_max"
puts $result "design_power $groups"
close $result

if {$grid_dir eq ""} {
  exit
}

# Static drop. The I/O cells draw their power from the separate I/O supplies, so they take
# none from the core rails here.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}

# Each core supply pad feeds the core grid where the pad ring joins the core ring nearest to
# it. The joins are the straps of a rail that reach out past the outer core ring to the I/O
# cells. The pad ring's own rails are not modelled, so a pad is one source at one join.
proc ring_box {net} {
  set box {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "RING"} {
        continue
      }
      set edges [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      if {$box eq ""} {
        set box $edges
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$wire xMin])}] [expr {min($y0, [$wire yMin])}] \
          [expr {max($x1, [$wire xMax])}] [expr {max($y1, [$wire yMax])}]]
      }
    }
  }
  return $box
}

proc ring_joins {net box} {
  lassign $box x0 y0 x1 y1
  set joins {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} {
        continue
      }
      set width [expr {min([$wire getDX], [$wire getDY])}]
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      set layer [[$wire getTechLayer] getName]
      if {[$wire xMin] < $x0 && [$wire xMax] > $x0} {
        lappend joins [list [expr {[$wire xMin] + $width / 2}] $y $width $layer]
      } elseif {[$wire xMax] > $x1 && [$wire xMin] < $x1} {
        lappend joins [list [expr {[$wire xMax] - $width / 2}] $y $width $layer]
      } elseif {[$wire yMin] < $y0 && [$wire yMax] > $y0} {
        lappend joins [list $x [expr {[$wire yMin] + $width / 2}] $width $layer]
      } elseif {[$wire yMax] > $y1 && [$wire yMin] < $y1} {
        lappend joins [list $x [expr {[$wire yMax] - $width / 2}] $width $layer]
      }
    }
  }
  return $joins
}

# supply pads of a rail: the bond pads on the net, each over its I/O cell
proc supply_pads {net} {
  set pads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "COVER"} {
      continue
    }
    set box [$inst getBBox]
    lappend pads [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $pads
}

set microns [$block getDbUnitsPerMicron]
lassign [ring_box [$block findNet VDD]] x0 y0 x1 y1
lassign [ring_box [$block findNet VSS]] ground_x0 ground_y0 ground_x1 ground_y1
set outer_ring [list [expr {min($x0, $ground_x0)}] [expr {min($y0, $ground_y0)}] [expr {max($x1, $ground_x1)}] [expr {max($y1, $ground_y1)}]]
set result [open $result_file a]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set joins [ring_joins $net $outer_ring]
  set pads [supply_pads $net]
  puts $result "grid_joins $net_name [llength $joins]"
  if {[llength $joins] == 0 || [llength $pads] == 0} {
    puts $result "error $net_name: [llength $pads] supply pads, [llength $joins] joins of the pad ring to the core ring"
    continue
  }

  # nearest join of each pad, by its distance along the ring
  set source_file $grid_dir/$window.$net_name.sources
  set handle [open $source_file w]
  foreach pad $pads {
    lassign $pad pad_name pad_x pad_y
    set best {}
    set best_distance 0
    foreach join $joins {
      lassign $join x y width layer
      set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $join
        set best_distance $distance
      }
    }
    lassign $best x y width layer
    puts $handle [format "%.3f, %.3f, %.3f, %.3f" [expr {double($x) / $microns}] [expr {double($y) / $microns}] \
      [expr {double($width) / $microns}] $supply]
    puts $result [format "source %s %s %.1f %.1f %s %.1f" $net_name $pad_name [expr {double($x) / $microns}] \
      [expr {double($y) / $microns}] $layer [expr {double($best_distance) / $microns}]]
  }
  close $handle

  # The solver takes the voltage of the sources in the file as the rail's own and gives each
  # node's voltage below it. Both rails are fed at the supply voltage, so a VSS node's figure
  # below it is its rise above ground.
  set voltage_file $grid_dir/$window.$net_name.voltage
  set_pdnsim_net_voltage -net $net_name -voltage $supply
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file

  # worst node of the core's own cells and memories
  set handle [open $voltage_file]
  gets $handle
  set worst ""
  set worst_drop -1.0
  set nodes 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst_name terminal layer x y voltage
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [string match PAD* [[$inst getMaster] getType]] || [[$inst getMaster] getType] eq "COVER"} {
      continue
    }
    incr nodes
    set drop [expr {$supply - $voltage}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $inst_name $x $y]
    }
  }
  close $handle
  puts $result [format "grid_drop %s %.4f %.3f %d %s" $net_name [expr {1e3 * $worst_drop}] \
    [expr {100.0 * $worst_drop / $supply}] $nodes $worst]
}
close $result
