# Setup repair on the routed chip's extracted parasitics, as an ECO. Global route repairs on its
# own estimates, which read some long nets tens of picoseconds short of the extraction: route-13
# passed by 0.010 ns in the flow and missed by 0.038 ns in sign-off on one endpoint. Endpoints
# under the margin here are repaired, and only the nets of the cells that changed or moved are
# routed again.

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

# The margin covers the gap between this extraction and sign-off's on route-13 (48 ps) with room.
set eco_margin 0.08
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage $results/eco_after
report_checks -path_delay max -group_path_count 20 -format end > $results/eco_after.ends
write_db $results/eco.odb
