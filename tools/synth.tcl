# Synthesis of bridge_chip at the slow corner
# gatesyn tools/synth.tcl OUTDIR SDC RTL_FILE...

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

# the kit's views as the layout and sign-off read them
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count 8

# libraries, standard cells first for the units, macros last
read_liberty $views/lib/sg13g2_stdcell_${corner}.lib
read_liberty $views/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $views/lib/${macro}_${corner}.lib
}
read_lef -tech $views/lef/sg13g2_tech.lef

# Pads only where the RTL places them, scan flops only from the scan swap, delay cells only
# from hold repair, and latch gates only where the RTL instantiates them.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# register names follow the RTL, for equivalence and the sign-off register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# register-level clock gates with a test enable for scan
set_clock_gating -cells sg13g2_slgcp_1

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_layout_estimate -no_port_buffers

read_rtl -top bridge_chip {*}$rtl_files
link_design bridge_chip
read_sdc $sdc_file

synthesize -stages $out_dir/stages
write_hints $out_dir/stages

write_netlist -flat $out_dir/synth.v
write_register_record -flat $out_dir/registers.tsv
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
report_results
