# ==============================================================================
# split_clock_leaves.tcl  halves clock leaf nets whose sinks slew too slowly
# ==============================================================================
# Sourced by post_cts.tcl where CLOCK_LEAF_SLEW is set (ns, at the flow's
# slow corner on placement parasitics). The tree builder's leaf buffers under
# the clock gates drive up to a dozen registers spread over a few hundred um,
# and sign-off then reads their clock pins over 150 ps at tt_025C_1v80 (372
# of 7,207 pins in run station_18, all behind such leaves). A leaf net whose
# slowest register clock pin slews over the setting is split in two at the
# median of its sinks along the longer side of their box: the driver moves
# to the centroid of one half and a copy of it, fed from the same net, to
# the centroid of the other. Both stay at the same depth of the tree, so
# the balance between branches holds. Detailed placement legalizes them
# afterwards. Clock gates and nets with fewer than four sinks are left.

proc split_leaf_sinks {net} {
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]]} { return {} }
  set master [[$driver getInst] getMaster]
  if {![string match {*__clkbuf_*} [$master getName]] && ![string match {*__buf_*} [$master getName]]} { return {} }
  # The tree builder's dummy loads (clkload*) stay with the driver.
  set registers {}
  foreach iterm $sinks {
    set sink_master [[$iterm getInst] getMaster]
    if {[string match clkload* [[$iterm getInst] getName]]} { continue }
    if {![$sink_master isSequential] || [[$iterm getMTerm] getSigType] ne "CLOCK"} { return {} }
    lappend registers $iterm
  }
  return [list $driver $registers]
}

proc split_leaf_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_leaf_worst_slew {sinks} {
  set worst 0.0
  foreach iterm $sinks {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL"} { continue }
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  return $worst
}

proc split_clock_leaves {limit} {
  set block [ord::get_db_block]
  set split 0
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set found [split_leaf_sinks $net]
    if {![llength $found]} { continue }
    lassign $found driver sinks
    if {[llength $sinks] < 4} { continue }
    if {[split_leaf_worst_slew $sinks] <= $limit} { continue }

    # halves along the longer side of the sinks' box
    set points {}
    foreach iterm $sinks { lappend points [concat [split_leaf_center $iterm] [list $iterm]] }
    set xs [lsort -integer [lmap p $points {lindex $p 0}]]
    set ys [lsort -integer [lmap p $points {lindex $p 1}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set first  [lrange $points 0 [expr {$half - 1}]]
    set second [lrange $points $half end]

    set inst   [$driver getInst]
    set master [$inst getMaster]
    set input  NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$input eq "NULL"} { continue }

    while {[$block findInst "split_leaf_$index"] ne "NULL" || [$block findNet "split_leaf_net_$index"] ne "NULL"} { incr index }
    set copy    [odb::dbInst_create $block $master "split_leaf_$index"]
    set new_net [odb::dbNet_create $block "split_leaf_net_$index"]
    $new_net setSigType CLOCK
    incr index

    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $input }
      if {[$iterm isOutputSignal]} { $iterm connect $new_net }
    }
    foreach point $second {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $new_net
    }

    foreach {group target} [list $first $inst $second $copy] {
      set x 0
      set y 0
      foreach point $group {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
      $target setLocation $x $y
      $target setPlacementStatus PLACED
    }
    incr split
  }
  return $split
}

set split_leaf_limit $::env(CLOCK_LEAF_SLEW)
set split_leaf_total 0
for {set round 1} {$round <= 3} {incr round} {
  set count [split_clock_leaves $split_leaf_limit]
  incr split_leaf_total $count
  puts "split_clock_leaves: round $round split $count leaf nets over $split_leaf_limit ns"
  if {!$count} { break }
  global_connect
  estimate_parasitics -placement
}
puts "split_clock_leaves: $split_leaf_total leaf buffers added"
