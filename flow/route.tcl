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

# Metal1 kept 0.5 um clear around each memory: the router holds Metal1 wires 0.18 um from the
# macro's edge, and the kit asks 0.22 um beside the memories' wide Metal1 lines (M1.e)
set metal1 [[ord::get_db_tech] findLayer Metal1]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
  set band [ord::microns_to_dbu 0.5]
  foreach {a b c d} [list $x1 [expr {$y1 - $band}] $x2 $y1  $x1 $y2 $x2 [expr {$y2 + $band}] \
                          [expr {$x1 - $band}] $y1 $x1 $y2  $x2 $y1 [expr {$x2 + $band}] $y2] {
    odb::dbObstruction_create [ord::get_db_block] $metal1 $a $b $c $d
  }
}

detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $results/route_antenna.rpt
check_supplies

write_db $results/route.odb
write_def $results/route.def
