# ==============================================================================
# eco_access.tcl  free the pins that an ECO's detailed route found no access
#                 point for
# ==============================================================================
# An ECO's detailed route on a routed block can stop with a pin that has no
# access point (DRT-1231), on nets that the round did not touch: their old
# wires, kept as fixed, leave the pin no way in. This script reads the
# detailed route's log (ECO_ROUTE_LOG), takes every instance pin that the
# router named so, and destroys the wires of its net and of the nets of
# every cell within two microns of its cell, in the ECO's global route
# database (5_1_grt.odb in RESULTS_DIR), which the next detailed route
# reads again. A log with no such pin is an error: the route failed for
# another reason.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set log [open $::env(ECO_ROUTE_LOG) r]
set text [read $log]
close $log

set pins {}
foreach line [split $text "\n"] {
  if {![regexp {DRT-1231|[Nn]o access point} $line]} { continue }
  foreach token [regexp -all -inline {[^\s(),']+/[^\s(),'.]+} $line] {
    lappend pins $token
  }
}
set pins [lsort -unique $pins]
if {![llength $pins]} {
  utl::error FLW 970 "eco_access: $::env(ECO_ROUTE_LOG) names no pin without access point"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {2 * $dbu}]
set cells {}
foreach pin $pins {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    utl::warn FLW 971 "eco_access: no instance for $pin"
    continue
  }
  lappend cells $inst
}
if {![llength $cells]} {
  utl::error FLW 972 "eco_access: none of the [llength $pins] pins named in the log is in the database"
}

set nets [dict create]
foreach cell $cells {
  set box [$cell getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 973 "eco_access: [llength $pins] pins without access point, wires of $destroyed nets around [llength $cells] cells destroyed"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
