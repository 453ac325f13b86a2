# Macro placement: the eight banks as a central column of four facing pairs, the queue
# memories beside the transaction-layer logic in the east

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# memories by instance name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}
set banks [lmap index {0 1 2 3 4 5 6 7} { find_macro "u_bank${index}\\W" }]
set sq_mem [find_macro {u_sq_mem\W}]
set prp_mem [find_macro {u_prp_mem\W}]
set cq_mem [find_macro {u_cq_mem\W}]

# Side of the signal pins in R0, from the LEF: bottom or top.
proc signal_pin_side {master} {
  set height [$master getHeight]
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] < $height / 2} { incr low } else { incr high }
      }
    }
  }
  expr {$low >= $high ? "bottom" : "top"}
}

# Orientation that turns the pins up (north) or down (south).
proc facing {master direction} {
  set side [signal_pin_side $master]
  if {($side eq "bottom") == ($direction eq "south")} { return R0 }
  return MX
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Channel between the two banks of a pair, open east and west, for the crossbar's bank-side
# registers at its mouths; gap between the backs of neighbouring pairs; margins.
set channel 60.0
set back_gap 20.0
set halo 10.0
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set pair_height [expr {2 * $bank_height + $channel}]
set column_height [expr {4 * $pair_height + 3 * $back_gap}]

# The column stands west of the middle: the USB, UAS and tag logic takes about two fifths
# of the logic area, west of it. The queue memories stand east of it with a channel of about
# 120 um on each side, which carries the traffic between the two halves at their height.
set queue_master [$sq_mem getMaster]
set queue_width [ord::dbu_to_microns [$queue_master getWidth]]
set queue_height [ord::dbu_to_microns [$queue_master getHeight]]
set east_margin 40.0
set free_width [expr {$core_x1 - $core_x0 - $bank_width}]
set west_width [expr {min(0.37 * $free_width, $free_width - $queue_width - 2 * $east_margin)}]
set column_x [expr {$core_x0 + $west_width}]
set column_y [expr {$core_y0 + ($core_y1 - $core_y0 - $column_height) / 2}]

# pairs from the south, each lower bank faces north and each upper bank south
set y $column_y
foreach {lower upper} $banks {
  place_at $lower $column_x $y [facing $bank_master north]
  set channel_y [expr {$y + $bank_height}]
  place_at $upper $column_x [expr {$channel_y + $channel}] [facing $bank_master south]
  lappend bank_channels [list $column_x $channel_y [expr {$column_x + $bank_width}] [expr {$channel_y + $channel}]]
  set y [expr {$y + $pair_height + $back_gap}]
}

# Queue memories east of the column, each facing open logic. Pins that face each other
# across a closed channel must leave it sideways, and the first global route overflowed
# where they did. The submission queue faces south into a band along the core edge, the
# PRP store stands back to back with it and faces north, and the completion queue stands
# near the north edge facing south.
set south_margin 150.0
set north_margin 40.0
set queue_x [expr {$core_x1 - $east_margin - $queue_width}]
set y [expr {$core_y0 + $south_margin}]
place_at $sq_mem $queue_x $y [facing $queue_master south]
place_at $prp_mem $queue_x [expr {$y + $queue_height + $back_gap}] [facing $queue_master north]
set cq_height [ord::dbu_to_microns [[$cq_mem getMaster] getHeight]]
place_at $cq_mem $queue_x [expr {$core_y1 - $north_margin - $cq_height}] [facing [$cq_mem getMaster] south]

# Keep-outs: no rows within the halo, so the backs of neighbouring pairs stay empty
cut_rows -halo_width_x $halo -halo_width_y $halo

# Channels keep their middle for wires: the placer puts only the registers at the mouths.
set mouth 120.0
foreach box $bank_channels {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 + $mouth}] $y0 [expr {$x1 - $mouth}] $y1] -soft
}
