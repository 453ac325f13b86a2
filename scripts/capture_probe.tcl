# Hold and setup of scan capture (test_mode high, scan_en low) on the routed chip, one corner a
# session. Not a check: it prints the misses for the run record and the integration notes.
# The constraints are the shift mode's with scan enable low and without the exception on the
# flops' D inputs, which holds only while scan enable is high.
#
# Usage: CORNER=slow|typ|fast DEF=final.def SPEF=corner.spef openroad -no_init -exit scripts/capture_probe.tcl

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set corner $::env(CORNER)
set views [dict create \
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cell_view io_view sram_view
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
  read_lef $platform/lef/$lef.lef
}
foreach master $srams {
  read_lef $platform/lef/$master.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $platform/lib/sg13g2_io_$io_view.lib
foreach master $srams {
  read_liberty $platform/lib/${master}_$sram_view.lib
}
read_liberty views/bondpad_70x70.lib
read_def $::env(DEF)

# capture constraints from the shift mode's
source flow/capture_sdc.tcl
set file [file join [expr {[info exists ::env(PROBE_DIR)] ? $::env(PROBE_DIR) : "."}] capture_$corner.sdc]
write_capture_sdc constraints/bridge_chip_shift.sdc $file
set ::clock_tree_built 1
read_sdc $file
read_spef $::env(SPEF)

set misses 0
set worst_hold ""
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  incr misses
  set slack [get_property $path slack]
  if {$worst_hold eq "" || $slack < $worst_hold} { set worst_hold $slack }
  puts [format "hold miss %7.3f %s from %s" $slack \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
if {$worst_hold eq ""} {
  set worst_hold [get_property [lindex [find_timing_paths -path_delay min] 0] slack]
}
set worst_setup [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
puts [format "capture %s: hold misses %d, worst hold %.3f ns, worst setup %.3f ns" $corner $misses $worst_hold $worst_setup]
