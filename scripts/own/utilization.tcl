# ==============================================================================
# utilization.tcl  partition starting utilization and channel widths
# ==============================================================================
# Run by openroad on copies of the partition's floorplan database and the
# top's final database.

proc verdict {word text} {
  puts "own-utilization: $word, $text"
  exit [expr {$word eq "FAIL"}]
}

foreach name {OWN_FLOORPLAN_DB OWN_TOP_DB OWN_TARGET_PCT OWN_TOLERANCE_PCT OWN_PARTITION_CELL OWN_CHANNELS OWN_CHANNEL_LIMIT_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { verdict FAIL "$name is not set" }
}
foreach name {OWN_FLOORPLAN_DB OWN_TOP_DB} {
  if {![file isfile $::env($name)]} { verdict FAIL "$::env($name) is missing" }
}
set dry_run [expr {[info exists ::env(OWN_DRY_RUN)] && $::env(OWN_DRY_RUN) eq "1"}]

proc open_block {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} { verdict FAIL "can't read $path: $message" }
  if {[$db getChip] eq "NULL"} { verdict FAIL "$path holds no design" }
  return [list $db [[$db getChip] getBlock]]
}

# ==============================================================================
# Starting utilization
# ==============================================================================
# Logic cells over the core, with every flop counted as its scan twin, so the
# figure does not depend on whether the swap has run yet. Taps and other
# physical cells are left out.

lassign [open_block $::env(OWN_FLOORPLAN_DB)] floorplan_db floorplan
set dbu [$floorplan getDbUnitsPerMicron]

proc scan_twin {db master} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_(\d+)$} [$master getName] -> prefix kind drive]} {
    return $master
  }
  foreach strength [list $drive 1 2 4] {
    set twin [$db findMaster ${prefix}s${kind}_$strength]
    if {$twin ne "NULL"} { return $twin }
  }
  verdict FAIL "[$master getName] has no scan twin"
}

set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}
set cell_area 0.0
set swapped 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni $logic_types} continue
  set twin [scan_twin $floorplan_db $master]
  if {$twin ne $master} { incr swapped }
  set cell_area [expr {$cell_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
}

set core [$floorplan getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$cell_area == 0 || $core_area == 0} { verdict FAIL "no cells or no core in $::env(OWN_FLOORPLAN_DB)" }
set utilization [expr {100.0 * $cell_area / $core_area}]

# ==============================================================================
# Channels between partitions
# ==============================================================================
# Two partitions that face each other with nothing between them enclose a
# plain channel, whose width is their gap. Partitions with a macro between
# them, or only diagonal to each other, enclose none.

lassign [open_block $::env(OWN_TOP_DB)] top_db top
set top_dbu [$top getDbUnitsPerMicron]

set partitions {}
set macros {}
foreach inst [$top getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  if {[[$inst getMaster] getName] eq $::env(OWN_PARTITION_CELL)} { lappend partitions $inst }
}
foreach inst $partitions {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { verdict FAIL "[$inst getName] is not placed" }
}

proc box {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {first second} {
  lassign $first  ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set channels {}
foreach first $partitions {
  foreach second $partitions {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    lassign [box $first]  ax0 ay0 ax1 ay1
    lassign [box $second] bx0 by0 bx1 by1
    if {[overlaps [box $first] [box $second]]} {
      verdict FAIL "[$first getName] and [$second getName] overlap"
    }

    # facing across a horizontal or a vertical gap
    if {max($ax0, $bx0) < min($ax1, $bx1)} {
      set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    } elseif {max($ay0, $by0) < min($ay1, $by1)} {
      set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    } else {
      continue
    }

    set blocked 0
    foreach macro $macros {
      if {$macro ne $first && $macro ne $second && [overlaps $gap [box $macro]]} { set blocked 1 }
    }
    if {$blocked} continue

    lassign $gap gx0 gy0 gx1 gy1
    set width [expr {double(min($gx1 - $gx0, $gy1 - $gy0)) / $top_dbu}]
    lappend channels [list $width "[$first getName]-[$second getName]"]
  }
}

if {[llength $channels] != $::env(OWN_CHANNELS)} {
  verdict FAIL "found [llength $channels] plain channels between [llength $partitions] partitions, expected $::env(OWN_CHANNELS)"
}
lassign [lindex [lsort -real -decreasing -index 0 $channels] 0] widest widest_pair

# ==============================================================================
# Verdict
# ==============================================================================

set figures [format "starting utilization %.2f%% (target %s%% within %s points, %d flops counted as scan twins), widest channel %.2f um at %s (limit %s um)" \
  $utilization $::env(OWN_TARGET_PCT) $::env(OWN_TOLERANCE_PCT) $swapped $widest $widest_pair $::env(OWN_CHANNEL_LIMIT_UM)]
foreach channel $channels {
  puts [format "own-utilization: channel %s %.2f um" [lindex $channel 1] [lindex $channel 0]]
}

set over {}
if {abs($utilization - $::env(OWN_TARGET_PCT)) > $::env(OWN_TOLERANCE_PCT)} { lappend over "starting utilization" }
if {$widest > $::env(OWN_CHANNEL_LIMIT_UM)} { lappend over "channel width" }
if {[llength $over]} { verdict FAIL "over the limit: [join $over {, }]; $figures" }
if {$dry_run} {
  set source [expr {[info exists ::env(OWN_SOURCE)] ? $::env(OWN_SOURCE) : $::env(OWN_TOP_DB)}]
  puts "own-utilization: DRY RUN with channels from $source, not a sign-off result, $figures"
  exit 0
}
verdict PASS $figures
