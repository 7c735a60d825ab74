# ------------------------------------------------------------------------------
#  tapcell.tcl  Row cuts and well taps around the macros
# ------------------------------------------------------------------------------

cut_rows -halo_width_x 5 -halo_width_y 5 -row_min_width 14

# Rows under a hard blockage (the partition channels) are removed too, or
# their taps fail the placed-in-rows check
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set cut [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [$cut yMin] || [$box yMin] >= [$cut yMax]
                || [$box xMax] <= [$cut xMin] || [$box xMin] >= [$cut xMax]} {
            continue
        }
        set site  [$row getSite]
        set pitch [$site getWidth]
        set name  [$row getName]
        set orient [$row getOrient]
        set left_sites  [expr {([$cut xMin] - [$box xMin]) / $pitch}]
        set right_x     [expr {[$box xMin] + int(ceil(([$cut xMax] - [$box xMin]) / double($pitch))) * $pitch}]
        set right_sites [expr {([$box xMax] - $right_x) / $pitch}]
        odb::dbRow_destroy $row
        if {$left_sites * $pitch >= 14 * [$block getDbUnitsPerMicron]} {
            odb::dbRow_create $block ${name}_left $site [$box xMin] [$box yMin] $orient \
                HORIZONTAL $left_sites $pitch
        }
        if {$right_sites * $pitch >= 14 * [$block getDbUnitsPerMicron]} {
            odb::dbRow_create $block ${name}_right $site $right_x [$box yMin] $orient \
                HORIZONTAL $right_sites $pitch
        }
    }
}

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x 5 -halo_width_y 5
