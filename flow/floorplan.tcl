# Die, core, pad ring and tracks of bridge_chip

source flow/views.tcl
read_verilog $results/synth.v
link_design $design
source flow/checks.tcl
read_checked_sdc $func_sdc

# Outline of the RTL freeze: the eleven macros and the standard cells as placed, at 52% of the
# core, square. The placed area is that of the last placement before the freeze (repair
# buffers and scan flops included); where the netlist alone needs more, it sets the cell area,
# and the pad ring sets the outline if that is larger still.
set db [ord::get_db]
set macro_area 0.0
set netlist_area 0.0
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[$master getType] eq "CORE"} {
    set scan_twin [$db findMaster [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]]
    if {[regexp {^sg13g2_dfrbp} [$master getName]] && $scan_twin ne "NULL"} {
      set master $scan_twin
    }
    set netlist_area [expr {$netlist_area + [master_area $master]}]
  }
}
# placement of run landing-2
set placed_cell_area 1459781.0
set cell_area [expr {max($placed_cell_area, $netlist_area)}]
set core_utilization 0.52
set core_side [expr {sqrt(($macro_area + $cell_area) / $core_utilization)}]

# Ring geometry: seal ring and bond pad clearance outside the pads, then the pads, then a
# margin for the core supply ring and the wires from the pads.
set seal_ring_clearance 70.0
set bond_pad_depth 70.0
set pad_depth 180.0
set pad_width 80.0
set corner_size 180.0
set core_margin 60.0
set pad_offset [expr {$seal_ring_clearance + $bond_pad_depth}]
set row_height 3.78
set site_width 0.48

set most_pads 24
set ring_side [expr {$most_pads * $pad_width + 2 * $corner_size + 2 * $pad_offset}]
set die_side [expr {$core_side + 2 * ($core_margin + $pad_depth + $pad_offset)}]
if {$ring_side > $die_side} {
  set die_side $ring_side
  set core_side [expr {$die_side - 2 * ($core_margin + $pad_depth + $pad_offset)}]
}
set die_side [expr {ceil($die_side / 10.0) * 10.0}]
set core_start [expr {$pad_offset + $pad_depth + $core_margin}]
set core_rows [expr {int(($die_side - 2 * $core_start) / $row_height)}]
set core_sites [expr {int(($die_side - 2 * $core_start) / $site_width)}]
set core_end_x [expr {$core_start + $core_sites * $site_width}]
set core_end_y [expr {$core_start + $core_rows * $row_height}]
puts "floorplan: macros [format %.0f $macro_area] um2, netlist with scan [format %.0f $netlist_area] um2, cells taken as [format %.0f $cell_area] um2, die $die_side um, core [format %.1f [expr {$core_end_x - $core_start}]] um"

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_start $core_start $core_end_x $core_end_y] -site CoreSite

# routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# pad ring, whose supply rails join by abutment
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $corner_size -height $corner_size
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site -offset $pad_offset

source flow/pads.tcl

# Place one edge. "fill" packs the pads from the row's start and puts the slack before the
# item that follows it; "spread" shares the slack out evenly between the pads.
set row_start [expr {$pad_offset + $corner_size}]
set row_length [expr {$die_side - 2 * $row_start}]
proc place_edge {row items} {
  global row_start row_length pad_width
  set mode pack
  set used 0.0
  set pads 0
  foreach item $items {
    if {$item eq "fill" || $item eq "spread"} {
      set mode $item
    } elseif {[string is double $item]} {
      set used [expr {$used + $item}]
    } else {
      set used [expr {$used + $pad_width}]
      incr pads
    }
  }
  set slack [expr {$row_length - $used}]
  if {$slack < 0} {
    error "place_edge: $row needs [expr {-$slack}] um more"
  }
  set step [expr {$mode eq "spread" ? $slack / ($pads + 1) : 0.0}]
  set position $row_start
  foreach item $items {
    if {$item eq "spread"} continue
    if {$item eq "fill"} {
      set position [expr {$position + $slack}]
    } elseif {[string is double $item]} {
      set position [expr {$position + $item}]
    } else {
      set position [expr {$position + $step}]
      place_pad -row $row -location $position $item
      set position [expr {$position + $pad_width}]
    }
  }
}
foreach {row edge} {IO_WEST west IO_SOUTH south IO_EAST east IO_NORTH north} {
  place_edge $row [dict get $pad_edges $edge]
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
global_connect
remove_io_rows

# Bond pads in the clearance outside the pads carry the chip ports. Signal ports go on the
# bond pads' Metal5, so that no signal stands above the routing layers.
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bond_pad_depth}]]
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    odb::dbBPin_destroy $bpin
    foreach box $boxes {
      set moved [odb::dbBPin_create $bterm]
      odb::dbBox_create $moved $port_layer {*}$box
      $moved setPlacementStatus FIRM
    }
  }
}

source flow/macros.tcl
check_macros
source flow/scan_swap.tcl
source flow/pdn.tcl
check_supplies

write_db $results/floorplan.odb
write_def $results/floorplan.def
