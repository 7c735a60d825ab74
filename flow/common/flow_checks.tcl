# ==============================================================================
# flow_checks.tcl  fails a placed database that is not ready
# ==============================================================================
# Run once for each mode (CHECK_MODE flow, func or shift) on the database
# that the flow placed. The database itself is judged in mode flow only.

set mode $::env(CHECK_MODE)
set failures {}

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

if {$mode ne "flow"} {
  set ::env(SIGNOFF_MODE) $mode
}

# A name that matches nothing is only a warning of the timer
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-} $line]} {
    lappend failures "sdc ($mode): $line"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set unconstrained [string trim [utl::teeStringEnd]]

# The flow mode leaves test_mode and scan_en free and false-paths them,
# since every sign-off mode holds them constant, so the endpoints that only
# they reach (the scan enables, the clock gates' test enables) are
# unconstrained there by intent. Each listed endpoint is traced back; one
# reached from anything else, or a line that names no pin or port, fails.
if {$unconstrained ne "" && $mode eq "flow"} {
  set test_controls {test_mode scan_en}
  set others {}
  set exempt 0
  foreach line [split $unconstrained "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} {
      continue
    }
    set object [get_pins -quiet $line]
    if {$object eq ""} {
      set object [get_ports -quiet $line]
    }
    if {$object eq ""} {
      lappend others "$line (not a pin or port)"
      continue
    }
    set starts {}
    foreach start [get_fanin -to $object -startpoints_only -flat] {
      lappend starts [get_full_name $start]
    }
    set starts [lsort -unique $starts]
    set foreign 0
    foreach start $starts {
      if {$start ni $test_controls} { incr foreign }
    }
    if {[llength $starts] && !$foreign} {
      incr exempt
    } else {
      lappend others "$line (from [join $starts {, }])"
    }
  }
  puts "flow_checks ($mode): $exempt endpoints reached only from test_mode and scan_en, false in this mode"
  set unconstrained [join $others "\n"]
}
if {$unconstrained ne ""} {
  lappend failures "constrained ($mode): $unconstrained"
}

if {$mode eq "flow"} {

  # ----------------------------------------------------------------------------
  # Macros
  # ----------------------------------------------------------------------------

  set dbu  [$block getDbUnitsPerMicron]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set die  [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }

  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set macro [lindex $macros $i]
    set name  [$macro getName]
    set box   [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name: not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend failures "macro $name: outside the die"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name: off the manufacturing grid"
    }
    if {[$macro getOrient] ni {R0 MX MY R180}} {
      lappend failures "macro $name: turned to [$macro getOrient]"
    }
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend failures "macro $name: overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Supplies
  # ----------------------------------------------------------------------------

  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr open_supplies
        if {$open_supplies <= 10} {
          lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getBTerms]]} {
      lappend failures "supply: [$net getName] has no block pin"
    }
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "supply: [$net getName]: $message"
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "flow_checks ($mode): [llength $failures] failures on $::env(FLOW_DB)"
  exit 1
}
puts "flow_checks ($mode): passed on $::env(FLOW_DB)"
