# METAL5 STRAPS OUT OF THE MACRO CHANNELS
# The specification's grid plan keeps the core mesh's Metal5 straps out of
# the channels between the macros, whose horizontal tracks carry the macros'
# reads and writes to the bands. pdngen draws each strap across the whole
# core and cuts it only over the macros, so here every Metal5 strap segment
# whose centre line lies in a channel is cut back to the macro column's edges,
# and its Metal5-to-TopMetal1 via arrays in the channel go with it. The rows
# in a channel keep their via stacks from Metal1 to TopMetal1. In F11's first
# global route every overflowing gcell lay under a TopMetal1 strap in a
# channel, where these arrays stand (run record "Where the global route's
# last overflow comes from").
set block [ord::get_db_block]

source [file join [file dirname [info script]] macro_column.tcl]
lassign [macro_column $block] column_left column_right spans
if {![llength $spans]} {
    error "channel_straps: no macro in the block"
}

# A channel is the gap between two macros that stand one above the other.
set channels {}
set previous {}
foreach span $spans {
    if {$previous ne {} && [lindex $span 0] > [lindex $previous 1]} {
        lappend channels [list [lindex $previous 1] [lindex $span 0]]
    }
    if {$previous eq {} || [lindex $span 1] > [lindex $previous 1]} {
        set previous $span
    }
}
if {![llength $channels]} {
    error "channel_straps: no channel between the macros"
}

proc in_channel {channels y} {
    foreach channel $channels {
        if {$y > [lindex $channel 0] && $y < [lindex $channel 1]} {
            return 1
        }
    }
    return 0
}

set cut 0
set vias 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set x_middle [expr {([$box xMin] + [$box xMax]) / 2}]
            set y_middle [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box isVia]} {
                # The straps are 2 um high, and so are their TopVia1 arrays.
                set via [$box getBlockVia]
                if {$via ne "NULL" && [string match "via5_6_*_2000_*" [$via getName]]
                    && $x_middle > $column_left && $x_middle < $column_right
                    && [in_channel $channels $y_middle]} {
                    odb::dbSBox_destroy $box
                    incr vias
                }
                continue
            }
            if {[[$box getTechLayer] getName] ne "Metal5" || [$box getWireShapeType] ne "STRIPE"
                || [$box getDX] <= [$box getDY]
                || [$box xMax] <= $column_left || [$box xMin] >= $column_right
                || ![in_channel $channels $y_middle]} {
                continue
            }
            set layer [$box getTechLayer]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            odb::dbSBox_destroy $box
            if {$x0 < $column_left} {
                odb::dbSBox_create $swire $layer $x0 $y0 $column_left $y1 STRIPE
            }
            if {$x1 > $column_right} {
                odb::dbSBox_create $swire $layer $column_right $y0 $x1 $y1 STRIPE
            }
            incr cut
        }
    }
}
if {!$cut || !$vias} {
    error "channel_straps: $cut Metal5 straps and $vias via arrays found in [llength $channels] channels"
}
puts "Channel straps: [llength $channels] channels, $cut Metal5 straps cut back to the macro column, $vias TopVia1 arrays removed"
