# Pins made before the grid rule was kept in the floorplan can sit off the
# 5 nm manufacturing grid (topmetal1_pin_Offgrid). Each such pin is made again
# with its box rounded onto the grid, so a routed database needs no new floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid <= 0} {
    error "the technology has no manufacturing grid"
}

proc on_grid {value grid} {
    return [expr {round(double($value) / $grid) * $grid}]
}

set moved 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set boxes {}
        set off_grid 0
        foreach box [$bpin getBoxes] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            foreach value $corners {
                if {$value % $grid} {
                    set off_grid 1
                }
            }
            lappend boxes [list [$box getTechLayer] {*}$corners]
        }
        if {!$off_grid} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            odb::dbBox_create $bpin $layer [on_grid $x0 $grid] [on_grid $y0 $grid] [on_grid $x1 $grid] [on_grid $y1 $grid]
            puts [format "Pin %s on %s moved onto the grid at (%.3f, %.3f)" [$bterm getName] [$layer getName] \
                [expr {double([on_grid $x0 $grid]) / $dbu}] [expr {double([on_grid $y0 $grid]) / $dbu}]]
        }
        $bpin setPlacementStatus $status
        incr moved
    }
}
puts "$moved pins moved onto the $grid dbu grid"
