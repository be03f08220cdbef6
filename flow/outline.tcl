set utilization 0.53
set aspect 1.3
# 30 um rounded up to a multiple of both the site width and the row pitch
set margin 30.24
set site_width 0.48
set row_height 3.78

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREAS
# Every flop counts as the scan flop it becomes. Buffers are left out, because the floorplan step removes them.
set cell_area 0.0
set macro_area 0.0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set lib_cell [lindex [get_lib_cells */$name] 0]
    if {$::env(REMOVE_ABC_BUFFERS) && $lib_cell ne "" && [$lib_cell is_buffer]} {
        incr buffers
        continue
    }
    if {[string match sg13g2_df* $name]} {
        set scan_master [$db findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
        if {$scan_master eq "NULL"} {
            error "no scan flop for $name ([$inst getName])"
        }
        set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The die is W by 1.3 W and the core is the die less the margin on each side.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set edge [expr {2 * $margin}]
set a $aspect
set b [expr {-$edge * (1 + $aspect)}]
set c [expr {$edge * $edge - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set core_width [expr {round(($die_width - $edge) / $site_width) * $site_width}]
set core_height [expr {round(($aspect * $die_width - $edge) / $row_height) * $row_height}]
set die_width [expr {$core_width + $edge}]
set die_height [expr {$core_height + $edge}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: standard cells %.0f um2 (%d flops as scan flops, %d buffers left out), macros %.0f um2" \
    $cell_area $flops $buffers $macro_area]
puts [format "Outline: core %.2f x %.2f um = %.0f um2, die %.2f x %.2f um, utilization %.2f%%" \
    $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
