# Picture of a stage's layout: reads DEF_FILE and writes IMAGE_FILE

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF_FILE)

# cells and macros, with the upper supply layers hidden
set options {}
foreach layer {Metal5 TopMetal1 TopMetal2 TopVia1 TopVia2 Via4} {
  lappend options -display_option [list Layers/$layer false]
}
# um per pixel: 2.0 gives the full picture, about 8.2 the small one of the README
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}]
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
