set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]

# MACRO COLUMN
# Groups from north with their channel weights. The first macro of a group is
# R0 with its pins south, the second MX with its pins north, so both face the
# channel between them.
set column {
    {u_hist0 u_hist1}       90
    {u_hist2 u_hist3}       90
    {u_state_lo u_state_hi} 110
    {u_env0 u_env1}         110
    {u_env2}                110
    {u_hist4 u_hist5}       90
    {u_hist6 u_hist7}       90
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc find_macro {macros name master} {
    set found {}
    foreach inst $macros {
        if {[string match "*.$name.u_sram" [$inst getName]] && [[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match *.$name.u_sram"
    }
    return [lindex $found 0]
}

set macro_height 0
set weight_sum 0
set placed 0
foreach {group weight} $column {
    foreach name $group {
        set master [expr {[string match u_hist* $name] ? "RM_IHPSG13_1P_256x64_c2_bm_bist" : "RM_IHPSG13_1P_64x64_c2_bm_bist"}]
        set inst [find_macro $macros $name $master]
        dict set instance_of $name $inst
        incr macro_height [[$inst getMaster] getHeight]
        incr placed
    }
    incr weight_sum $weight
}
if {$placed != [llength $macros]} {
    error "the column holds $placed macros but the netlist has [llength $macros]"
}

# CHANNELS
# The height left over is shared by weight, in whole rows. One row per group
# is held back for aligning each pin edge to the rows, and what remains
# splits equally above and below the column.
set groups [expr {[llength $column] / 2}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set channel_space [expr {$core_height - $macro_height - $groups * $row_height}]
if {$channel_space < 0} {
    error "the core is [expr {$core_height / $dbu}] um high and the column needs [expr {$macro_height / $dbu}] um"
}
set channels {}
foreach {group weight} $column {
    lappend channels [expr {$channel_space * $weight / $weight_sum / $row_height * $row_height}]
}

# Bands west and east of the column in the ratio 6 : 5. In the route guides
# of 79c0285 (G5) the east band beside the lower history pairs carried 1.7
# times the vertical wiring per um of the west band at that height, and
# 6 : 5 evens out the two bands' demand per um at their worst rows.
set macro_width [[[dict get $instance_of u_hist0] getMaster] getWidth]
set column_x [expr {[$core xMin] + round(([$core dx] - $macro_width) * 6.0 / 11 / $site_width) * $site_width}]

set layout {}
set y [$core yMax]
foreach {group weight} $column channel $channels {
    set upper [dict get $instance_of [lindex $group 0]]
    set pin_edge [expr {[$core yMin] + ($y - [[$upper getMaster] getHeight] - [$core yMin]) / $row_height * $row_height}]
    lappend layout $upper R0 $pin_edge
    set channel_bottom [expr {$pin_edge - $channel}]
    set y $channel_bottom
    if {[llength $group] == 2} {
        set lower [dict get $instance_of [lindex $group 1]]
        set y [expr {$channel_bottom - [[$lower getMaster] getHeight]}]
        lappend layout $lower MX $y
    }
}
set shift [expr {($y - [$core yMin]) / 2 / $row_height * $row_height}]

foreach {inst orientation y} $layout {
    set x_um [expr {double($column_x) / $dbu}]
    set y_um [expr {double($y - $shift) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $x_um $y_um] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-28s %s at (%.2f, %.2f)" [$inst getName] $orientation $x_um $y_um]
}

source [file join [file dirname [info script]] channel_regions.tcl]
