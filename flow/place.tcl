# Global placement, timing repair and detailed placement

source flow/views.tcl
source flow/checks.tcl
read_db $results/floorplan.odb
read_checked_sdc $func_sdc
check_constrained $results/place_constraints.rpt

# wires estimated on the middle layers, clocks on the upper ones
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Pads, fill and delay cells are never chosen by repair; delay cells wait for hold
# repair behind the clock tree.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dlygate*}

# Ports stay on their pads: each already has a pad cell as its buffer.
set place_density 0.55
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_db $results/global_place.odb
write_def $results/global_place.def

# scan chains, stitched by location on the global placement
source flow/scan_stitch.tcl

# Scan enable and the domain resets get buffer trees of their own, placed from their loads up,
# in place of the buffers of the placer's design repair, and the constant nets get a tie cell
# for every cluster of eight loads. Repair leaves them alone from here on.
source flow/distribution_check.tcl
source flow/distribution.tcl
build_distribution
build_tie_clusters

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
detailed_placement
improve_placement
optimize_mirroring

# Loads that global placement left over a macro are moved far by legalization, some beyond the
# reach of their tie cell.
follow_tie_clusters
detailed_placement
check_placement -verbose
check_macros

estimate_parasitics -placement
check_supplies
check_distribution $results/place -placement

# figures
source flow/report.tcl
report_stage $results/place

write_db $results/place.odb
write_def $results/place.def
write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner bondpad_70x70} $results/place.v
