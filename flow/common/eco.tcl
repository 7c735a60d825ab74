# ==============================================================================
# eco.tcl  timing and electrical ECO on a routed database
# ==============================================================================
# Run through the flow's 'run' target with RESULTS_DIR set to the ECO folder,
# which holds the routed database as 6_0_routed.odb. Sign-off's own
# extraction of that layout (ECO_SPEF_DIR/ss_100C_1v60.spef and
# ff_n40C_1v95.spef) is read for the slow and fast corners, so that the
# repairs see the parasitics that sign-off judges. The round:
#
#   remove fillers, start an incremental global route
#   repair_design (slew, capacitance), repair_timing setup, then hold
#   detailed placement of the new and changed cells, the others locked,
#   with a site of room on each side
#   wires of every net whose pins were added, moved or resized destroyed,
#   and of the nets of the cells beside them
#   end the incremental global route, written as 5_1_grt.odb
#
# The flow's own detailed route, fill, final report and GDS follow in the
# ECO folder (make station-eco). The counts before and after the repairs
# go to the log; a round with nothing to repair writes nothing.

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

foreach name {ECO_SPEF_DIR ECO_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "eco: $name is not set"
  }
}
# The repairs then see extracted parasitics on every net they did not make
# (placement estimates cannot be mixed in: EST-0104), and wire-load
# figures on their own new nets (EST-0027).
foreach {corner file} {slow ss_100C_1v60.spef fast ff_n40C_1v95.spef} {
  set path [file join $::env(ECO_SPEF_DIR) $file]
  if {![file exists $path]} {
    utl::error FLW 961 "eco: $path is missing"
  }
  log_cmd read_spef -corner $corner $path
}

# The budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc eco_counts {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew  [sta::max_slew_violation_count]
  set cap   [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance pins" $label $setup $hold $slew $cap]
  return [list $setup $hold $slew $cap]
}

lassign [eco_counts before] setup_before hold_before slew_before cap_before
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.02}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.02}]

if {$setup_before >= $setup_margin && $hold_before >= $hold_margin && !$slew_before && !$cap_before} {
  puts "eco: nothing to repair, the routed database is kept"
  exit
}

# Cells as they stand once the fillers are out, to find what the repairs
# touched
remove_fillers
set block [ord::get_db_block]

# The routing layers and adjustments of the flow's global route
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route.tcl]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

if {$slew_before || $cap_before} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$setup_before < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
lassign [eco_counts repaired] setup_now hold_now
if {$hold_now < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# Only new and changed cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source [file join [file dirname [info script]] placement_padding.tcl]
# A site of room on each side of every new or changed cell, so that none
# abuts an unchanged one and takes its pins' access points. (On run
# station_18 the detailed route still stopped on a reset pin without
# access, DRT-1231, with it as without it.)
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of nets whose pins changed
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}

# Unchanged cells beside a changed one can lose their pins' access points
# to it, so the nets of cells within a micron of a changed cell are
# rerouted too.
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {1 * $dbu}]
set bucket_size [expr {50 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bucket_size}]} {$bx <= [$box xMax] / $bucket_size} {incr bx} {
    dict lappend buckets "$bx,[expr {[$box yMin] / $bucket_size}]" $inst
  }
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $inst
  }
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
    for {set by [expr {$y0 / $bucket_size - 1}]} {$by <= $y1 / $bucket_size} {incr by} {
      if {![dict exists $buckets "$bx,$by"]} { continue }
      foreach other [dict get $buckets "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} { continue }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
puts "eco: $neighbours nets of neighbouring cells rerouted as well"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted, $removed cells removed"

global_connect
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
puts "eco after repairs: incremental global route written, detailed route follows in the flow's own step"
