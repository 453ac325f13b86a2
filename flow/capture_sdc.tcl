# Constraints of scan capture (test_mode high, scan_en low), written from the shift mode's: scan
# enable held low instead of high, and without the exception on the flops' D inputs, which holds
# only while scan enable is high. Every other line, clocks and port delays included, is the shift
# mode's, since capture runs at the shift clock.
proc write_capture_sdc {shift_file capture_file} {
  set channel [open $shift_file]
  set shift [read $channel]
  close $channel
  set capture {}
  set held_low 0
  foreach line [split $shift \n] {
    if {[string match "set_case_analysis 1 \\\[get_ports scan_en\\\]" $line]} {
      set line "set_case_analysis 0 \[get_ports scan_en\]"
      set held_low 1
    } elseif {[string match "set_false_path -hold -from \\\[all_registers\\\]*" $line]} {
      continue
    }
    lappend capture $line
  }
  if {!$held_low} {
    error "$shift_file no longer holds scan_en by case analysis"
  }
  set channel [open $capture_file w]
  puts $channel [join $capture \n]
  close $channel
}
