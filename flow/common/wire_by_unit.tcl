# ==============================================================================
# wire_by_unit.tcl  each net's unit and half-perimeter wire length
# ==============================================================================
# A net belongs to the unit of its driver. Buffers that the flow added at
# the top of the hierarchy take the unit of the cell that drives them.
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc unit_of {inst depth} {
  set name [$inst getName]
  if {[string first / $name] >= 0} {
    set unit [lindex [split $name /] 0]
    if {[string match *u_slot $unit]} { set unit u_slot }
    return $unit
  }
  if {$depth > 6} { return top }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { return [unit_of [$driver getInst] [expr {$depth + 1}]] }
      }
      return ports
    }
  }
  return top
}

set out [open $::env(WIRE_OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set unit ports
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set unit [unit_of [$iterm getInst] 0] }
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
  }
  if {[llength $xs] < 2} { set hpwl 0.0 } else {
    set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
    set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  }
  puts $out "[$net getName] $unit [llength [$net getITerms]] $hpwl"
}
close $out
