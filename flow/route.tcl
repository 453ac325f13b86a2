# Fill cells and detailed route of the globally routed chip

source flow/views.tcl
source flow/checks.tcl
read_db $results/global_route.odb
set ::clock_tree_built 1
set functional_scenes_only 1
source flow/scenes.tcl
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Fill cells only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $results/route_antenna.rpt
check_supplies

write_db $results/route.odb
write_def $results/route.def
