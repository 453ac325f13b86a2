# Power of one bench workload at the typical corner, from the RTL run's activity

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set workload $::env(POWER_WORKLOAD)
set activity_file $::env(POWER_ACTIVITY)
set result_file $::env(POWER_RESULT)
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set def $::env(POWER_DEF)
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# typical views
set corner typ_1p20V_25C
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_${corner}.lib
}

# The routed netlist takes its extracted parasitics. A placed DEF, for development
# before routing, takes wire estimates from its placement. A netlist alone (synthesis)
# takes the standard-cell library's default wire load and ideal clocks, for comparing
# RTL versions before layout.
if {$spef ne ""} {
  set ::clock_tree_built 1
  read_verilog $netlist
  link_design bridge_chip
  read_sdc $::env(POWER_SDC)
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {$def ne ""} {
  set ::clock_tree_built 1
  read_def $def
  read_sdc $::env(POWER_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate ([file tail $def])"
} else {
  set ::clock_tree_built 0
  read_verilog $netlist
  link_design bridge_chip
  read_sdc $::env(POWER_SDC)
  set parasitics "library wire load, no placement ([file tail $netlist])"
}

# activity of the RTL run, by the RTL name of each bit
set activity [dict create]
set window_ns 0
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^# window_ns (\S+)} $line -> window_ns]} {
    continue
  }
  lassign $line name duty density
  dict set activity $name [list $duty $density]
}
close $handle

# Netlist names keep generate scopes as dots, RTL scopes are all slashes. A register
# instance is its RTL bit with the synthesis cell type appended.
proc rtl_key {name} {
  set name [string map {\\ {} . /} $name]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

proc annotate {pin key} {
  global activity annotated driven_nets
  lassign [dict get $activity $key] duty density
  sta::set_power_pin_activity $pin [expr {$density * 1e9}] $duty
  dict set annotated [get_full_name $pin] $key
  set net [$pin net]
  if {[$pin is_driver] && $net ne "NULL"} {
    dict set driven_nets [get_full_name $net] 1
  }
}

# Registers: the Q pin of every flop and latch that has an RTL bit. Hard cells
# (pads, clock gates, muxes, memories) by their own pin names, ports by name.
set annotated [dict create]
set driven_nets [dict create]
set registers 0
set registers_annotated 0
set register_misses {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL" || $lib_cell eq ""} {
    continue
  }
  set key [rtl_key $name]
  set is_register [regexp {\$_[A-Z0-9_]+_$} $name]
  if {$is_register} {
    incr registers
  }
  set pin_iterator [$inst pin_iterator]
  while {[$pin_iterator has_next]} {
    set pin [$pin_iterator next]
    set port [get_property $pin lib_pin_name]
    if {$is_register} {
      if {[get_property $pin direction] eq "output" && [dict exists $activity $key]} {
        annotate $pin $key
        incr registers_annotated
      }
    } elseif {[dict exists $activity $key/$port]} {
      annotate $pin $key/$port
    }
  }
  $pin_iterator finish
  if {$is_register && ![dict exists $activity $key] && [llength $register_misses] < 20} {
    lappend register_misses $key
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    annotate [sta::get_port_pin $port] $name
  }
}

# Nets that keep an RTL name give their driver that name's activity.
foreach net [get_nets *] {
  set key [rtl_key [get_full_name $net]]
  if {![dict exists $activity $key]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![dict exists $annotated [get_full_name $pin]]} {
      annotate $pin $key
    }
  }
}

# Tie cells are constants. Left alone, the timer gives their outputs the default input
# activity, and every buffer and reset pin behind them toggles in the figures.
set ties 0
foreach inst [get_cells -quiet -filter "ref_name =~ sg13g2_tie*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set high [expr {[get_property $pin lib_pin_name] eq "L_HI"}]
    sta::set_power_pin_activity $pin 0.0 [expr {$high ? 1.0 : 0.0}]
    incr ties
  }
}

puts "activity of $workload: [dict size $activity] RTL bits over $window_ns ns"
puts "tie outputs held constant: $ties"
set nets [llength [get_nets *]]
puts "annotated: [dict size $annotated] pins, registers $registers_annotated of $registers, nets $nets"
puts "nets driven from annotated pins: [dict size $driven_nets] of $nets"
foreach miss $register_misses {
  puts "register without RTL activity: $miss"
}

# The chip enable of every memory, straight from the RTL run
set memories {}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set pin_name [get_full_name $inst]/A_MEN
  set pin [get_pins $pin_name]
  set key [rtl_key [get_full_name $inst]]/A_MEN
  if {[dict exists $annotated [get_full_name $pin]]} {
    lassign [dict get $activity $key] duty density
    lappend memories [list [rtl_key [get_full_name $inst]] $duty $density]
  } else {
    lappend memories [list [rtl_key [get_full_name $inst]] unannotated unannotated]
  }
}

# power by group, in mW
report_power
set groups [sta::design_power [sta::cmd_scene]]
puts "design_power: $groups"


# Unit of every leaf instance. Registers, clock gates and macros keep their RTL path, and
# their unit is the instance below u_core with its sub-unit, if any. Cells that synthesis or
# layout named afresh take the unit of the nearest register, macro or gate that their output
# reaches, or else of the cell that drives them.
proc path_unit {key} {
  set parts [split $key /]
  if {[string match u_pad_* [lindex $parts 0]] || [string match IO_BOND_* [lindex $parts 0]]} {
    return pads
  }
  if {[lindex $parts 0] ne "u_core" || [llength $parts] < 3} {
    return ""
  }
  set unit [lindex $parts 1]
  if {[llength $parts] > 3 && [string match u_* [lindex $parts 2]]} {
    return $unit/[lindex $parts 2]
  }
  return $unit
}

proc driver_instances {pin} {
  set drivers {}
  set net [$pin net]
  if {$net eq "NULL"} {
    return $drivers
  }
  set net_pins [$net pin_iterator]
  while {[$net_pins has_next]} {
    set other [$net_pins next]
    if {[$other is_driver] && ![$other is_top_level_port]} {
      lappend drivers [$other instance]
    }
  }
  $net_pins finish
  return $drivers
}

set unit_of [dict create]
set leaves {}
set queue {}
foreach inst [get_cells *] {
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL" || $lib_cell eq ""} {
    continue
  }
  lappend leaves $inst
  set unit [path_unit [rtl_key [get_full_name $inst]]]
  if {[regexp {^sg13g2_(fill|decap|antenna)} [get_property $inst ref_name]]} {
    set unit fill
  }
  if {$unit ne ""} {
    dict set unit_of [get_full_name $inst] $unit
    if {$unit ne "pads" && $unit ne "fill"} {
      lappend queue $inst
    }
  }
}

# backward from the named cells, level by level
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_of [get_full_name $inst]]
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      foreach driver [driver_instances $pin] {
        set name [get_full_name $driver]
        if {![dict exists $unit_of $name]} {
          dict set unit_of $name $unit
          lappend next $driver
        }
      }
    }
    $pins finish
  }
  set queue $next
}

# forward from the drivers for what reaches no named cell
set changed 1
while {$changed} {
  set changed 0
  foreach inst $leaves {
    set name [get_full_name $inst]
    if {[dict exists $unit_of $name]} {
      continue
    }
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      foreach driver [driver_instances $pin] {
        set driver_name [get_full_name $driver]
        if {[dict exists $unit_of $driver_name] && [dict get $unit_of $driver_name] ne "pads"} {
          dict set unit_of $name [dict get $unit_of $driver_name]
          set changed 1
          break
        }
      }
      if {[dict exists $unit_of $name]} {
        break
      }
    }
    $pins finish
  }
}

# Class of every leaf instance, as the power groups above take it: macros, pads, cells with
# an output in a clock network, cells with a register, the rest.
proc cell_class {inst} {
  set cell [get_property $inst ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    return sram
  }
  if {[string match sg13g2_IOPad* $cell]} {
    return pads
  }
  if {[regexp {^sg13g2_(fill|decap|antenna)} $cell]} {
    return fill
  }
  set pins [$inst pin_iterator]
  set clock 0
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
      set clock 1
    }
  }
  $pins finish
  if {$clock} {
    return clock
  }
  if {[regexp {^sg13g2_(s?df|dl[hl])} $cell]} {
    return sequential
  }
  return combinational
}

# Clock root of a clock cell: itself if it gates or selects the clock, or else the first
# such cell (or a pad or port) above its chain of buffers and inverters. Each root keeps
# its kind (free_root for pads, ports and the test clock muxes; unit_gate for the gates at
# the top of bridge_core; register_gate for the rest) and the share of core_clk edges that
# pass it.
proc clock_root {inst} {
  global root_of root_info core_density
  set name [get_full_name $inst]
  if {[dict exists $root_of $name]} {
    return [dict get $root_of $name]
  }
  set lib_cell [$inst liberty_cell]
  set cell [get_property $inst ref_name]
  if {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
    set root ""
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[get_property $pin direction] eq "input"} {
        set drivers [driver_instances $pin]
        if {[llength $drivers] > 0} {
          set root [clock_root [lindex $drivers 0]]
        } else {
          set root "port:[get_full_name [$pin net]]"
          dict set root_info $root [list free_root 1]
        }
        break
      }
    }
    $pins finish
  } else {
    set root [rtl_key $name]
    if {[string match sg13g2_IOPad* $cell] || [string match sg13g2_mux* $cell]} {
      set kind free_root
    } elseif {[regexp {^u_core/u_[a-z]+_gate/} $root]} {
      set kind unit_gate
    } else {
      set kind register_gate
    }
    set share 1
    if {[string match sg13g2_*gcp* $cell]} {
      set share -
      set pins [$inst pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[get_property $pin direction] eq "output"} {
          set share [format %.4f [expr {[lindex [get_property $pin activity] 0] / $core_density}]]
          if {$kind eq "unit_gate"} {
            puts "gate output activity $root: [get_property $pin activity]"
          }
        }
      }
      $pins finish
    }
    dict set root_info $root [list $kind $share]
  }
  dict set root_of $name $root
  return $root
}

proc add_power {table_name key values} {
  upvar $table_name table
  if {![dict exists $table $key]} {
    dict set table $key {0.0 0.0 0.0 0}
  }
  lassign [dict get $table $key] internal switching leakage count
  lassign $values add_internal add_switching add_leakage
  dict set table $key [list [expr {$internal + $add_internal}] [expr {$switching + $add_switching}] \
    [expr {$leakage + $add_leakage}] [expr {$count + 1}]]
}

set core_density [expr {2.0 / ([get_property [get_clocks core_clk] period] * 1e-9)}]
set root_of [dict create]
set root_info [dict create]
set unit_class [dict create]
set path_class [dict create]
set class_power [dict create]
foreach class {clock sequential combinational sram pads} {
  dict set class_power $class {0.0 0.0 0.0 0}
}
set root_power [dict create]
set unassigned 0
foreach inst $leaves {
  set name [get_full_name $inst]
  set values [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
  set class [cell_class $inst]
  if {[dict exists $unit_of $name]} {
    set unit [dict get $unit_of $name]
  } else {
    set unit unassigned
    incr unassigned
  }
  add_power unit_class "$unit $class" $values
  set parts [split [rtl_key $name] /]
  set prefix_unit [expr {[lindex $parts 0] eq "u_core" && [llength $parts] > 2 ? [lindex $parts 1] : "top_level"}]
  add_power path_class "$prefix_unit $class" $values
  add_power class_power $class $values
  if {$class eq "clock"} {
    add_power root_power [clock_root $inst] $values
  }
}

set result [open $result_file w]
puts $result "workload $workload"
puts $result "corner $corner"
puts $result "parasitics $parasitics"
puts $result "sram_model liberty only"
puts $result "window_ns $window_ns"
puts $result "registers $registers"
puts $result "registers_annotated $registers_annotated"
puts $result "pins_annotated [dict size $annotated]"
puts $result "nets_annotated [dict size $driven_nets] $nets"
puts $result "design_power $groups"
foreach memory $memories {
  puts $result "memory_enable $memory"
}
dict for {class values} $class_power {
  puts $result "class_power $class $values"
}
dict for {key values} $unit_class {
  puts $result "unit_class $key $values"
}
dict for {key values} $path_class {
  puts $result "path_class $key $values"
}
dict for {root values} $root_power {
  lassign [dict get $root_info $root] kind share
  set unit unassigned
  if {[dict exists $unit_of $root]} {
    set unit [dict get $unit_of $root]
  } elseif {[path_unit $root] ne ""} {
    set unit [path_unit $root]
  }
  puts $result "clock_root [list $root] $kind $unit $share $values"
}
puts $result "unassigned_cells $unassigned"
puts $result "end"
close $result
