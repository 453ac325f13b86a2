# Clock trees of core_clk, usb_clk and pcie_clk behind their test muxes, then timing repair
# in both modes at the slow and fast corners

source flow/views.tcl
source flow/checks.tcl
source flow/distribution_check.tcl
read_db $results/place.odb
# The tree is built in functional mode alone, where the test muxes pass the three clocks
# apart; shift mode joins them for the repairs that follow.
read_checked_sdc $func_sdc
source $platform/setRC.tcl
# Estimates that foretell extraction, where the router gives them. On the layer values alone
# route-13's core tree read 0.31 ns of skew here and 0.46 ns once routed, since its branches
# came out 0.1 to 0.25 ns faster, each by its own amount.
if {[info exists ::env(LAYOUT_ESTIMATES)]} {
  source $::env(LAYOUT_ESTIMATES)
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Delay cells are free from here on, for hold repair.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

set block [ord::get_db_block]
set db [ord::get_db]
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}
proc net_of {inst pin} {
  [$inst findITerm $pin] getNet
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}
proc is_flop {inst} {
  expr {[[$inst getMaster] findMTerm SCE] ne "NULL" && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]}
}
proc find_inst {name} {
  global block
  foreach inst [$block getInsts] {
    if {[plain_name $inst] eq $name} { return $inst }
  }
  error "no instance $name"
}

set core [$block getCoreArea]
set clock_pin [[$block findInst u_pad_core_clk] findITerm p2c]
set root_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]

# Unit clock gates stand among the registers that they clock, so that the tree below each
# is short and the long wires lie on the root gate's tree, where the builder balances them.
# A unit whose loads spread over more than unit_span um in either direction gets one copy
# of its gate for each part, cut where the loads fall apart best (two-means along the
# longer side). Each gate stands on its part's load nearest to the part's mean, fixed, since
# the tree builder otherwise moves gates to places of its own. The equivalence check of the
# routed netlist ends without a verdict on copies (over a thousand registers find no
# partner), so unit_span lies above the core's side and makes none, at about 0.1 ns more
# core_clk skew than with copies at 700 um.
set unit_span 2400.0
set least_part 16
proc load_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}
proc split_loads {loads} {
  global unit_span least_part
  set spans {}
  foreach axis {0 1} {
    set values [lmap load $loads { lindex $load $axis }]
    lappend spans [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  set axis [expr {[lindex $spans 1] > [lindex $spans 0]}]
  if {[lindex $spans $axis] <= $unit_span || [llength $loads] < 2 * $least_part} {
    return [list $loads]
  }
  set loads [lsort -integer -index $axis $loads]
  set count [llength $loads]
  set total 0.0
  set squares 0.0
  set sums {}
  foreach load $loads {
    set value [expr {double([lindex $load $axis])}]
    set total [expr {$total + $value}]
    set squares [expr {$squares + $value * $value}]
    lappend sums [list $total $squares]
  }
  set best -1
  for {set index $least_part} {$index <= $count - $least_part} {incr index} {
    lassign [lindex $sums [expr {$index - 1}]] left left_squares
    set right [expr {$total - $left}]
    set right_squares [expr {$squares - $left_squares}]
    set cost [expr {$left_squares - $left * $left / $index + $right_squares - $right * $right / ($count - $index)}]
    if {$best < 0 || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  concat [split_loads [lrange $loads 0 [expr {$best - 1}]]] [split_loads [lrange $loads $best end]]
}
proc part_center {part} {
  set x 0.0
  set y 0.0
  foreach load $part {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  set x [expr {$x / [llength $part]}]
  set y [expr {$y / [llength $part]}]
  set best ""
  foreach load $part {
    set distance [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $load
      set best_distance $distance
    }
  }
  lrange $best 0 1
}
set unit_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core/u_[a-z]+_gate/u_cell$} [plain_name $inst]]} {
    lappend unit_gates $inst
  }
}
set fixed_gates {}
set gate_parts {}
foreach gate $unit_gates {
  set output [net_of $gate GCLK]
  set loads [lmap iterm [$output getITerms] { expr {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock] ? [continue] : [load_point $iterm]} }]
  set parts [split_loads $loads]
  set copy 0
  foreach part $parts {
    if {$copy == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part_$copy]
      foreach pin {CLK GATE SCE} {
        [$inst findITerm $pin] connect [net_of $gate $pin]
      }
      set net [odb::dbNet_create $block [$output getName]_part_$copy]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach load $part {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      dict lappend gate_parts [$output getName] $net
    }
    lassign [part_center $part] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend fixed_gates $inst
    puts "clock tree: unit gate [plain_name $inst] with [llength $part] loads at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
    incr copy
  }
}

# The root gate of the core clock stands beside the clock entry, fixed there once legal, so
# that the wire into it is short and the long wires of the tree are behind it.
set root_gate [find_inst u_core/u_clock_reset/u_root_gate/u_cell]
$root_gate setLocation $root_x [expr {[$core yMax] - 12000}]

# Port registers: every register that drives an output pad or captures an input pad,
# through buffers only. They stand beside their pads and get a branch of their own from
# the clock's source (R9 for the USB bus; the SPI and interrupt outputs have the same
# budget problem against the core clock).
proc flops_behind {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return {} }
  set inst [$driver getInst]
  if {[is_flop $inst]} { return [list $inst] }
  if {[is_buffer $inst]} { return [flops_behind [net_of $inst A]] }
  return {}
}
proc flops_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend found {*}[flops_after [$output getNet]] }
      }
    }
  }
  return $found
}
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Registers of the given pads on the given clock net, each moved to the core edge beside
# its pad.
proc port_registers {pads clock_net with_inputs} {
  global block core
  set registers {}
  foreach pad $pads {
    set found {}
    foreach pin {c2p c2p_en} {
      set iterm [$pad findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend found {*}[flops_behind [$iterm getNet]]
      }
    }
    set iterm [$pad findITerm p2c]
    if {$with_inputs && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend found {*}[flops_after [$iterm getNet]]
    }
    foreach inst [lsort -unique $found] {
      if {[net_of $inst CLK] ne $clock_net} continue
      set pin [expr {[$pad findITerm c2p] ne "NULL" ? [$pad findITerm c2p] : [$pad findITerm p2c]}]
      lassign [pin_center $pin] x y
      set x [expr {min(max($x, [$core xMin] + 8000), [$core xMax] - 20000)}]
      set y [expr {min(max($y, [$core yMin] + 4000), [$core yMax] - 8000)}]
      $inst setLocation $x $y
      lappend registers $inst
    }
  }
  return $registers
}
set usb_mux [find_inst u_core/u_clock_reset/u_usb_clock_mux/u_cell]
set pcie_mux [find_inst u_core/u_clock_reset/u_pcie_clock_mux/u_cell]
# Each test mux stands fixed beside its clock pad, as the plan has it, so that neither the
# tree builder nor the repairs move or copy it.
foreach {mux pad} [list $usb_mux u_pad_usb_clk $pcie_mux u_pad_pcie_rx_clk] {
  lassign [pin_center [$block findITerm $pad/p2c]] x y
  set x [expr {min(max($x, [$core xMin] + 8000), [$core xMax] - 20000)}]
  set y [expr {min(max($y, [$core yMin] + 4000), [$core yMax] - 8000)}]
  $mux setLocation $x $y
}
set usb_root [net_of $usb_mux X]
set core_root [[$block findITerm u_pad_core_clk/p2c] getNet]
set usb_pads [lmap inst [$block getInsts] { expr {[string match u_pad_usb_* [$inst getName]] && [$inst getName] ne "u_pad_usb_clk" ? $inst : [continue]} }]
set usb_registers [port_registers $usb_pads $usb_root 1]
set core_registers [port_registers [list [$block findInst u_pad_spi_miso] [$block findInst u_pad_irq]] $core_root 0]
puts "clock tree: [llength $usb_registers] USB port registers, [llength $core_registers] core port registers beside their pads"

# The SPI and interrupt outputs have the least room, and their pads' wires come out about
# 1.6 pF heavier once extracted (the bond pads) than the estimates show, so the repairs see
# room there that is not. In run skew-route-1 they left an inverter chain from placement and
# a chain of hold delay on those wires, and made the registers smaller, and both outputs
# ended 0.08 ns short. Now that the registers stand beside their pads, each pad pin is fed
# straight from its register, which takes the larger size, and the chain that placement put
# between them keeps only its other loads, or goes. A buffer between them cost spi_miso
# 0.05 ns more (skew-route-4).
set chains_removed 0
foreach pad {u_pad_spi_miso u_pad_irq} {
  foreach pin {c2p c2p_en} {
    set iterm [[$block findInst $pad] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set chain {}
    set inverted 0
    while {1} {
      set driver [driver_of $net]
      if {$driver eq "" || ![is_buffer [$driver getInst]]} break
      lappend chain [$driver getInst]
      set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}]
      set net [net_of [$driver getInst] A]
    }
    if {[llength $chain] == 0 || $inverted || $driver eq "" || [$driver getInst] ni $core_registers} continue
    $iterm disconnect
    $iterm connect $net
    foreach cell $chain {
      set output [net_of $cell [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]]
      if {[llength [$output getITerms]] > 1} break
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      incr chains_removed
    }
  }
}
foreach inst $core_registers {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    $inst swapMaster [$db findMaster sg13g2_sdfrbpq_2]
  }
}
puts "clock tree: SPI and interrupt pads fed straight from their registers, $chains_removed chain cells removed"

# A port register's scan output feeds a neighbour that the chain chose before the move: a
# buffer beside the register takes that load off the pad's wire. On the SPI and interrupt
# registers every load but the pad goes behind it, a delay cell for its smaller input (the
# loads behind it have time to spare, since these registers are clocked about 2.8 ns before
# the tree), and the register's output is kept from the repairs.
set scan_buffers 0
foreach inst [concat $usb_registers $core_registers] {
  set net [net_of $inst Q]
  set least_room [expr {$inst in $core_registers}]
  set scan_loads [lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getName] eq "SCD" || ($least_room && ![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isPad]) ? $iterm : [continue]} }]
  if {[llength $scan_loads]} {
    set buffer [odb::dbInst_create $block [$db findMaster [expr {$least_room ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]] port_scan_buffer_$scan_buffers]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set scan_net [odb::dbNet_create $block port_scan_$scan_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $scan_net
    foreach iterm $scan_loads {
      $iterm disconnect
      $iterm connect $scan_net
    }
    incr scan_buffers
  }
  if {$least_room} {
    $net setDoNotTouch 1
  }
}

# They stay off the tree builder's trees, and so does the test input of each clock mux,
# which would otherwise join the usb and pcie trees to the core tree.
foreach inst [concat $usb_registers $core_registers] {
  [$inst findITerm CLK] disconnect
}
foreach mux [list $usb_mux $pcie_mux] {
  [$mux findITerm A1] disconnect
  $mux setDoNotTouch 1
}

# The registers that watch for work while the root gate is closed stay on the clock pad's net.
# They stay off the builder's first run, which would balance them against the gated tree with
# buffers that run at idle, and get a tree of their own once the other trees are built.
# Lockup latches of the scan chains on that net go with them.
set watch_pins {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {$inst eq $root_gate} continue
  if {![is_flop $inst] && ![string match sg13g2_dll* [[$inst getMaster] getName]]} {
    error "[plain_name $inst] on the core clock pad's net is neither the root gate, a register nor a lockup latch"
  }
  lappend watch_pins $iterm
  $iterm disconnect
}
puts "clock tree: [llength $watch_pins] registers and latches ahead of the root gate"
detailed_placement
foreach inst [list $usb_mux $pcie_mux $root_gate] {
  $inst setPlacementStatus FIRM
}

# The register gates on the usb and pcie trunks stay where placement put them, beside the
# clock entry, and so do the unit gates.
foreach mux [list $usb_mux $pcie_mux] {
  foreach iterm [[net_of $mux X] getITerms] {
    if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
      lappend fixed_gates [$iterm getInst]
    }
  }
}
foreach inst $fixed_gates {
  $inst setPlacementStatus FIRM
}
puts "clock tree: [llength $fixed_gates] unit and trunk gates fixed"

# The memories' clock pins stay off the tree builder, which would give them a tree of their
# own and clock the banks up to 1 ns before the registers. Each is hung on its own gated
# clock's register tree once that is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  lappend memory_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}

# Trees of buffers only, with the kit's fanout limit of 8 at every level. The builder balances
# the branches behind the gates more closely when it is given the specification's skew limit;
# CTS_ARGS replaces that bound.
estimate_parasitics -placement
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : "-max_skew 0.5"}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 -sink_clustering_size 8 {*}$tree_options

# Buffers that the builder puts on the wire from a clock pad to a single pin only add latency to
# every tree behind that pin: they go, and the pin takes the pad's net.
proc remove_pad_buffers {input} {
  set net [$input getNet]
  set chain {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} break
    if {[llength [$net getITerms]] != 2} break
    lappend chain [$driver getInst]
    set net [net_of [$driver getInst] A]
  }
  if {[llength $chain] == 0} { return 0 }
  set inst [$input getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  $input connect $net
  $inst setDoNotTouch $touch
  foreach buffer $chain {
    set output [net_of $buffer X]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  return [llength $chain]
}

# The root gate is the one load that the builder left on the clock pad's net, and the pad
# drives it directly. The gate in turn drives only the first buffer of the gated tree, which
# the builder put beside it, and whose net also feeds the test clock. The enable register of
# the root gate, with any inverter or buffer behind it, moves beside the gate.
set root_buffers [remove_pad_buffers [$root_gate findITerm CLK]]
lassign [$root_gate getLocation] gate_x gate_y
set net [net_of $root_gate GATE]
while {1} {
  set driver [driver_of $net]
  if {$driver eq ""} break
  set inst [$driver getInst]
  $inst setLocation [expr {$gate_x - 8000}] $gate_y
  if {[is_flop $inst] || ![is_buffer $inst]} break
  set net [net_of $inst A]
}
puts "clock tree: root gate at [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] um, $root_buffers buffers taken off its input, enable register [plain_name $inst] beside it"
set gated_loads [lmap iterm [[net_of $root_gate GCLK] getITerms] { expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]} }]
if {[llength $gated_loads] != 1 || ![is_buffer [lindex $gated_loads 0]]} {
  error "the root gate drives [llength $gated_loads] pins, not one tree buffer"
}
set root_buffer [lindex $gated_loads 0]
set tree_root [net_of $root_buffer X]

# Branch of buffers with at most eight loads each, built from the registers up: loads are
# taken in order along the core edge, eight to a buffer at their middle, until one buffer
# is left, which stands beside the clock source.
proc build_branch {name root_net registers source} {
  global block db core
  set loads [lmap inst $registers { list {*}[pin_center [$inst findITerm CLK]] [$inst findITerm CLK] }]
  set level 0
  while {1} {
    set loads [lsort -integer -index 0 [lmap load $loads { list [expr {[lindex $load 1] - [lindex $load 0]}] {*}$load }]]
    set loads [lmap load $loads { lrange $load 1 end }]
    set groups {}
    for {set index 0} {$index < [llength $loads]} {incr index 8} {
      lappend groups [lrange $loads $index [expr {$index + 7}]]
    }
    set next {}
    set count 0
    foreach group $groups {
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 0]
        incr y [lindex $load 1]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set top [expr {[llength $groups] == 1}]
      if {$top} {
        lassign [pin_center $source] x y
        set x [expr {min(max($x, [$core xMin] + 8000), [$core xMax] - 20000)}]
        set y [expr {min(max($y, [$core yMin] + 4000), [$core yMax] - 8000)}]
      }
      set cell [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_16"}]
      set buffer [odb::dbInst_create $block [$db findMaster $cell] ${name}_buffer_${level}_$count]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_${level}_$count]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      foreach load $group {
        [lindex $load 2] connect $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr count
    }
    incr level
    if {[llength $next] == 1} {
      [lindex $next 0 2] connect $root_net
      return $level
    }
    set loads $next
  }
}
set usb_levels [build_branch usb_port_clock $usb_root $usb_registers [$usb_mux findITerm X]]
# The pins ahead of the root gate get a tree of their own from the builder, behind a buffer
# beside the clock entry. Its delay to the gated tree's arrival is added later, at its root.
set watch_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] core_watch_clock_root]
$watch_buffer setLocation [expr {$gate_x - 16000}] $gate_y
$watch_buffer setPlacementStatus PLACED
set watch_net [odb::dbNet_create $block core_watch_clock]
$watch_net setSigType CLOCK
[$watch_buffer findITerm A] connect $core_root
[$watch_buffer findITerm X] connect $watch_net
foreach iterm $watch_pins {
  $iterm connect $watch_net
}
clock_tree_synthesis -clk_nets core_watch_clock -buf_list {sg13g2_buf_2 sg13g2_buf_4} -root_buf sg13g2_buf_4 -sink_clustering_size 8 {*}$tree_options

# The SPI and interrupt registers hang on the core clock pad's own net: their outputs have
# the least room, and a buffer of any size cost them 0.1 ns or more.
foreach inst $core_registers {
  [$inst findITerm CLK] connect $core_root
}
puts "clock tree: USB port branch of $usb_levels levels, [llength $core_registers] core port registers on the clock pad net"

# The builder also buffers the short wire from each clock pad to its test mux; those
# buffers only add latency to the port registers' branch, so they go.
set pad_buffers 0
foreach mux [list $usb_mux $pcie_mux] {
  incr pad_buffers [remove_pad_buffers [$mux findITerm A0]]
}
puts "clock tree: $pad_buffers buffers taken off the wires from the clock pads to the muxes"

# Test inputs of the clock muxes back on the core clock behind the root gate, each through a
# buffer beside the gated tree's first buffer and one beside its mux, since shift mode runs every tree from
# the core clock pad. The root gate is open in test mode.
set count 0
foreach mux [list $usb_mux $pcie_mux] {
  set near [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] test_clock_buffer_root_$count]
  set far [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] test_clock_buffer_mux_$count]
  $near setLocation {*}[$root_buffer getLocation]
  $far setLocation {*}[$mux getLocation]
  $near setPlacementStatus PLACED
  $far setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block test_clock_trunk_$count]
  set feed [odb::dbNet_create $block test_clock_feed_$count]
  [$near findITerm A] connect $tree_root
  [$near findITerm X] connect $trunk
  [$far findITerm A] connect $trunk
  [$far findITerm X] connect $feed
  $mux setDoNotTouch 0
  [$mux findITerm A1] connect $feed
  $mux setDoNotTouch 1
  incr count
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_propagated_clock [all_clocks]
detailed_placement
check_placement

# Each memory's clock pin gets a buffer of its own, fed from a net of its own
# gated clock's tree (below the gate or a copy of it, through buffers only) that has room for
# one more load. Nets within 400 um are ranked by how close their driver switches to the
# median register arrival of the domain, less the buffer and a designed offset, and nets out
# of reach by distance. An early memory clock eases the hold of its write pins and the setup
# of its read data, and the offset keeps it inside the tree's skew.
set memory_offset 0.1
set memory_buffer_delay 0.15
estimate_parasitics -placement
proc arrival_at {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} continue
  dict lappend register_arrivals [get_name [lindex [get_property $pin clocks] 0]] [get_property $pin arrival_max_rise]
}
proc hook_memory_buffer {buffer source distance count} {
  global block db core
  if {$distance <= 200000} {
    [$buffer findITerm A] connect $source
    return ""
  }
  set feed [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] memory_feed_buffer_$count]
  lassign [pin_center [driver_of $source]] x y
  $feed setLocation [expr {min(max($x, [$core xMin] + 8000), [$core xMax] - 20000)}] [expr {min(max($y, [$core yMin] + 4000), [$core yMax] - 8000)}]
  $feed setPlacementStatus PLACED
  set net [odb::dbNet_create $block memory_feed_$count]
  $net setSigType CLOCK
  [$feed findITerm A] connect $source
  [$feed findITerm X] connect $net
  [$buffer findITerm A] connect $net
  return $feed
}
set count 0
set memory_buffers {}
foreach memory $memory_clocks {
  lassign $memory inst root
  lassign [pin_center [$inst findITerm A_CLK]] pin_x pin_y
  set nets [list $root]
  if {[dict exists $gate_parts [$root getName]]} {
    lappend nets {*}[dict get $gate_parts [$root getName]]
  }
  set candidates {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [driver_of $net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set load [$iterm getInst]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend nets [net_of $load X]
      }
    }
    if {$loads < 8 && $driver ne ""} {
      lassign [pin_center $driver] x y
      lappend candidates [list $net [arrival_at $driver] [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
  }
  set clock [get_name [lindex [get_property [get_pins [[[driver_of $root] getInst] getName]/GCLK] clocks] 0]]
  set arrivals [lsort -real [dict get $register_arrivals $clock]]
  set target [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - $memory_offset - $memory_buffer_delay}]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival distance
    lappend ranked [list {*}$candidate [expr {$distance <= 400000 ? abs($arrival - $target) : 1000.0 + $distance}]]
  }
  if {[llength $ranked] == 0} {
    error "no net of [$root getName] has room for [plain_name $inst]"
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] memory_clock_buffer_$count]
  $buffer setLocation [expr {min(max($pin_x, [$core xMin] + 8000), [$core xMax] - 20000)}] [expr {min(max($pin_y, [$core yMin] + 4000), [$core yMax] - 8000)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block memory_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  [$inst findITerm A_CLK] connect $net

  # The four best by that estimate are tried, and the one that clocks the memory closest to
  # the median less the offset is kept: a long wire from the net, or a net that another
  # memory's buffer drives, can make the estimate late by 0.4 ns. What the wire makes the
  # net's other loads later counts against a net as well. A net over 200 um away feeds a
  # second buffer beside its driver, which drives the long wire, so that neither the net's
  # other loads nor the memory's clock pin see a slow edge.
  set trials [lrange [lsort -real -index 3 $ranked] 0 3]
  estimate_parasitics -placement
  set before {}
  foreach candidate $trials {
    foreach iterm [[lindex $candidate 0] getITerms] {
      if {![$iterm isOutputSignal]} {
        dict set before [$iterm getId] [arrival_at $iterm]
      }
    }
  }
  set best ""
  foreach candidate $trials {
    lassign $candidate source arrival distance
    set feed [hook_memory_buffer $buffer $source $distance $count]
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    set later 0.0
    foreach iterm [$source getITerms] {
      if {![$iterm isOutputSignal] && [dict exists $before [$iterm getId]]} {
        set later [expr {max($later, [arrival_at $iterm] - [dict get $before [$iterm getId]])}]
      }
    }
    set miss [expr {abs($arrival - $target - $memory_buffer_delay) + $later}]
    if {$best eq "" || $miss < $best_miss} {
      set best $candidate
      set best_miss $miss
      set best_arrival $arrival
    }
    [$buffer findITerm A] disconnect
    if {$feed ne ""} {
      set feed_net [net_of $feed X]
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $feed_net
    }
  }
  lassign $best source arrival distance
  hook_memory_buffer $buffer $source $distance $count
  lappend memory_buffers [list $inst $buffer]
  incr count
  puts [format "clock tree: %s on %s through a buffer, driver at %.3f ns, memory at %.3f against %.3f, %.0f um away" [plain_name $inst] \
    [[lindex $best 0] getName] [lindex $best 1] $best_arrival [expr {$target + $memory_buffer_delay}] [ord::dbu_to_microns [lindex $best 2]]]
}
detailed_placement
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Delay cells ahead of a branch, so that its pins land on a given mean arrival: cells go in
# one at a time in front of the branch's first buffer, the longest first, each kept only while
# it brings the mean of the pins closer without passing the target by more than 50 ps.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}
proc timing_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc delay_branch {name buffer pins target} {
  global block db
  set gap [expr {$target - [mean_arrival $pins]}]
  set cells {}
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
    while {1} {
      set input [$buffer findITerm [expr {[$buffer findITerm A] ne "NULL" ? "A" : "CLK"}]]
      set feed [$input getNet]
      set delay [odb::dbInst_create $block [$db findMaster $cell] ${name}_delay_[llength $cells]]
      $delay setLocation {*}[$buffer getLocation]
      $delay setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_delayed_[llength $cells]]
      $net setSigType CLOCK
      [$delay findITerm A] connect $feed
      [$delay findITerm X] connect $net
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set next [expr {$target - [mean_arrival $pins]}]
      if {abs($next) < abs($gap) && $next > -0.05} {
        set gap $next
        lappend cells $cell
        continue
      }
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      break
    }
  }
  puts [format "clock tree: %s behind %d delay cells, %.3f ns from its target" $name [llength $cells] $gap]
}
set core_timing_pins {}
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] core_clk] >= 0} {
    lappend core_timing_pins $pin
  }
}
estimate_parasitics -placement
set core_mean [mean_arrival $core_timing_pins]
puts [format "clock tree: mean arrival of the %d core_clk registers %.3f ns" [llength $core_timing_pins] $core_mean]

# The branch ahead of the root gate runs at idle, so its tree has small buffers and its delay
# is a few delay cells beside the clock entry, where its registers stand. It aims 0.15 ns
# before the mean: the routed layout has a delay cell about as slow as this estimate does,
# but the long wires of the gated tree faster, and the two then meet. Each memory that its
# buffer clocks early gets delay cells too.
set watch_offset -0.15
delay_branch core_watch_clock $watch_buffer [lmap iterm $watch_pins { timing_pin $iterm }] [expr {$core_mean + $watch_offset}]
foreach memory $memory_buffers {
  lassign $memory inst buffer
  set pin [timing_pin [$inst findITerm A_CLK]]
  if {[get_property $pin arrival_max_rise] < $core_mean - $memory_offset - 0.05} {
    delay_branch [$buffer getName] $buffer [list $pin] [expr {$core_mean - $memory_offset}]
  }
}

# The builder balances the branches behind gates only to a few tenths of a nanosecond, and
# inside the widest branches sinks lie 0.3 ns apart. Single buffers above the latest sinks
# go where that brings them earlier, then delay cells go ahead of every early branch, from
# the gates below the root gate down to the leaf buffers. The global route stage does the
# same again on its routes.
source flow/clock_balance.tcl
set skew_window 0.3
balance_core_tree $core_root $skew_window skew_balance "estimate_parasitics -placement"
detailed_placement
check_placement
global_connect

# The constraints again, now that the tree is built: ports follow the clock arrivals.
set ::clock_tree_built 1
set functional_scenes_only 1
source flow/scenes.tcl

estimate_parasitics -placement
report_clock_skew -setup
# The SPI and interrupt registers keep their size through the repairs here and on the global
# routes, which find room on their outputs that extraction takes away. They are free only
# while distribution moves their reset and scan enable pins.
foreach inst $core_registers {
  $inst setDoNotTouch 1
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05

# Shift joins for hold: the scan inputs and the links between trees need delay there.
# SRAM write pins need a margin; the PCIe outbound data needs delay at the fast corner.
add_shift_scenes
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1

# Port registers stand beside their pads now, and repair moved registers towards their clock
# buffers: the scan enable and reset trees and the tie clusters reach the loads that left their
# nets' reach, and the tree cells are sized again on this stage's wires, for a slew of 0.4 ns at
# every pin.
source flow/distribution.tcl
foreach inst $core_registers {
  $inst setDoNotTouch 0
}
follow_distribution
follow_tie_clusters
resize_distribution -placement 0.4
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_supplies
check_distribution $results/cts -placement
foreach inst $core_registers {
  $inst setDoNotTouch 1
}

# figures
source flow/report.tcl
report_stage $results/cts
report_scenes $results/cts

write_db $results/cts.odb
write_def $results/cts.def
