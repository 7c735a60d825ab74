# ==============================================================================
# check_floorplan.tcl  holds the placed partition to its floorplan targets
# ==============================================================================
# The databases and the flow's settings come from the environment, as
# flow/station.mk passes them.

source [file join [file dirname [info script]] .. flow common scan_queries.tcl]

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc core_area {block} {
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy]}]
}

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan [setting FLOOR_DB]
set floorplan_block [[$floorplan getChip] getBlock]
set start  [expr {100.0 * [cell_area $floorplan_block] / [core_area $floorplan_block]}]
set target [setting START_UTILIZATION 50]
puts [format "starting utilization  %.1f%% (target %s%%)" $start $target]
if {abs($start - $target) > 2.5} {
  fail [format "utilization: %.1f%% at the floorplan, target %s%%" $start $target]
}
odb::dbDatabase_destroy $floorplan

# ------------------------------------------------------------------------------
# Placed database
# ------------------------------------------------------------------------------

read_db [setting FLOW_DB]
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts [format "placed utilization    %.1f%%" [expr {100.0 * [cell_area $block] / [core_area $block]}]]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set limit_layer ""
set limits [open [setting LIMITS]]
set section ""
foreach line [split [read $limits] "\n"] {
  regexp {^\s*\[(.*)\]\s*$} $line -> section
  if {$section eq "routing"} { regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> limit_layer }
}
close $limits

set top_layer [setting MAX_ROUTING_LAYER]
puts "top routing layer     $top_layer (specification $limit_layer)"
if {$top_layer ne $limit_layer} {
  fail "routing: the flow routes up to $top_layer, the specification allows $limit_layer"
}
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "routing: pin [$bterm getName] on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $limit_layer} {
        fail "routing: supply pin [$bterm getName] on [$layer getName], not $limit_layer"
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
# Every signal pin on the east edge, clk at its middle, the interface group
# above it and the other pins below.

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set track  [expr {round(0.68 * $dbu)}]
set group  {}
set others {}
set clock_y ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box  [$bterm getBBox]
  if {[$box xMax] != [$die xMax]} {
    fail "pins: $name is not on the east edge"
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$name eq "clk"} {
    set clock_y $y
  } elseif {[regexp {^(hit|tpl|win|seg|ring)_} $name]} {
    lappend group $y
  } else {
    lappend others $y
  }
}

if {$clock_y eq ""} {
  fail "pins: no clk"
} else {
  if {abs($clock_y - $middle) > $track} {
    fail "pins: clk is [expr {($clock_y - $middle) / double($dbu)}] um from the middle of the edge"
  }
  set group  [lsort -integer $group]
  set others [lsort -integer $others]
  if {[llength $group] && [lindex $group 0] <= $clock_y} {
    fail "pins: the interface group reaches below clk"
  }
  if {[llength $others] && [lindex $others end] >= $clock_y} {
    fail "pins: a reset or test pin lies above clk"
  }
  if {[llength $group] && [$core yMax] - [lindex $group end] > 10 * $dbu} {
    fail "pins: the interface group does not start at the north end"
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# Cells stay inside the core, which is inset from the die by ten sites and
# two rows, so that pins and the top's channel wiring have room. Centres are
# judged, since global placement is not legal yet.

if {[$core xMin] - [$die xMin] < round(4.6 * $dbu) || [$die xMax] - [$core xMax] < round(4.6 * $dbu) ||
    [$core yMin] - [$die yMin] < round(5.44 * $dbu) || [$die yMax] - [$core yMax] < round(5.44 * $dbu)} {
  fail "keep-out: the core is not inset by 4.6 um and 5.44 um from the die"
}
set outside 0
foreach inst [$block getInsts] {
  lassign [center $inst] x y
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    incr outside
  }
}
if {$outside} {
  fail "keep-out: $outside cells lie outside the core"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set expected [setting MACRO_ORIENTATIONS]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $expected $name]} {
    fail "macros: $name is not expected"
  } elseif {[$inst getOrient] ne [dict get $expected $name]} {
    fail "macros: $name is [$inst getOrient], expected [dict get $expected $name]"
  }
  dict unset expected $name
}
foreach name [dict keys $expected] {
  fail "macros: $name is missing"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Scan loads of a net, through buffers: scan data pins, lockup latches and
# scan outputs
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
      lappend found [list latch $inst]
    } elseif {[master_kind [$inst getMaster]] eq "buffer"} {
      lappend found {*}[scan_loads [pin_net $inst X]]
    }
  }
  return $found
}

set scan_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_cells }
}

set chains 0
set chained 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  set k $chains
  incr chains
  set net      [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length   0
  set previous {}
  set latched  0
  set ended    0
  while {$net ne "NULL" && $length <= $scan_cells} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chains: chain $k branches or breaks after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$k\]"} { fail "chains: chain $k ends at $item" }
      set ended 1
      break
    }
    if {$kind eq "latch"} {
      set latched 1
      set net [pin_net $item Q]
      continue
    }
    if {$previous ne "" && [clock_tree $previous] ne [clock_tree $item] && !$latched} {
      fail "chains: chain $k changes clock tree at [$item getName] without a lockup latch"
    }
    set previous $item
    set latched  0
    incr length
    set net [pin_net $item Q]
  }
  if {!$ended} {
    fail "chains: chain $k does not reach scan_out\[$k\]"
  } elseif {$previous ne "" && [is_first_stage $previous]} {
    fail "chains: chain $k ends on the synchronizer stage [$previous getName]"
  }
  puts "scan chain $k          $length flops"
  incr chained $length
}

if {$chains != [setting SCAN_CHAINS 4]} {
  fail "chains: $chains chains, expected [setting SCAN_CHAINS 4]"
}
if {$chained != $scan_cells} {
  fail "chains: $chained of $scan_cells scan flops are on a chain"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# A miss listed in the pending file under floorplan_RULE is reported as open
# and does not fail the check
set listed {}
if {[setting PENDING] ne ""} {
  set pending [open [setting PENDING]]
  foreach line [split [read $pending] "\n"] {
    if {[regexp {^floorplan_(\S+)\s+\S} $line -> rule]} {
      lappend listed $rule
    }
  }
  close $pending
}

set unlisted 0
foreach failure $failures {
  set rule [lindex [split $failure :] 0]
  if {$rule in $listed} {
    puts "OPEN $failure (listed as floorplan_$rule)"
  } else {
    puts "FAIL $failure"
    incr unlisted
  }
}
if {$unlisted} {
  puts "check_floorplan: $unlisted failures"
  exit 1
}
puts "check_floorplan: passed, [llength $failures] listed misses"
