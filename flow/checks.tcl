# Checks that stop the flow: unmatched constraints, unconstrained endpoints, open supply pins

# Reads an SDC file and stops if any object query in it matches nothing.
proc read_checked_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::unchecked_QUERY {*}$args]]
      if {"-quiet" ni $args} {
        if {[lsearch -glob $args -*] < 0} {
          foreach pattern [concat {*}$args] {
            if {[llength [uplevel 1 [list ::unchecked_QUERY -quiet $pattern]]] == 0} {
              lappend ::unmatched_constraints "QUERY $pattern"
            }
          }
        } elseif {[llength $found] == 0} {
          lappend ::unmatched_constraints "QUERY $args"
        }
      }
      return $found
    }]
  }
  set ::unmatched_constraints {}
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error $message
  }
  if {[llength $::unmatched_constraints]} {
    error "constraints in $file match nothing: [join $::unmatched_constraints {; }]"
  }
}

# Every endpoint timed, every input and output delayed, every register clocked. A port that
# carries a forwarded clock is that clock's source and no data endpoint.
proc check_constrained {report} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set gaps {}
  set heading ""
  foreach line $lines {
    if {[regexp {^Warning} $line]} {
      set heading $line
    } elseif {[string trim $line] ne "" && [string trim $line] ni $clock_ports} {
      lappend gaps "$heading [string trim $line]"
    }
  }
  if {[llength $gaps]} {
    error "constraints leave [llength $gaps] gaps, see $report: [lrange $gaps 0 9]"
  }
}

# Every supply pin of every instance on a supply net, and each supply net whole.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Every macro fixed, inside the core, in R0 or MX so that its pins face north or south,
# and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set faults {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "[$macro getName] is not fixed"
    }
    if {[$macro getOrient] ni {R0 MX}} {
      lappend faults "[$macro getName] is in [$macro getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$macro getName] leaves the core"
    }
    foreach other $macros {
      if {[$other getName] <= [$macro getName]} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "[$macro getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}
