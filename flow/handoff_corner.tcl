# Parasitics and functional timing model of the finished chip at one corner
#
# Only this corner's libraries are loaded. With several corners in one session, a model
# takes clock-to-output delays from the wrong one.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# Cell, pad and memory views and wire capacitance scale of each corner. The memories' fast
# view is characterized at -55 C, the nearest the kit has.
set corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C 1.12}
  typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C 1.0}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88}
}
lassign [dict get $corners $corner] cell_corner io_corner sram_corner capacitance_scale

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$io_corner.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $platform/lib/${master}_$sram_corner.lib
}
read_db $::env(RESULTS_DIR)/final.odb
set design [[ord::get_db_block] getName]

# functional constraints with propagated clocks
source flow/checks.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(MODEL_SDC)

# The flow has one set of extraction rules. As in sign-off, a corner takes the nominal
# extraction with its capacitance unit scaled, and the timer reads that file back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -pairs
set nominal $::env(RESULTS_DIR)/handoff_$corner.nominal.spef
set spef $views/${design}_$corner.spef
write_spef $nominal
set input [open $nominal]
set output [open $spef w]
set scaled 0
while {!$scaled && [gets $input line] >= 0} {
  if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
    set line "*C_UNIT [expr {$value * $capacitance_scale}] $unit"
    set scaled 1
  }
  puts $output $line
}
fcopy $input $output
close $input
close $output
file delete $nominal
if {!$scaled} {
  file delete $spef
  error "the extraction wrote no C_UNIT line"
}
read_spef $spef

write_timing_model -library_name ${design}_func_$corner $views/${design}_func_$corner.lib
