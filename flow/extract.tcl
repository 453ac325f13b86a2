# Parasitics of the routed chip for the ECO stage, extracted from the routed DEF with the kit's
# extraction rules, in OpenROAD. The rules are nominal: the late view takes every capacitance
# 1.12 times and the early view 0.88 times (the capacitance unit of each file), the spread that
# sign-off applies at the slow and the fast corner.
#
# Environment: RESULTS_DIR (route.def in, route_late.spef and route_early.spef out), PDK_ROOT.

source flow/views.tcl
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set def_file $results/route.def
foreach file [list $rules $def_file] {
  if {![file exists $file]} { error "extract: missing $file" }
}
read_def $def_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $results/route_nominal.spef

# Copies of the nominal file with another capacitance unit; the unit line must be there once.
proc write_scaled {from to factor} {
  set in [open $from]
  set out [open $to w]
  set units 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      set line "*C_UNIT $factor PF"
      incr units
    }
    puts $out $line
  }
  close $in
  close $out
  if {$units != 1} { error "extract: $from has $units capacitance unit lines of 1 PF, not one" }
}
write_scaled $results/route_nominal.spef $results/route_late.spef 1.12
write_scaled $results/route_nominal.spef $results/route_early.spef 0.88
puts "extract: [llength [[ord::get_db_block] getNets]] nets, late and early views written"
