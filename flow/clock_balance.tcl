# Balance of a clock tree after it is built: single buffers out above its latest sinks, delay
# cells in ahead of its early branches, at every level from the gates below the root down to
# the leaf buffers. Needs a loaded design with propagated clocks; estimate is the command that
# brings the parasitics up to date after each change.

proc balance_loads {net} {
  set cells {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master] || ([string match sg13g2_slgcp* $master] && $pin eq "CLK")} {
      lappend cells $inst
    } elseif {$pin in {CLK GATE_N A_CLK}} {
      lappend pins [get_pins [$inst getName]/$pin]
    }
  }
  list $cells $pins
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# earliest and latest sink below a tree cell
proc balance_span {inst} {
  set low 1e9
  set high -1e9
  set nets [list [balance_output $inst]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    lassign [balance_loads $net] cells pins
    foreach cell $cells {
      lappend nets [balance_output $cell]
    }
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  list $low $high
}

# One delay cell between a tree cell and the net that feeds it; returns the cell.
proc balance_insert {inst master name} {
  set block [ord::get_db_block]
  set input [$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
  set feed [$input getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$delay findITerm A] connect $feed
  [$delay findITerm X] connect $net
  $input disconnect
  $input connect $net
  return $delay
}

proc balance_remove {delay inst} {
  set input [$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
  set feed [[$delay findITerm A] getNet]
  set net [$input getNet]
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
}

# Cells go in ahead of a tree cell one at a time while the earliest sink below lies over
# 20 ps before low_bound: each the slowest whose delay at the slow corner (with a short wire
# into a tree cell) is no more than that gap, or the fastest if the gap is smaller, as long as
# it lets the latest sink stay under high_bound. A cell that brings that sink over the bound
# comes out again. Then the cells below are taken the same way. Returns the cells put in.
set balance_delays {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.34 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.12}
proc balance_node {inst low_bound high_bound prefix estimate} {
  global balance_count balance_delays
  set added 0
  lassign [balance_span $inst] low high
  if {$low >= $low_bound} { return 0 }
  set masters [dict keys $balance_delays]
  while {$low_bound - $low > 0.02} {
    set fits {}
    dict for {master delay} $balance_delays {
      if {$high + $delay <= $high_bound && ($delay <= $low_bound - $low || $master eq [lindex $masters end])} {
        lappend fits $master
      }
    }
    if {[llength $fits] == 0} break
    set cell [balance_insert $inst [lindex $fits 0] ${prefix}_$balance_count]
    eval $estimate
    lassign [balance_span $inst] next_low next_high
    if {$next_high > $high_bound} {
      balance_remove $cell $inst
      eval $estimate
      break
    }
    incr balance_count
    incr added
    set low $next_low
    set high $next_high
  }
  if {$low < $low_bound} {
    set output [balance_output $inst]
    if {$output ne "NULL"} {
      foreach cell [lindex [balance_loads $output] 0] {
        incr added [balance_node $cell $low_bound $high_bound $prefix $estimate]
      }
    }
  }
  return $added
}

# A buffer that drives one other tree cell alone, with sinks below it later than
# high_bound, is taken out where that makes the latest of them earlier and none earlier than
# low_bound. Returns the buffers taken out.
proc balance_late {net low_bound high_bound estimate} {
  set block [ord::get_db_block]
  set names {}
  set nets [lmap cell [lindex [balance_loads $net] 0] { balance_output $cell }]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach inst [lindex [balance_loads $net] 0] {
      set output [balance_output $inst]
      if {$output eq "NULL"} continue
      lappend nets $output
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend names [$inst getName]
      }
    }
  }
  set removed 0
  foreach name $names {
    set inst [$block findInst $name]
    set output [balance_output $inst]
    lassign [balance_loads $output] cells pins
    if {[llength $cells] != 1 || [llength $pins] != 0} continue
    set child [lindex $cells 0]
    lassign [balance_span $child] low high
    if {$high <= $high_bound} continue
    set input [$child findITerm [expr {[$child findITerm A] ne "NULL" ? "A" : "CLK"}]]
    set feed [[$inst findITerm A] getNet]
    $input disconnect
    $input connect $feed
    [$inst findITerm A] disconnect
    eval $estimate
    lassign [balance_span $child] next_low next_high
    if {$next_high < $high && $next_low >= $low_bound} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      continue
    }
    [$inst findITerm A] connect $feed
    $input disconnect
    $input connect $output
    eval $estimate
  }
  return $removed
}

# earliest and latest sink below the tree cells on net
proc balance_range {net} {
  set low 1e9
  set high -1e9
  foreach cell [lindex [balance_loads $net] 0] {
    lassign [balance_span $cell] cell_low cell_high
    set low [expr {min($low, $cell_low)}]
    set high [expr {max($high, $cell_high)}]
  }
  list $low $high
}

# Both steps on the tree below net: the latest sinks first, toward window after the earliest,
# then every early branch toward window before the latest, without making any sink later
# than that one. The cells on net itself stay as they are, since net is the clock pad's,
# which also clocks the SPI and interrupt output registers, and any load there costs them.
proc balance_core_tree {net window prefix estimate} {
  global balance_count
  eval $estimate
  lassign [balance_range $net] low high
  set before [format "%.3f to %.3f" $low $high]
  set removed [balance_late $net $low [expr {$low + $window}] $estimate]
  lassign [balance_range $net] low high
  set balance_count 0
  set added 0
  foreach top [lindex [balance_loads $net] 0] {
    set output [balance_output $top]
    if {$output eq "NULL"} continue
    foreach cell [lindex [balance_loads $output] 0] {
      incr added [balance_node $cell [expr {$high - $window}] $high $prefix $estimate]
    }
  }
  eval $estimate
  lassign [balance_range $net] low high
  puts [format "clock tree: sinks from %s ns, then %d buffers out and %d delay cells in, sinks from %.3f to %.3f ns" $before $removed $added $low $high]
}
