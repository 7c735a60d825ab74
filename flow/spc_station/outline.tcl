# ==============================================================================
# outline.tcl  partition outline at 50% starting utilization
# ==============================================================================
# Every flop is counted at the area of its scan twin, since the scan swap
# comes after the floorplan. The height keeps 1.89 times the width, so that
# two partitions and their 40 um channel span the die height.

set utilization 0.50
set aspect      1.89
set site_width  0.46
set row_height  2.72
set margin_x    [expr {10 * $site_width}]
set margin_y    [expr {2 * $row_height}]

read_db $::env(STATION_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set area   0.0
set flops  0
set counts {}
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

set core  [expr {$area / $utilization}]
set width [expr {ceil(sqrt($core / $aspect) / $site_width) * $site_width}]
set rows  [expr {int(ceil($core / $width / $row_height))}]
set height [expr {$rows * $row_height}]

puts [format "cells             %d, of which %d flops" [llength [$block getInsts]] $flops]
puts [format "cell area         %.0f um2 with scan flops" $area]
puts [format "core              %.2f x %.2f um (%d rows), %.1f%% utilization" $width $height $rows \
  [expr {100.0 * $area / $width / $height}]]
puts [format "DIE_AREA  = 0 0 %.2f %.2f" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
puts [format "CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
