# Clock network power by domain, level of the tree and branch, on the power check's setup

# The power check's own analysis first, so that every figure below comes from the same
# views, parasitics and activity, and its result file is written as usual.
source [file dirname [info script]]/power.tcl
set clock_result_file $::env(CLOCK_POWER_RESULT)

proc output_clocks {inst} {
  set names {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
      foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
      }
    }
  }
  $pins finish
  return [lsort -unique $names]
}

proc clock_input {inst} {
  set found ""
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      set found $pin
      break
    }
  }
  $pins finish
  return $found
}

proc domain_name {clocks} {
  if {[llength $clocks] == 0} {
    return none
  }
  return [join $clocks +]
}

# Level of a clock cell. Buffers of the core clock that no gate stands above feed the
# watch registers ahead of the root gate, which run at idle.
proc clock_level {inst} {
  global root_info
  set name [rtl_key [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {[string match u_core/u_clock_reset/u_root_gate/* $name]} {
    return root_gate
  }
  if {[regexp {^u_core/u_[a-z]+_gate/} $name]} {
    return unit_gate
  }
  if {[string match sg13g2_*gcp* $cell]} {
    return register_gate
  }
  if {[string match sg13g2_mux* $cell]} {
    return test_mux
  }
  set lib_cell [$inst liberty_cell]
  if {[$lib_cell is_buffer] || [$lib_cell is_inverter] || [string match sg13g2_dlygate* $cell]} {
    set root [clock_root $inst]
    if {[lindex [dict get $root_info $root] 0] eq "free_root"} {
      return buffer_ungated
    }
    return buffer_gated
  }
  return other
}

proc add_to {table_name key values} {
  upvar $table_name table
  if {![dict exists $table $key]} {
    dict set table $key {0.0 0.0 0.0 0}
  }
  lassign [dict get $table $key] internal switching leakage count
  lassign $values add_internal add_switching add_leakage
  dict set table $key [list [expr {$internal + $add_internal}] [expr {$switching + $add_switching}] \
    [expr {$leakage + $add_leakage}] [expr {$count + 1}]]
}

# clock cells, with their power as the power check counts it
set level_power [dict create]
set branch_power [dict create]
set clock_cells 0
foreach inst $leaves {
  if {[cell_class $inst] ne "clock"} {
    continue
  }
  incr clock_cells
  set values [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
  set domain [domain_name [output_clocks $inst]]
  set level [clock_level $inst]
  add_to level_power "$domain $level" $values
  add_to branch_power [list [clock_root $inst] cells] $values
}

# Sinks: registers, latches and memories with a clock on an input. The branch of a sink is
# the clock root of the cell that drives its clock pin.
set sinks {}
foreach inst $leaves {
  set class [cell_class $inst]
  if {$class ne "sequential" && $class ne "sram"} {
    continue
  }
  set pin [clock_input $inst]
  if {$pin eq ""} {
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  set drivers [driver_instances $pin]
  set branch [expr {[llength $drivers] ? [clock_root [lindex $drivers 0]] : "none"}]
  set before [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
  lappend sinks [list $inst $class [domain_name [lsort -unique $clocks]] $branch $before]
}
puts "clock power: $clock_cells clock cells, [llength $sinks] clocked sinks"

# The clock pin's share of a sink's internal power: every other pin of the sink is held
# still (its duty kept, so that the clock pin's state conditions weigh as before), and what
# is left is the power of its clock edges.
# A gate that synthesis added has no activity from the bench, so its output follows its
# enable, which the held pins would move; every clock pin of a sink therefore keeps its own
# activity as set here. Each setting starts the activity over, so all are read first.
set held {}
foreach sink $sinks {
  set inst [lindex $sink 0]
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::is_clock $pin]} {
      if {[get_property $pin direction] eq "input"} {
        lassign [get_property $pin activity] density duty
        lappend held [list $pin $density $duty]
      }
      continue
    }
    set direction [get_property $pin direction]
    if {$direction ne "input" && $direction ne "output"} {
      continue
    }
    set duty [lindex [get_property $pin activity] 1]
    lappend held [list $pin 0.0 [expr {[string is double -strict $duty] ? $duty : 0.0}]]
  }
  $pins finish
}
foreach item $held {
  sta::set_power_pin_activity {*}$item
}
puts "clock power: [llength $held] sink pins held still"
set held_clock_cells [dict create]
foreach inst $leaves {
  if {[cell_class $inst] eq "clock"} {
    add_to held_clock_cells all [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
  }
}
set sink_power [dict create]
foreach sink $sinks {
  lassign $sink inst class domain branch before
  lassign [sta::instance_power $inst [sta::cmd_scene]] clock_internal
  lassign $before internal switching leakage
  set level [expr {$class eq "sram" ? "memory_pins" : "register_pins"}]
  add_to sink_power "$domain $level" [list $clock_internal 0.0 0.0]
  add_to sink_power "$domain [expr {$class eq "sram" ? "memory_rest" : "register_rest"}]" \
    [list [expr {$internal - $clock_internal}] $switching $leakage]
  add_to branch_power [list $branch pins] [list $clock_internal 0.0 0.0]
}

# clock pads, which the pads group holds
set pad_power [dict create]
foreach inst $leaves {
  if {[cell_class $inst] ne "pads"} {
    continue
  }
  set clocks [output_clocks $inst]
  if {[llength $clocks]} {
    add_to pad_power "[domain_name $clocks] [rtl_key [get_full_name $inst]]" \
      [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
  }
}

set result [open $clock_result_file w]
puts $result "workload $workload"
puts $result "corner $corner"
puts $result "parasitics $parasitics"
puts $result "design_power $groups"
dict for {class values} $class_power {
  puts $result "class_power $class $values"
}
dict for {key values} $level_power {
  puts $result "level $key $values"
}
dict for {key values} $sink_power {
  puts $result "sink $key $values"
}
dict for {key values} $pad_power {
  puts $result "pad $key $values"
}
dict for {key values} $held_clock_cells {
  puts $result "held_clock_cells $values"
}
dict for {key values} $branch_power {
  lassign $key root part
  lassign [dict get $root_info $root] kind share
  set unit [expr {[path_unit $root] ne "" ? [path_unit $root] : "-"}]
  puts $result "branch [list $root] $part $kind $unit $values"
}
puts $result "end"
close $result
