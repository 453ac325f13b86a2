# Abstract and netlists of the finished chip

read_db $::env(RESULTS_DIR)/final.odb
set design [[ord::get_db_block] getName]
set views $::env(VIEWS_DIR)

# Every layer in use is blocked over the die, so that only the pins are open to the package.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# pad fillers, corners, bond pads and core fill left out, as in the flow's own netlist
set physical_only {sg13g2_Filler* sg13g2_Corner bondpad_70x70 sg13g2_fill_*}
write_verilog -remove_cells $physical_only $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $views/${design}_pg.v
