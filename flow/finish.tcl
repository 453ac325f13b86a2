# Final database and DEF, then timing on extracted parasitics in every scene

source flow/views.tcl
source flow/checks.tcl
read_db $results/eco.odb
set ::clock_tree_built 1
source flow/scenes.tcl

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner bondpad_70x70 sg13g2_fill_*} $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $results/final.spef
source flow/report.tcl
report_stage $results/final
report_scenes $results/final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final.limits.rpt
