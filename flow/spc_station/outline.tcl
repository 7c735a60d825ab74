# ==============================================================================
# outline.tcl  partition outline from its starting utilization
# ==============================================================================
# Every flop is counted at the area of its scan twin, since the scan swap
# comes after the floorplan. The shape follows the die, which is 1.2 times
# wider than tall: two partitions and the central column span its width,
# two partitions and the channel between them its height.

# The implemented outline is derived at 30% for the built 1,449.56 um
# column and 39.44 um channel, since the specification's 50% does not
# route with this netlist (design review F1). The frozen netlist's outline
# at the specification's 50% is derived by make station-outline-freeze.
set utilization [expr {[info exists ::env(OUTLINE_UTILIZATION)] ? $::env(OUTLINE_UTILIZATION) : 0.30}]
set column      [expr {[info exists ::env(OUTLINE_COLUMN)] ? $::env(OUTLINE_COLUMN) : 1449.56}]
set channel     [expr {[info exists ::env(OUTLINE_CHANNEL)] ? $::env(OUTLINE_CHANNEL) : 39.44}]
set die_ratio   1.2
set site_width  0.46
set row_height  2.72
set margin_x    [expr {10 * $site_width}]
set margin_y    [expr {2 * $row_height}]

read_db $::env(STATION_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set area  0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_\d+)$} [$master getName] -> prefix kind]} {
    set twin [$db findMaster ${prefix}s$kind]
    if {$twin ne "NULL"} {
      set master $twin
      incr flops
    }
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Fewest rows whose core, at the die's ratio, holds the cells at that utilization
for {set rows 1} {1} {incr rows} {
  set height [expr {$rows * $row_height}]
  set outline_height [expr {$height + 2 * $margin_y}]
  set outline_width  [expr {($die_ratio * (2 * $outline_height + $channel) - $column) / 2}]
  set width [expr {ceil(($outline_width - 2 * $margin_x) / $site_width) * $site_width}]
  if {$width > 0 && $width * $height * $utilization >= $area} break
}

set die_width  [expr {2 * ($width + 2 * $margin_x) + $column}]
set die_height [expr {2 * ($height + 2 * $margin_y) + $channel}]

puts [format "cells       %d, of which %d flops" [llength [$block getInsts]] $flops]
puts [format "cell area   %.0f um2 with scan flops" $area]
puts [format "core        %.2f x %.2f um (%d rows), %.1f%% utilization" $width $height $rows \
  [expr {100.0 * $area / $width / $height}]]
puts [format "die         %.0f x %.0f um" $die_width $die_height]
puts [format "DIE_AREA  = 0 0 %.2f %.2f" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
puts [format "CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
