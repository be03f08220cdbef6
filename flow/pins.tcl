set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set middle [expr {($core_bottom + $core_top) / 2}]

# Places pins evenly from first to last along a vertical edge at x = position
# (west, east) or a horizontal edge at y = position (south).
proc place_line {names layer direction position first last} {
    set pitch [expr {($last - $first) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$first + ($index + 0.5) * $pitch}]
        if {$direction eq "vertical"} {
            place_pin -pin_name $name -layer $layer -location [list $position $along] -pin_size {1.0 0.2} -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $along $position] -pin_size {0.2 1.0} -force_to_die_boundary
        }
        incr index
    }
}

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# CORRELATOR DUMP (west)
# Lane l takes bins 3l to 3l+2 (dmp_data[144*l +: 144]) from the quarter of
# the edge beside it, lane 0 to the north. Prompt, channel, epoch tag and the
# handshake sit at mid-height, beside the discriminator and loop logic.
set control [concat dmp_valid dmp_ready [bits dmp_data 576 607]]
set control_pitch 3.0
set control_half [expr {[llength $control] * $control_pitch / 2}]
place_line $control Metal3 vertical 0.0 [expr {$middle + $control_half}] [expr {$middle - $control_half}]

set quarter [expr {($core_top - $core_bottom) / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
    set first [expr {$core_top - $lane * $quarter}]
    set last [expr {$first - $quarter}]
    if {$lane == 1} { set last [expr {$middle + $control_half + $control_pitch}] }
    if {$lane == 2} { set first [expr {$middle - $control_half - $control_pitch}] }
    place_line [bits dmp_data [expr {144 * $lane}] [expr {144 * $lane + 143}]] Metal3 vertical 0.0 $first $last
}

# MEASUREMENT AND RESULTS (east)
set east_pitch 2.52
set measure [concat meas_valid meas_ready [bits meas_data 0 95]]
set result [concat res_valid res_ready [bits res_data 0 63]]
place_line $measure Metal3 vertical $die_width [expr {$middle + $east_pitch * [llength $measure]}] $middle
place_line $result Metal3 vertical $die_width $middle [expr {$middle - $east_pitch * [llength $result]}]

# RING, TEST, CLOCKS AND RESETS (south)
# These sit under the west band, the clocks nearest the macro column.
set column_x $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_x [expr {min($column_x, double([[$inst getBBox] xMin]) / $dbu)}]
    }
}
set south [concat ring_sdi ring_sdo ring_shift ring_capture ring_update \
    test_tms test_tdi test_tdo test_mode test_se [bits test_si 0 19] [bits test_so 0 19] \
    rst_ring_n rst_core_n clk_ring clk_core]
set south_pitch 5.04
set south_last [expr {$column_x - 20.0}]
place_line $south Metal2 horizontal 0.0 [expr {$south_last - $south_pitch * [llength $south]}] $south_last

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}
