# Global placement, timing repair and detailed placement

source flow/views.tcl
source flow/checks.tcl
read_db $results/floorplan.odb
read_checked_sdc $func_sdc
check_constrained $results/place_constraints.rpt

# wires estimated on the middle layers, clocks on the upper ones
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Pads, fill and delay cells are never chosen by repair; delay cells wait for hold
# repair behind the clock tree.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dlygate*}

# Registers that run at idle stand in a box at their clock's entry into the core, and so do
# the register clock gates on the usb and pcie trunks. The clock wire that no gate stops is
# then short, and the long wires of each domain lie behind a gate. Port registers stay by
# their pads, and the root gate and test muxes are placed with the clock trees. The box keeps
# 20 um from the core edge, where the test mux and the port registers go: filled to the
# edge, it pushed the usb test mux 140 um from its pad, 0.11 ns on the USB output budget.
set block [ord::get_db_block]
set core [$block getCoreArea]
set entry_box 150000
set entry_margin 20000
proc is_pad_side {net direction} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} { return 1 }
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    if {$direction eq "out" && [$iterm isInputSignal] && [is_pad_side [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet] out]} { return 1 }
    if {$direction eq "in" && [$iterm isOutputSignal] && [is_pad_side [[$inst findITerm A] getNet] in]} { return 1 }
  }
  return 0
}
proc is_port_register {inst} {
  foreach {pin direction} {Q out D in} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [is_pad_side [$iterm getNet] $direction]} { return 1 }
  }
  return 0
}
foreach {name pad net} [list \
  usb u_pad_usb_clk [[[$block findInst u_core/u_clock_reset/u_usb_clock_mux/u_cell] findITerm X] getNet] \
  pcie u_pad_pcie_rx_clk [[[$block findInst u_core/u_clock_reset/u_pcie_clock_mux/u_cell] findITerm X] getNet] \
  core u_pad_core_clk [[$block findITerm u_pad_core_clk/p2c] getNet]] {
  set box [[$block findInst $pad] getBBox]
  set reach [expr {$entry_margin + $entry_box / 2}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $reach), [$core xMax] - $reach)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $reach), [$core yMax] - $reach)}]
  set region [odb::dbRegion_create $block ${name}_clock_entry]
  odb::dbBox_create $region [expr {$x - $entry_box / 2}] [expr {$y - $entry_box / 2}] [expr {$x + $entry_box / 2}] [expr {$y + $entry_box / 2}]
  set group [odb::dbGroup_create $region ${name}_always_on]
  set members 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master] || [string match */u_root_gate/* [$inst getName]]} continue
    if {![string match sg13g2_slgcp* $master] && [is_port_register $inst]} continue
    $group addInst $inst
    incr members
  }
  puts "place: $members always-on registers and gates of $name in [ord::dbu_to_microns $entry_box] um beside [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Ports stay on their pads: each already has a pad cell as its buffer.
set place_density 0.55
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_db $results/global_place.odb
write_def $results/global_place.def

# scan chains, stitched by location on the global placement
source flow/scan_stitch.tcl

# Scan enable and the domain resets get buffer trees of their own, placed from their loads up,
# in place of the buffers of the placer's design repair, and the constant nets get a tie cell
# for every cluster of eight loads. Repair leaves them alone from here on.
source flow/distribution_check.tcl
source flow/distribution.tcl
build_distribution
build_tie_clusters

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
detailed_placement
improve_placement
optimize_mirroring

# Loads that global placement left over a macro are moved far by legalization, some beyond the
# reach of their tie cell.
follow_tie_clusters
detailed_placement
check_placement -verbose
check_macros

estimate_parasitics -placement
check_supplies
check_distribution $results/place -placement

# figures
source flow/report.tcl
report_stage $results/place

write_db $results/place.odb
write_def $results/place.def
write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner bondpad_70x70} $results/place.v
