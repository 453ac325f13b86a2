# Kit views at the slow corner, shared by every layout stage. They are the ones that
# sign-off reads the layout with, from the flow's copy of the kit.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C
set io_corner slow_1p08V_3p0V_125C
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform/lib/sg13g2_io_$io_corner.lib
foreach master $sram_masters {
  read_liberty $platform/lib/${master}_$corner.lib
}

set results $::env(RESULTS_DIR)
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/bridge_chip_func.sdc"}]
set design bridge_chip
