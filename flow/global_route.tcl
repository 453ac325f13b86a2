# Global route on Metal2 to Metal5, with repair on its parasitics and antenna diodes. The
# stage is judged by overflow and timing before detailed routing starts.

source flow/views.tcl
source flow/checks.tcl
source flow/distribution_check.tcl
read_db $results/cts.odb
set ::clock_tree_built 1
set functional_scenes_only 1
source flow/scenes.tcl
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_ESTIMATES)]} {
  source $::env(LAYOUT_ESTIMATES)
}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
source flow/report.tcl

# Signals stay on Metal2 to Metal5; Metal1 carries the rails and the pins. A tenth of each
# layer is kept back for the detailed router: with 0.3 the mouths of the bank channels,
# where the crossbar's buses leave, overflowed.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.1

# The route stops here with an error if it cannot end without overflow.
global_route -congestion_report_file $results/congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
report_stage $results/global_route

# The core clock tree balanced again on the routes, ahead of the repairs, which then time it
# as it stays. On route-13 the estimates from the routes gave the routed skew within 5 ps.
source flow/clock_balance.tcl
set core_root [[[ord::get_db_block] findITerm u_pad_core_clk/p2c] getNet]
global_route -start_incremental
balance_core_tree $core_root 0.3 skew_balance_route "estimate_parasitics -global_routing"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair on the global routes in functional mode, then the routes of the changed nets again.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
add_shift_scenes
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage $results/global_route_repaired
report_scenes $results/global_route_repaired

# Antenna diodes where the global routes break the ratio, with some margin for the detail
# router's changes.
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -global_routing
check_distribution $results/global_route -global_routing
write_db $results/global_route.odb
write_def $results/global_route.def

