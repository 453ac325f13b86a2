# Setup repair on the routed chip, as an ECO. It is timed on the parasitics that flow/extract.tcl
# extracts from the routed DEF with the kit's extraction rules and sign-off's capacitance spread,
# since the router's own extraction reads wire resistance about half as high (sign-off's is a
# median 2.01 times it over 3,519 nets compared, run ext-1). Endpoints under the margin are
# repaired, and only the nets of the cells that changed or moved are routed again.

source flow/views.tcl
source flow/checks.tcl
read_db $results/route.odb
set ::clock_tree_built 1
set functional_scenes_only 1
source flow/scenes.tcl
source $platform/setRC.tcl
source flow/report.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dlygate*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The margin covers what the repair's own estimates of the nets that it changes leave out.
set eco_margin 0.15
set block [ord::get_db_block]

foreach view {late early} {
  if {![file exists $results/route_$view.spef]} { error "eco: missing $results/route_$view.spef" }
}
read_spef -max $results/route_late.spef
read_spef -min $results/route_early.spef
report_stage $results/eco_before
with_output_to_variable worst_line {report_worst_slack -max -digits 3}
if {![regexp {worst slack (?:max )?(-?[0-9.]+)} $worst_line -> worst]} {
  error "eco: no worst slack in '$worst_line'"
}
puts "eco: worst setup slack $worst ns on extracted parasitics, margin $eco_margin ns"

if {$worst >= $eco_margin} {
  puts "eco: no endpoint under the margin, the routed chip is kept as it is"
  write_db $results/eco.odb
  exit
}

# cells as routed, fill aside
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

# Repair with the fill taken out, then legalize; the clock trees and the designed
# distributions are dont_touch and stay as they are.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_margin -skip_last_gasp

# The repair stops at the worst end, which is an output whose pad takes 4 of its 4.75 ns and which
# no cell change can move. Register ends under the margin then get their path's cells one size up,
# one cell at a time, where that gains slack at the end: the gap to sign-off is largest where a
# small cell drives a long wire.
proc upsize_on_paths {margin} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    set end [get_property $path endpoint]
    if {[get_cells -quiet -of_objects $end] eq ""} continue
    set end_name [get_full_name $end]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size]} continue
      set before [get_property [lindex [find_timing_paths -path_delay max -to $end] 0] slack]
      foreach larger {2 4 8} {
        if {$larger <= $size || [get_lib_cells -quiet */${base}_$larger] eq ""} continue
        # the clock trees and the designed distributions are dont_touch and refuse the change
        if {[catch {replace_cell $cell ${base}_$larger}]} break
        set after [get_property [lindex [find_timing_paths -path_delay max -to $end] 0] slack]
        if {$after > $before + 0.002} {
          incr swapped
          puts "eco: [get_full_name $cell] $master to ${base}_$larger, $end_name [format %.3f $before] to [format %.3f $after] ns"
          break
        }
        replace_cell $cell $master
      }
    }
  }
  return $swapped
}
puts "eco: [upsize_on_paths $eco_margin] cells one size up on register paths under the margin"

# Sign-off takes the extraction's capacitance times 1.12 at the slow corner, so slew and load
# are repaired here with 30% and 20% in hand: route-16 had a memory enable pin at 0.52 ns in the
# flow and 0.671 ns in sign-off, against 0.595 (st-16).
repair_design -slew_margin 30 -cap_margin 20

# Memory inputs still above 0.45 ns of slew get a buffer beside the pin. The repair leaves a
# weak gate with a slow input on a short wire: the SQ memory's A_ADDR[7] read 0.572 ns here and
# 0.631 ns in sign-off, against 0.595 (st-17, st-18). The address and data inputs have several
# ns to spare, so the buffer's delay costs nothing.
set memory_buffers 0
foreach cell [get_cells -filter "ref_name=~RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[string match *CLK* [get_property $pin lib_pin_name]]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.45} continue
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name memory_input_buffer
    incr memory_buffers
  }
}
puts "eco: $memory_buffers memory inputs buffered"
detailed_placement

# Wires of every net on a new, resized or moved cell go, so that the router joins them again.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed_nets [$net getName] $net
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed_cells cells new, resized or moved, $removed removed, [dict size $changed_nets] nets routed again"
global_route -end_incremental

# fill, as in the route stage, then the changed nets routed
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $results/eco_antenna.rpt
check_supplies

# The routed result is reported on the router's own extraction, which reads long wires faster than
# sign-off (see the head of this file).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage $results/eco_after
report_checks -path_delay max -group_path_count 20 -format end > $results/eco_after.ends
write_db $results/eco.odb
