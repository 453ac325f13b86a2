# Branches of one clock tree that hold its earliest and latest sinks, on a session of the
# clock-tree check

# The check's own session (one mode and corner) walks the trees first, so that the arrivals
# are those that it judges.
set skew_domain [expr {[info exists ::env(SKEW_DOMAIN)] ? $::env(SKEW_DOMAIN) : "core_clk"}]
set skew_window [expr {[info exists ::env(SKEW_WINDOW)] ? $::env(SKEW_WINDOW) : 0.05}]
source [file dirname [info script]]/clock_tree.tcl

# gates above a sink, from the tree's root down
proc gates_above {net_id} {
  global parent
  set gates {}
  while {[dict exists $parent $net_id]} {
    lassign [dict get $parent $net_id] name master arrival x y net_id
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      set gates [linsert $gates 0 [list $name $arrival $x $y]]
    }
  }
  return $gates
}

set sinks {}
foreach sink [dict get $sinks_by_tree $skew_domain] {
  lassign $sink class arrival slew level pin net_id
  if {$class eq "port" || $net_id < 0} {
    continue
  }
  lappend sinks [list $class $arrival $level $pin [gates_above $net_id]]
}
set arrivals [lmap sink $sinks { lindex $sink 1 }]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
puts "skew branches $session $skew_domain: [llength $sinks] tree sinks, earliest [format %.3f $earliest], latest\
  [format %.3f $latest], tree skew [format %.3f [expr {$latest - $earliest}]] ns"

# by the gate right under the root gate (a unit gate, or a register gate straight on the
# root's tree), then by the last gate above the sink
foreach sink $sinks {
  lassign $sink class arrival level pin gates
  set top [expr {[llength $gates] > 1 ? [lindex $gates 1 0] : "(no gate below the root gate)"}]
  set last [expr {[llength $gates] ? [lindex $gates end 0] : "(none)"}]
  dict lappend by_top $top $arrival
  dict lappend by_last $last [list $arrival $level $class [llength $gates] $pin]
}
puts [format "%-64s %6s %7s %7s %7s" "first gate below the root gate" sinks min mean max]
set rows {}
dict for {top values} $by_top {
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  lappend rows [list $top [llength $values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
foreach row [lsort -real -decreasing -index 4 $rows] {
  puts [format "%-64s %6d %7.3f %7.3f %7.3f" {*}$row]
}

# the last gates above the sinks within the window of either end
foreach {end bound} [list earliest [expr {$earliest + $skew_window}] latest [expr {$latest - $skew_window}]] {
  set rows {}
  dict for {gate values} $by_last {
    set inside [lmap value $values { expr {($end eq "earliest" ? [lindex $value 0] <= $bound : [lindex $value 0] >= $bound) ? $value : [continue]} }]
    if {[llength $inside] == 0} continue
    set times [lmap value $inside { lindex $value 0 }]
    set levels [lsort -unique [lmap value $inside { lindex $value 1 }]]
    set depths [lsort -unique [lmap value $inside { lindex $value 3 }]]
    set classes [lsort -unique [lmap value $inside { lindex $value 2 }]]
    set example [lindex [lsort -real -index 0 [expr {$end eq "earliest" ? "-increasing" : "-decreasing"}] $inside] 0 4]
    lappend rows [list $gate [llength $inside] [llength $values] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $levels $depths $classes $example]
  }
  set total 0
  foreach row $rows { incr total [lindex $row 1] }
  puts ""
  puts "$end [format %.0f [expr {1e3 * $skew_window}]] ps: $total sinks behind [llength $rows] last gates"
  set order [expr {$end eq "earliest" ? "-increasing" : "-decreasing"}]
  foreach row [lrange [lsort -real $order -index [expr {$end eq "earliest" ? 3 : 4}] $rows] 0 14] {
    lassign $row gate inside all low high levels depths classes example
    puts [format "  %-72s %4d of %4d sinks %.3f-%.3f ns, levels %s, gates above %s, %s, such as %s" $gate $inside $all $low $high \
      [join $levels /] [join $depths /] [join $classes /] $example]
  }
}
