# Returns the macro column as {left right spans}: the leftmost and rightmost
# macro edges and each macro's {yMin yMax}, sorted from the bottom, all in
# database units.
proc macro_column {block} {
    set left {}
    set right {}
    set spans {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$left eq {} || [$box xMin] < $left} {
            set left [$box xMin]
        }
        if {$right eq {} || [$box xMax] > $right} {
            set right [$box xMax]
        }
        lappend spans [list [$box yMin] [$box yMax]]
    }
    return [list $left $right [lsort -integer -index 0 $spans]]
}
