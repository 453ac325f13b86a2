# Fill cells and detailed route of the globally routed chip

source flow/views.tcl
source flow/checks.tcl
read_db $results/global_route.odb
set ::clock_tree_built 1
set functional_scenes_only 1
source flow/scenes.tcl
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Decap cells where they fit, since the chip needs their active and poly for density: the
# fill cells have 28% active and the decap cells 34 to 38%. Placed before detailed routing,
# they kept Metal1 spacing clean in a trial run of the kit's Metal1 rules.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $results/route_antenna.rpt
check_supplies

write_db $results/route.odb
write_def $results/route.def
