# Buffer trees of scan_en and of the domain resets, and clusters of tie cells on the constant
# nets: build_distribution and build_tie_clusters make them on the global placement,
# follow_distribution and follow_tie_clusters extend them to loads that later steps moved away.
# Needs distribution_check.tcl for the test of port registers and the reach of a tie.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Load that each buffer drives with an output slew of 0.30 ns at the slow corner, in pF, from
# the kit's slow Liberty at an input slew of 0.33 ns. Wire is priced at the platform's
# correlated 0.18 fF/um, and a net's length at its half perimeter times 1 + 0.06 for each pin
# beyond three.
set tree_sizes {sg13g2_buf_1 0.046 sg13g2_buf_2 0.091 sg13g2_buf_4 0.180 sg13g2_buf_8 0.364 sg13g2_buf_16 0.725}
set tree_wire_capacitance 0.00018
set tree_fanout 8

# No wire of a tree runs more than 400 um from its driver to a load unless it crosses a macro; a
# longer one gets repeaters. 400 um of signal wire adds about 0.03 ns at the slow corner.
set tree_reach 400.0

# Loads more than 300 um apart along their longer side, such as on both sides of the bank column,
# share no net of level 1. The gap doubles with each level, and a level that would join no nodes
# at all is clustered without it.
set tree_gap 300.0

# Macros with a margin of 32 um, kept free of tree cells: that takes in the 10 um halo, which
# has no rows, and closes the 60 um channels between banks, whose wires the estimates and the
# router lead out through the mouths.
proc tree_macro_boxes {margin} {
  global block
  set margin [ord::microns_to_dbu $margin]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}
set tree_macros [tree_macro_boxes 32.0]

proc tree_plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc tree_pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Capacitance of a cell's input pin in the slow library
proc tree_pin_capacitance {master pin} {
  global tree_pin_capacitances
  set key $master/$pin
  if {![info exists tree_pin_capacitances($key)]} {
    set tree_pin_capacitances($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return $tree_pin_capacitances($key)
}

proc tree_in_macro {x y {boxes tree_macros}} {
  upvar #0 $boxes macros
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Nearest point inside the core and off the macros, straight along x or y; the detailed placer
# takes it from there.
proc tree_free_point {x y {boxes tree_macros}} {
  global core
  set x [expr {min(max($x, [$core xMin] + 2000), [$core xMax] - 10000)}]
  set y [expr {min(max($y, [$core yMin] + 2000), [$core yMax] - 6000)}]
  if {![tree_in_macro $x $y $boxes]} {
    return [list $x $y]
  }
  set step [ord::microns_to_dbu 10.0]
  set best {}
  foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
    set point_x $x
    set point_y $y
    while {[tree_in_macro $point_x $point_y $boxes]} {
      incr point_x [expr {$dx * $step}]
      incr point_y [expr {$dy * $step}]
    }
    if {$point_x < [$core xMin] || $point_x > [$core xMax] || $point_y < [$core yMin] || $point_y > [$core yMax]} continue
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $point_x $point_y]
    }
  }
  lrange $best 1 2
}

# Buffers and inverters from the source pin down, and the pins that they feed, each with its
# polarity. Repair puts inverters in pairs; synthesis may have put a single one ahead of logic,
# and its loads then hang on an inverted tree.
proc tree_collect {source} {
  set cells {}
  set sinks {}
  set pending [list [list [$source getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[llength [$net getBTerms]]} {
      error "distribution: [$net getName] below [tree_plain_name [$source getInst]] reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
        lappend sinks [list $iterm $inverted]
        continue
      }
      if {[$inst isDoNotTouch]} {
        error "distribution: [tree_plain_name $inst] below [tree_plain_name [$source getInst]] is dont_touch"
      }
      lappend cells $inst
      set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
      }
    }
  }
  list $cells $sinks
}

# The buffers that placement and synthesis left go, with their nets.
proc tree_dissolve {cells sinks} {
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Clusters of at most eight nodes {x y pin capacitance}: the nodes are split across the longer
# side of their box, at a gap wider than the given one if there is one, else in shares of whole
# clusters, until each part fills one cluster.
proc tree_clusters {nodes gap_limit} {
  global tree_fanout
  set count [llength $nodes]
  if {$count == 1} {
    return [list $nodes]
  }
  set clusters [expr {($count + $tree_fanout - 1) / $tree_fanout}]
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $nodes]
  set gap 0
  for {set index 1} {$index < $count} {incr index} {
    set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set split $index
    }
  }
  if {[ord::dbu_to_microns $gap] <= $gap_limit} {
    if {$clusters <= 1} {
      return [list $nodes]
    }
    set first [expr {$clusters / 2}]
    set split [expr {($count * $first + $clusters / 2) / $clusters}]
    set split [expr {min($split, $tree_fanout * $first)}]
    set split [expr {max($split, $count - $tree_fanout * ($clusters - $first))}]
  }
  concat [tree_clusters [lrange $sorted 0 [expr {$split - 1}]] $gap_limit] [tree_clusters [lrange $sorted $split end] $gap_limit]
}

# Smallest buffer for the wire from (x, y) to the nodes and their pins
proc tree_size {x y nodes} {
  global tree_sizes tree_wire_capacitance
  set xs [concat $x [lmap node $nodes { lindex $node 0 }]]
  set ys [concat $y [lmap node $nodes { lindex $node 1 }]]
  set pins [llength $xs]
  set length [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set length [expr {$length * (1.0 + 0.06 * max(0, $pins - 3))}]
  set load [expr {$length * $tree_wire_capacitance}]
  foreach node $nodes {
    set load [expr {$load + [lindex $node 3]}]
  }
  foreach {master capacity} $tree_sizes {
    if {$load <= $capacity} {
      return $master
    }
  }
  return $master
}

# One tree cell near (x, y), sized for its wire and driving the nodes; returns the node of its
# input.
proc tree_cell {name x y nodes {kind buffer}} {
  global block db tree_created
  lassign [tree_free_point $x $y] x y
  set master [tree_size $x $y $nodes]
  if {$kind eq "inverter"} {
    set master [string map {buf inv} $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst getFirstOutput] connect $net
  foreach node $nodes {
    [lindex $node 2] connect $net
  }
  lappend tree_created $inst $net
  list $x $y [$inst findITerm A] [tree_pin_capacitance $master A]
}

# Point at a distance along the path from (x, y) to (to_x, to_y), along y first and then x, or
# along x first
proc tree_path_point {x y to_x to_y along order} {
  if {$order eq "xy"} {
    lassign [tree_path_point $y $x $to_y $to_x $along yx] y x
    return [list $x $y]
  }
  set step_y [expr {min($along, abs($to_y - $y))}]
  set step_x [expr {min($along - $step_y, abs($to_x - $x))}]
  list [expr {$x + ($to_x >= $x ? $step_x : -$step_x)}] [expr {$y + ($to_y >= $y ? $step_y : -$step_y)}]
}

# Repeaters from a node towards (x, y), one at each tree_reach along the path, or where the path
# enters a macro, or where it leaves the macro; returns the node that takes the given one's place.
# Of the two paths the one with less length over macros is taken.
proc tree_repeaters {name x y node} {
  global tree_reach
  set reach [ord::microns_to_dbu $tree_reach]
  set step [ord::microns_to_dbu 10.0]
  lassign $node node_x node_y
  set length [expr {abs($x - $node_x) + abs($y - $node_y)}]
  set covered {}
  foreach order {yx xy} {
    set inside 0
    for {set along 0} {$along < $length} {incr along $step} {
      incr inside [tree_in_macro {*}[tree_path_point $node_x $node_y $x $y $along $order]]
    }
    lappend covered [list $inside $order]
  }
  set order [lindex [lsort -integer -index 0 $covered] 0 1]
  set count 0
  while {1} {
    lassign $node node_x node_y
    set left [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$left <= $reach} break
    set along $reach
    while {$along > $step && [tree_in_macro {*}[tree_path_point $node_x $node_y $x $y $along $order]]} {
      incr along -$step
    }
    if {$along <= $step} {
      set along $reach
      while {$along < $left && [tree_in_macro {*}[tree_path_point $node_x $node_y $x $y $along $order]]} {
        incr along $step
      }
      if {$along >= $left} break
    }
    incr count
    set node [tree_cell ${name}_$count {*}[tree_path_point $node_x $node_y $x $y $along $order] [list $node]]
  }
  return $node
}

# Levels from the loads up to one buffer at their centre, then a root beside the source. Level 1
# drives the loads.
proc tree_build {name source_point source_net loads kind} {
  global tree_gap
  set nodes $loads
  set level 1
  set gap $tree_gap
  while {1} {
    set clusters [tree_clusters $nodes $gap]
    if {[llength $clusters] == [llength $nodes] && [llength $nodes] > 1} {
      set clusters [tree_clusters $nodes 1e9]
    }
    set gap [expr {2 * $gap}]
    set next {}
    set index 0
    foreach cluster $clusters {
      set x 0
      set y 0
      foreach node $cluster {
        incr x [lindex $node 0]
        incr y [lindex $node 1]
      }
      set x [expr {$x / [llength $cluster]}]
      set y [expr {$y / [llength $cluster]}]
      set reached {}
      foreach node $cluster {
        lappend reached [tree_repeaters ${name}_${level}_${index}_[llength $reached] $x $y $node]
      }
      lappend next [tree_cell ${name}_${level}_$index $x $y $reached]
      incr index
    }
    set nodes $next
    if {[llength $nodes] == 1} break
    incr level
  }

  lassign $source_point root_x root_y
  set top [tree_repeaters ${name}_trunk $root_x $root_y [lindex $nodes 0]]
  set root [tree_cell ${name}_root $root_x $root_y [list $top] $kind]
  [lindex $root 2] connect $source_net
  return $level
}

# Trees by source pin: scan_en from its pad, each domain reset from the test bypass mux of its
# reset_sync. Port registers of a reset tree get a tree of their own from its source: some are
# clocked far ahead of the rest of their domain, and their recovery leaves the reset less time.
proc build_distribution {} {
  global block tree_created
  set sources [list scan_enable_tree [$block findITerm u_pad_scan_en/p2c]]
  foreach inst [$block getInsts] {
    if {[regexp {^u_core/u_clock_reset/u_([a-z_]+)_reset_sync/u_bypass/u_cell$} [tree_plain_name $inst] -> domain]} {
      lappend sources reset_tree_$domain [$inst findITerm X]
    }
  }
  if {[llength $sources] < 4} {
    error "distribution: [expr {[llength $sources] / 2 - 1}] reset trees found"
  }

  set tree_created {}
  set nets {}
  foreach {name source} $sources {
    if {$source eq "NULL" || [$source getNet] eq "NULL"} {
      error "distribution: $name has no source net"
    }
    lassign [tree_collect $source] cells sinks
    set source_net [$source getNet]
    lappend nets $source_net
    tree_dissolve $cells $sinks

    set source_point [tree_free_point {*}[tree_pin_point $source]]
    set groups [dict create]
    foreach sink $sinks {
      lassign $sink iterm inverted
      set port [expr {$name ne "scan_enable_tree" && [tree_port_register [$iterm getInst]]}]
      set group $name[expr {$port ? "_port" : ""}][expr {$inverted ? "_inverted" : ""}]
      lassign [tree_pin_point $iterm] x y
      dict lappend groups $group [list $x $y $iterm [tree_pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]]
    }
    set before [expr {[llength $tree_created] / 2}]
    foreach group [lsort [dict keys $groups]] {
      set loads [dict get $groups $group]
      set levels [tree_build $group $source_point $source_net $loads [expr {[string match *_inverted $group] ? "inverter" : "buffer"}]]
      puts "distribution: $group, [llength $loads] loads, $levels levels of clusters"
    }
    puts [format "distribution: %s, %d cells in place of %d buffers and inverters" $name \
      [expr {[llength $tree_created] / 2 - $before}] [llength $cells]]
  }
  tree_keep $nets
}

# Later repair leaves the trees as they are.
proc tree_keep {nets} {
  global tree_created
  foreach {inst net} $tree_created {
    $inst setDoNotTouch 1
    lappend nets $net
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "distribution: [expr {[llength $tree_created] / 2}] cells and [llength $nets] nets dont_touch"
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# A load that was moved beyond reach of the tree cell that drives it, such as a port register
# placed beside its pad for its clock, is taken off that cell's net and fed through repeaters
# from it; the repeaters take its place on the net.
proc follow_distribution {} {
  global block tree_created tree_reach
  set tree_created {}
  foreach inst [$block getInsts] {
    if {![regexp {^(scan_enable|reset)_tree} [$inst getName]] || ![$inst isDoNotTouch]} continue
    set output [$inst getFirstOutput]
    set net [$output getNet]
    lassign [tree_pin_point $output] x y
    set index 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(scan_enable|reset)_tree} [$load getName]]} continue
      lassign [tree_pin_point $iterm] load_x load_y
      if {[ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]] <= $tree_reach} continue
      $net setDoNotTouch 0
      $iterm disconnect
      while {[$block findInst [$inst getName]_moved_${index}_0] ne "NULL"} { incr index }
      set node [list $load_x $load_y $iterm [tree_pin_capacitance [[$load getMaster] getName] [[$iterm getMTerm] getName]]]
      set node [tree_repeaters [$inst getName]_moved_$index $x $y [tree_cell [$inst getName]_moved_${index}_0 $load_x $load_y [list $node]]]
      [lindex $node 2] connect $net
      $net setDoNotTouch 1
      incr index
    }
  }
  puts "distribution: [expr {[llength $tree_created] / 2}] cells added for moved loads"
  tree_keep {}
}

# Tree cells sized again on the stage's estimate: the driver of each net whose slowest pin has a
# slew over the limit goes one size up, for at most three rounds. scan_en is freed from its
# case analysis meanwhile, since the estimate skips constant nets.
proc resize_distribution {estimate limit} {
  global block db
  set sizes {1 2 2 4 4 8 8 16}
  unset_case_analysis [get_ports scan_en]
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics $estimate
    set resized 0
    foreach inst [$block getInsts] {
      if {![regexp {^(scan_enable|reset)_tree} [$inst getName]]} continue
      set worst 0.0
      foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set worst [expr {max($worst, [get_property [tree_timing_pin $iterm] slew_max])}]
      }
      if {$worst <= $limit || ![regexp {^(sg13g2_(buf|inv)_)([0-9]+)$} [[$inst getMaster] getName] -> kind - size]} continue
      if {![dict exists $sizes $size]} continue
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster $kind[dict get $sizes $size]]
      $inst setDoNotTouch 1
      incr resized
    }
    puts "distribution: round $round, $resized tree cells one size up"
    if {$resized == 0} break
  }
  set_case_analysis 0 [get_ports scan_en]
}

# Constant nets. Synthesis ties every reset pin of the storage flops and the memories' unused
# inputs to one tie cell of each kind, which repair would buffer like any other net of
# thousands of loads. Each net of a tie cell with more than eight loads, behind any buffers,
# is split instead into clusters of at most eight loads by location, and each cluster gets a
# tie cell of the same kind at its centre, on a net of its own. A load behind an inverter
# takes a tie cell of the other kind.
set tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

# Tie cells keep only the 10 um halo of each macro and a little more: they have no wire beyond
# their own cluster, so they may stand in the bank channels beside the pins that they tie.
set tie_macros [tree_macro_boxes 12.0]

# The check allows tie_reach from a tie cell to each of its loads; cells are placed for 80% of
# it, which leaves the rest for the detailed placer's moves.
set tie_build_reach [expr {0.8 * $tie_reach}]

# Parts of a cluster whose loads lie within reach of the point where their tie cell goes, each
# {x y nodes}: a part that reaches farther is halved across the longer side of its box.
proc tie_split {nodes} {
  global tie_build_reach
  set x 0
  set y 0
  foreach node $nodes {
    incr x [lindex $node 0]
    incr y [lindex $node 1]
  }
  lassign [tree_free_point [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}] tie_macros] x y
  set farthest 0
  foreach node $nodes {
    set farthest [expr {max($farthest, abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y))}]
  }
  if {[llength $nodes] == 1 || [ord::dbu_to_microns $farthest] <= $tie_build_reach} {
    return [list [list $x $y $nodes]]
  }
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $nodes]
  set half [expr {[llength $sorted] / 2}]
  concat [tie_split [lrange $sorted 0 [expr {$half - 1}]]] [tie_split [lrange $sorted $half end]]
}

# One tie cell of the given kind at (x, y), driving the nodes
proc tie_cell {name master x y nodes} {
  global block db tree_created
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst getFirstOutput] connect $net
  foreach node $nodes {
    [lindex $node 2] connect $net
  }
  lappend tree_created $inst $net
}

proc build_tie_clusters {} {
  global block tree_created tree_fanout tree_gap tie_outputs
  set ties {}
  foreach inst [$block getInsts] {
    if {[dict exists $tie_outputs [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }

  set tree_created {}
  set counts {hi 0 lo 0}
  foreach tie $ties {
    set master [[$tie getMaster] getName]
    set output [$tie findITerm [dict get $tie_outputs $master]]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [tree_collect $output] cells sinks
    if {[llength $sinks] <= $tree_fanout} continue
    set name [tree_plain_name $tie]
    tree_dissolve $cells $sinks
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net

    set groups [dict create]
    foreach sink $sinks {
      lassign $sink iterm inverted
      set level [expr {($master eq "sg13g2_tiehi") != $inverted ? "hi" : "lo"}]
      dict lappend groups $level [list {*}[tree_pin_point $iterm] $iterm]
    }
    set before [expr {[llength $tree_created] / 2}]
    dict for {level loads} $groups {
      foreach cluster [tree_clusters $loads $tree_gap] {
        foreach part [tie_split $cluster] {
          lassign $part x y nodes
          tie_cell tie_cluster_${level}_[dict get $counts $level] sg13g2_tie$level $x $y $nodes
          dict incr counts $level
        }
      }
    }
    puts [format "tie clusters: %s (%s), %d loads, %d tie cells in place of it and %d buffers and inverters" \
      $name $master [llength $sinks] [expr {[llength $tree_created] / 2 - $before}] [llength $cells]]
  }
  tree_keep {}
}

# A load that was moved beyond reach of its tie cell is taken off that cell's net and gets a
# tie cell of its own beside it.
proc follow_tie_clusters {} {
  global block tree_created tie_build_reach
  set tree_created {}
  foreach inst [$block getInsts] {
    if {![string match tie_cluster_* [$inst getName]] || ![$inst isDoNotTouch]} continue
    set output [$inst getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    # repair can leave a tie cell of a cluster with no load
    if {$net eq "NULL"} continue
    lassign [tree_pin_point $output] x y
    set index 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [tree_pin_point $iterm] load_x load_y
      if {[ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]] <= $tie_build_reach} continue
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
      # an earlier stage may have moved loads of this cluster under the same names
      while {[$block findInst [$inst getName]_moved_$index] ne "NULL"} { incr index }
      tie_cell [$inst getName]_moved_$index [[$inst getMaster] getName] {*}[tree_free_point $load_x $load_y tie_macros] [list [list $load_x $load_y $iterm]]
      incr index
    }
  }
  puts "tie clusters: [expr {[llength $tree_created] / 2}] tie cells added for moved loads"
  tree_keep {}

  # A tie cell of its own for one load, such as a scan lockup latch's, moves to its load.
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match tie_cluster_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    set output [$inst getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] != 1} continue
    lassign [tree_pin_point $output] x y
    lassign [tree_pin_point [lindex $loads 0]] load_x load_y
    if {[ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]] <= $tie_build_reach} continue
    $inst setLocation {*}[tree_free_point $load_x $load_y tie_macros]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "tie cells: $moved single-load tie cells moved to their load"
}
