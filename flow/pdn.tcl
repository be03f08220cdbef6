set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 pairs run north to south at a pitch that divides a quarter of
# the die width, with a VDD stripe centred on 25%, 50% and 75% of it, where
# the supply taps go. Pitch and offset are rounded to 10 nm, which moves a
# tap by a few tens of nanometres at most.
set top_width 5.0
set top_spacing 5.0
set quarter [expr {$die_width / 4}]
set top_pitch [expr {round(100 * $quarter / round($quarter / 80.0)) / 100.0}]
set top_offset [expr {round(100 * fmod($quarter - $core_x, $top_pitch)) / 100.0}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
    -pitch $top_pitch -offset $top_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 stripes run parallel to the rails, so they are a grid of their own:
# in one grid with the rails, pdngen takes the rails near each stripe for
# unconnected, and its channel repair ran for over 20 minutes and failed. Each stripe lies over a
# rail of its own net (VDD rails sit at odd multiples of the row height),
# where the rail's via stacks can pass through it.
set row_height 3.78
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width 2.0 -spacing [expr {$row_height - 2.0}] \
    -pitch [expr {10 * $row_height}] -offset $row_height -starts_with POWER
add_pdn_stripe -grid mesh -layer TopMetal1 -width $top_width -spacing $top_spacing \
    -pitch $top_pitch -offset $top_offset -starts_with POWER
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# SRAM GRID
# Each macro brings VDD!, VDDARRAY! and VSS! up on Metal4, VDD! only in the
# part next to its pins and VDDARRAY! only in the rest. Metal5 stripes at a
# 15 um pitch cross both parts in either orientation.
set sram_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend sram_masters [$master getName]
    }
}
set sram_masters [lsort -unique $sram_masters]

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 5.5 -pitch 15.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
