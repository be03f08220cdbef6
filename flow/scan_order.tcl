# Position along a Hilbert curve over a square grid of 2^order cells.
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Scan order key of a point: the region first, then the curve. Regions are
# the west band, each channel of the macro column from north to south, and
# the east band. The column blocks Metal2 and Metal4, so a scan net between
# two channels would have to detour round its end.
proc scan_regions {block} {
    set x0 {}
    set x1 {}
    set tops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set x0 [expr {$x0 eq {} ? [$box xMin] : min($x0, [$box xMin])}]
            set x1 [expr {$x1 eq {} ? [$box xMax] : max($x1, [$box xMax])}]
            lappend tops [$box yMax]
        }
    }
    return [list $x0 $x1 [lsort -integer -decreasing $tops]]
}

proc scan_key {block regions x y} {
    lassign $regions x0 x1 tops
    set order 12
    set die [$block getDieArea]
    set scale [expr {double((1 << $order) - 1) / max([$die dx], [$die dy])}]
    if {$x0 eq {} || $x < $x0} {
        set region 0
    } elseif {$x > $x1} {
        set region [expr {[llength $tops] + 2}]
    } else {
        set region 1
        foreach top $tops {
            if {$y < $top} {
                incr region
            }
        }
    }
    set curve [hilbert_index $order [expr {int(($x - [$die xMin]) * $scale)}] [expr {int(($y - [$die yMin]) * $scale)}]]
    return [expr {$region * (1 << (2 * $order)) + $curve}]
}
