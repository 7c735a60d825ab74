# ==============================================================================
# pins.tcl  station pins, every one on the east edge
# ==============================================================================
# The partitions are mirrored about both axes at the top, so the interface
# group sits at the north end of the R0 abstract. Mirrored north and south
# copies then face each other across the channel at mid-height. The template
# broadcast comes first from the north end because it is the widest bus.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set east   [expr {[$die xMax] / double($dbu)}]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set top    [expr {[$core yMax] / double($dbu)}]

# Ports of a pattern, by bus and from the highest bit down
proc ports_matching {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set base $name
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    lappend found [list $base $bit $name]
  }
  set found [lsort -integer -decreasing -index 1 $found]
  set found [lsort -index 0 $found]
  return [lmap entry $found {lindex $entry 2}]
}

# One pin a met3 track, downwards from y
proc place_column {names x y step} {
  foreach name $names {
    place_pin -pin_name $name -layer met3 -location [list $x $y] \
      -pin_size {1.0 0.3} -force_to_die_boundary
    set y [expr {$y - $step}]
  }
  return $y
}

set track_pitch  0.68
set track_offset 0.34
set first_track  [expr {$track_offset + floor(($top - $track_offset) / $track_pitch) * $track_pitch}]
set clock_track  [expr {$track_offset + floor(($middle - $track_offset) / $track_pitch) * $track_pitch}]

# Interface group
set interface {}
foreach pattern {tpl_* win_* seg_* hit_* ring_*} {
  lappend interface {*}[ports_matching $block $pattern]
}
set group_end [place_column $interface $east $first_track $track_pitch]
if {$group_end <= $clock_track} {
  error "pins.tcl: the interface group reaches the clock pin"
}

# Clock at the middle
place_column clk $east $clock_track $track_pitch

# Resets and test pins below the clock, every second track
set controls [list rst_n test_mode scan_en]
lappend controls {*}[ports_matching $block scan_in*] {*}[ports_matching $block scan_out*]
place_column $controls $east [expr {$clock_track - 4 * $track_pitch}] [expr {2 * $track_pitch}]

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: port [$bterm getName] is not placed"
  }
}
