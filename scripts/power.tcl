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
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# The routed netlist takes its extracted parasitics. A placed DEF, for development
# before routing, takes wire estimates from its placement.
set ::clock_tree_built 1
if {$spef ne ""} {
  read_verilog $netlist
  link_design bridge_chip
  read_sdc $::env(POWER_SDC)
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  read_def $def
  read_sdc $::env(POWER_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate ([file tail $def])"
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

puts "activity of $workload: [dict size $activity] RTL bits over $window_ns ns"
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

# standard-cell power by unit, for the report
set unit_power [dict create]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![string match sg13g2_* $cell] || [string match sg13g2_IOPad* $cell]} {
    continue
  }
  set parts [split [rtl_key [get_full_name $inst]] /]
  set unit [expr {[lindex $parts 0] eq "u_core" && [llength $parts] > 2 ? [join [lrange $parts 0 1] /] : "top_level_and_clock_tree"}]
  if {![dict exists $unit_power $unit]} {
    dict set unit_power $unit 0.0
  }
  dict set unit_power $unit [expr {[dict get $unit_power $unit] + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}

set result [open $result_file w]
puts $result "workload $workload"
puts $result "parasitics $parasitics"
puts $result "window_ns $window_ns"
puts $result "registers $registers"
puts $result "registers_annotated $registers_annotated"
puts $result "pins_annotated [dict size $annotated]"
puts $result "nets_annotated [dict size $driven_nets] $nets"
puts $result "design_power $groups"
foreach memory $memories {
  puts $result "memory_enable $memory"
}
dict for {unit power} $unit_power {
  puts $result "unit_power $unit $power"
}
close $result
