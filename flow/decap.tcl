# Decap cells' share of the row area, in percent, shared by the flow's
# stages that place or take out decap cells.
proc decap_share {block} {
    set decap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_decap_* [$master getName]]} {
            set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    return [expr {100.0 * $decap_area / $row_area}]
}
