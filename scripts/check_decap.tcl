if {![file readable $::env(CHECK_ODB)]} {
    puts "DECAP FAIL: cannot read $::env(CHECK_ODB)"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set row_area 0.0
foreach row [$block getRows] {
    set site [$row getSite]
    set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight] / $dbu / $dbu}]
}

set decap_area 0.0
set decaps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_decap_* [$master getName]]} {
        set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr decaps
    }
}

if {$row_area <= 0.0} {
    puts "DECAP FAIL: no rows in $::env(CHECK_ODB)"
    exit 1
}
set share [expr {100.0 * $decap_area / $row_area}]
set report [format "%d decap cells, %.0f um2 of %.0f um2 of rows, %.2f%%, limit at least 4%%" $decaps $decap_area $row_area $share]
if {$share < 4.0} {
    puts "DECAP FAIL: $report"
    exit 1
}
puts "DECAP PASS: $report"
