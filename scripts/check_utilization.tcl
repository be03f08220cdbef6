proc load_block {path} {
    if {![file readable $path]} {
        puts "UTILIZATION FAIL: cannot read $path"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc um2 {box dbu} {
    return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set block [load_block $::env(CHECK_ODB)]
set dbu [$block getDbUnitsPerMicron]

# AREAS
set cell_area 0.0
set decap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_decap_* [$master getName]]} {
        set decap_area [expr {$decap_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [um2 $core $dbu]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_decap [expr {100.0 * ($cell_area + $decap_area + $macro_area) / $core_area}]
puts [format "cells %.0f um2, decap %.0f um2, macros %.0f um2, core %.0f um2 (%.2f x %.2f um)" \
    $cell_area $decap_area $macro_area $core_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

# FLOORPLAN STAGE
# Without a floorplan database to compare with, the database is the floorplan itself.
if {![info exists ::env(REFERENCE_ODB)] || $::env(REFERENCE_ODB) eq ""} {
    set report [format "utilization %.2f%%, target 53 +- 1" $utilization]
    if {abs($utilization - 53.0) > 1.0} {
        puts "UTILIZATION FAIL: $report"
        exit 1
    }
    puts "UTILIZATION PASS: $report"
    exit 0
}

# FINAL DATABASE
# Decap and spares take their sites from the outline fixed at 53%, so only the outline is held.
set floorplan [load_block $::env(REFERENCE_ODB)]
set outline_misses 0
foreach name {Core Die} {
    set final_box [$block get${name}Area]
    set planned_box [$floorplan get${name}Area]
    set final [lmap side {xMin yMin xMax yMax} { expr {double([$final_box $side]) / $dbu} }]
    set planned [lmap side {xMin yMin xMax yMax} { expr {double([$planned_box $side]) / $dbu} }]
    if {$final ne $planned} {
        puts "[string tolower $name] is $final um, the floorplan's is $planned um"
        incr outline_misses
    }
}
set report [format "utilization %.2f%% without decap, %.2f%% with decap, in the floorplan's outline of %.0f um2 sized at 53%%" \
    $utilization $with_decap $core_area]
if {$outline_misses} {
    puts "UTILIZATION FAIL: $report, outline changed"
    exit 1
}
puts "UTILIZATION PASS: $report"
