set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Groups sit on a square grid whose pitch keeps every point within 150 um
# of a group, measured along x plus y, with 15 um left for legalization.
set reach [expr {round(135.0 * $dbu)}]
set pitch $reach
set clearance [expr {round(10.0 * $dbu)}]

# Every input of a group is tied low. The flop is held in reset, but it
# hangs on the core clock, because a flop without a clock is an unclocked
# register to the timer.
set kinds {
    nand2a sg13g2_nand2_1  {A B}
    nand2b sg13g2_nand2_1  {A B}
    nor2a  sg13g2_nor2_1   {A B}
    nor2b  sg13g2_nor2_1   {A B}
    inv    sg13g2_inv_1    {A}
    mux2   sg13g2_mux2_1   {A0 A1 S}
    aoi    sg13g2_a21oi_1  {A1 A2 B1}
    flop   sg13g2_sdfrbpq_1 {D SCD SCE RESET_B}
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_port L_LO
set tie_fanout 8
set clock_net [[$block findBTerm clk_core] getNet]
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}

proc in_macro {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return {}
}

# A point on a macro moves to the nearest free point beside it.
proc free_point {boxes core x y} {
    set box [in_macro $boxes $x $y]
    if {$box eq {}} {
        return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    set best {}
    foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
        lassign $point px py
        if {$px <= [$core xMin] || $px >= [$core xMax] || $py <= [$core yMin] || $py >= [$core yMax]} {
            continue
        }
        if {[in_macro $boxes $px $py] ne {}} {
            continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    if {$best eq {}} {
        return {}
    }
    return [lrange $best 1 2]
}

proc nearest_distance {points x y} {
    set best -1
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# GRID
set centres {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set point [free_point $macro_boxes $core $x $y]
        if {$point ne {} && [nearest_distance $centres {*}$point] != 0} {
            lappend centres $point
        }
    }
}
set grid_groups [llength $centres]

# Flops that the grid leaves out of reach, next to the macros, get a group at their own place.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[nearest_distance $centres $x $y] > $reach} {
        lappend centres [list $x $y]
    }
}
puts "Spare groups: $grid_groups on a [expr {double($pitch) / $dbu}] um grid, [expr {[llength $centres] - $grid_groups}] beside macros"

# GROUPS
set group 0
foreach centre $centres {
    lassign $centre x y
    set low_inputs {}
    set cells {}
    foreach {kind master_name pins} $kinds {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${group}_$kind"]
        foreach pin $pins {
            lappend low_inputs [$inst findITerm $pin]
        }
        if {$kind eq "flop"} {
            [$inst findITerm CLK] connect $clock_net
        }
        lappend cells $inst
    }
    set tie_count 0
    for {set first 0} {$first < [llength $low_inputs]} {incr first $tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master "tie_spare_${group}_$tie_count"]
        set net [odb::dbNet_create $block "spare_${group}_low_$tie_count"]
        [$tie findITerm $tie_port] connect $net
        foreach iterm [lrange $low_inputs $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend cells $tie
        incr tie_count
    }

    # global_connect skips dont_touch cells, so their supplies are joined here.
    # A dont_touch flop stops the clock tree builder (ODB-0370), so the flop stays free.
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            switch -- [[$iterm getMTerm] getSigType] {
                POWER { $iterm connect $power_net }
                GROUND { $iterm connect $ground_net }
            }
        }
        if {[$inst getMaster] ne [$db findMaster sg13g2_sdfrbpq_1]} {
            $inst setDoNotTouch 1
        }
    }

    # The group lies in one row centred on its point; detailed placement legalizes it.
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    foreach inst $cells {
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
    incr group
}

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
        incr placed
    }
}
set spares [expr {$group * [llength $kinds] / 3}]
puts [format "Spare cells: %d in %d groups, %.2f%% of %d placed instances" $spares $group \
    [expr {100.0 * $spares / $placed}] $placed]
