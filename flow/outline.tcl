# OUTLINE
# The outline was fixed at the RTL freeze and is set here as numbers, so that
# a change of the netlist does not move the die. Its derivation is in the
# specification (Floorplan): the cell area with every flop counted as its
# scan flop, plus the macro area, at 53% utilization of a core 1.3 times as
# tall as wide, with a margin of 30.24 um (30 um rounded up to a multiple of
# both the site width, 0.48 um, and the row pitch, 3.78 um).
set margin 30.24
set core_width 1696.80
set core_height 2222.64

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$core_width + 2 * $margin}] \
    [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# UTILIZATION OF THE NETLIST IN THE FIXED CORE
# For the log and the floorplan check: every flop counts as the scan flop it
# becomes; buffers are left out, because the floorplan step removes them.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
puts [format "Outline: standard cells %.0f um2 (%d flops as scan flops, %d buffers left out), macros %.0f um2" \
    $cell_area $flops $buffers $macro_area]
puts [format "Outline: core %.2f x %.2f um = %.0f um2, die %s, utilization %.2f%%" \
    $core_width $core_height [expr {$core_width * $core_height}] $::env(DIE_AREA) \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
