set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set tap_length [expr {round(20.0 * $dbu)}]
set grid [[ord::get_db_tech] getManufacturingGrid]

# Returns the {xMin xMax} of every TopMetal1 stripe of the net.
proc top_stripes {net layer} {
    set stripes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
                lappend stripes [list [$box xMin] [$box xMax]]
            }
        }
    }
    return [lsort -unique $stripes]
}

proc nearest {stripes x} {
    set best {}
    foreach stripe $stripes {
        set distance [expr {abs(([lindex $stripe 0] + [lindex $stripe 1]) / 2 - $x)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $stripe]
        }
    }
    return [lindex $best 1]
}

# SUPPLY TAPS
# Each rail gets five pins on its TopMetal1 stripes where the chip's TopMetal2
# straps cross the block, VSS on the stripe beside the VDD one.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_stripes [top_stripes $vdd $layer]
set vss_stripes [top_stripes $vss $layer]
if {![llength $vdd_stripes] || ![llength $vss_stripes]} {
    error "no TopMetal1 stripes on VDD or VSS"
}

foreach net [list $vdd $vss] type {POWER GROUND} {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net [$net getName]]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    dict set terms [$net getName] $bterm
}

foreach {fx fy} {0.25 0.2  0.75 0.2  0.5 0.5  0.25 0.8  0.75 0.8} {
    set x [expr {round($fx * [$die xMax])}]
    set y [expr {round($fy * [$die yMax] / $grid) * $grid}]
    set vdd_stripe [nearest $vdd_stripes $x]
    set vss_stripe [nearest $vss_stripes [expr {([lindex $vdd_stripe 0] + [lindex $vdd_stripe 1]) / 2}]]
    foreach net {VDD VSS} stripe [list $vdd_stripe $vss_stripe] {
        set bpin [odb::dbBPin_create [dict get $terms $net]]
        odb::dbBox_create $bpin $layer [lindex $stripe 0] [expr {$y - $tap_length / 2}] \
            [lindex $stripe 1] [expr {$y + $tap_length / 2}]
        $bpin setPlacementStatus FIRM
        puts [format "Supply tap %s at (%.2f, %.2f), %.2f um from %.0f%% of the die width" $net \
            [expr {([lindex $stripe 0] + [lindex $stripe 1]) / 2.0 / $dbu}] [expr {double($y) / $dbu}] \
            [expr {(([lindex $stripe 0] + [lindex $stripe 1]) / 2.0 - $x) / $dbu}] [expr {100 * $fx}]]
    }
}
