# CHANNEL EXITS
# The macro column blocks Metal2 and Metal4 over its whole width, so a net
# with pins in two of its channels has no vertical route inside it. The only
# route leaves one channel, runs in a band and enters the other, a detour of
# several hundred microns that global routing does not find. Repair, hold
# and tree buffers and tie cells still land in the channels once the regions
# are released. Each such cell on a net that joins two channels moves to the
# band beside them, and a net whose fixed pins (macros, wrappers, ports) lie
# in two channels gets a driver of its own at the mouth of each further one.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# COLUMN AND CHANNELS
source [file join [file dirname [info script]] macro_column.tcl]
source [file join [file dirname [info script]] buffer_pins.tcl]
lassign [macro_column $block] column_left column_right spans
set wrapper_prefixes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend wrapper_prefixes [string range [$inst getName] 0 end-[string length u_sram]]
    }
}

# Channel k lies below macro k, the last one above the top macro. A macro
# pin sits on the macro edge, so each channel reaches a micron into its macros.
set channels {}
set bottom [$core yMin]
foreach span $spans {
    lappend channels [list $bottom [lindex $span 0]]
    set bottom [lindex $span 1]
}
lappend channels [list $bottom [$core yMax]]
set column [dict create left $column_left right $column_right channels $channels edge $dbu \
    bottom [$core yMin] top [$core yMax] row_height $row_height wrappers $wrapper_prefixes]

proc channel_of {column x y} {
    if {$x <= [dict get $column left] || $x >= [dict get $column right]} {
        return {}
    }
    set edge [dict get $column edge]
    set index 0
    foreach channel [dict get $column channels] {
        lassign $channel low high
        if {$y >= $low - $edge && $y <= $high + $edge} {
            return $index
        }
        incr index
    }
    return {}
}

proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_fixed {column inst} {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        return 1
    }
    foreach prefix [dict get $column wrappers] {
        if {[string first $prefix [$inst getName]] == 0} {
            return 1
        }
    }
    return 0
}

proc is_tie {inst} {
    return [regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]
}

# Signal pins of a net by channel, ports included; pins in the bands are left out.
proc net_channels {column net} {
    set groups {}
    foreach iterm [$net getITerms] {
        set channel [channel_of $column {*}[pin_point $iterm]]
        if {$channel ne {}} {
            dict lappend groups $channel $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set channel [channel_of $column [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$channel ne {}} {
            dict lappend groups $channel $bterm
        }
    }
    return $groups
}

proc routed_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}

# A cell goes to the band mouth at the median height of the pins that it
# connects to, held inside the channel that it still serves. Of the two
# mouths it takes the one with the shorter Manhattan wiring to those pins.
# Taking the side of the pins' mean x sent cells standing beside one mouth
# to the other, up to 790 um away, and strung the BIST compare logic of one
# collar across the column several times.
proc band_point {column points channel width} {
    set heights [lsort -integer [lmap point $points {lindex $point 1}]]
    set y [lindex $heights [expr {[llength $heights] / 2}]]
    if {$channel ne {}} {
        lassign [lindex [dict get $column channels] $channel] low high
        set low [expr {max($low, [dict get $column bottom])}]
        set high [expr {min($high, [dict get $column top]) - [dict get $column row_height]}]
        set y [expr {max($low, min($high, $y))}]
    }
    set west [expr {[dict get $column left] - $width - 2 * [dict get $column edge]}]
    set east [expr {[dict get $column right] + 2 * [dict get $column edge]}]
    set west_length 0
    set east_length 0
    foreach point $points {
        set x [lindex $point 0]
        incr west_length [expr {abs($x - $west)}]
        incr east_length [expr {abs($x - $east)}]
    }
    return [list [expr {$west_length <= $east_length ? $west : $east}] $y]
}

proc crossing_nets {column block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [dict size [net_channels $column $net]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

# MOVE CELLS TO THE BANDS
set crossing [crossing_nets $column $block]
puts "Nets with pins in two channels: [llength $crossing]"
set movers {}
foreach net $crossing {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[channel_of $column {*}[pin_point $iterm]] ne {} && ![is_fixed $column $inst] && ![is_tie $inst] && $inst ni $movers} {
            lappend movers $inst
        }
    }
}

foreach inst $movers {
    set points {}
    set served {}
    foreach net [routed_nets $inst] {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            lassign [pin_point $iterm] x y
            lappend points [list $x $y]
            set channel [channel_of $column $x $y]
            if {$channel ne {} && $channel ni $served} {
                lappend served $channel
            }
        }
    }
    set channel [expr {[llength $served] == 1 ? [lindex $served 0] : {}}]
    set point [band_point $column $points $channel [[$inst getMaster] getWidth]]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}
puts "Cells moved out of the channels: [llength $movers]"

# ONE DRIVER A CHANNEL
# What still joins two channels has only fixed pins there. The driver keeps
# its own channel, or the largest one when it stands in a band. A tie cell
# gets a copy beside each further channel's loads, a buffer or inverter a
# clone at the channel mouth fed from its own input, so that the tree keeps
# its depth, and any other driver a new buffer at the mouth.
set buffer_master [$db findMaster sg13g2_buf_4]
set added 0
set split 0
foreach net [crossing_nets $column $block] {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set groups [net_channels $column $net]
    set kept {}
    if {$driver ne {}} {
        set kept [channel_of $column {*}[pin_point $driver]]
    }
    if {$kept eq {}} {
        foreach channel [dict keys $groups] {
            if {$kept eq {} || [llength [dict get $groups $channel]] > [llength [dict get $groups $kept]]} {
                set kept $channel
            }
        }
    }

    set driver_inst [expr {$driver eq {} ? {} : [$driver getInst]}]
    set input_net {}
    if {$driver_inst ne {} && ![is_fixed $column $driver_inst] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$driver_inst getMaster] getName]]} {
        set input_net [[$driver_inst findITerm A] getNet]
    }

    dict for {channel pins} $groups {
        if {$channel == $kept} {
            continue
        }
        set loads {}
        set points {}
        set port 0
        foreach pin $pins {
            if {[string match *dbBTerm* $pin]} {
                set port 1
                continue
            }
            if {[$pin isOutputSignal]} {
                continue
            }
            lappend loads $pin
            lappend points [pin_point $pin]
        }
        if {$port || $loads eq {}} {
            puts "Channel exit: [$net getName] keeps a port or a second driver in channel $channel"
            continue
        }
        set x [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]

        # The new driver's mouth is chosen with its source among the pins.
        if {$driver ne {}} {
            lappend points [pin_point $driver]
        }
        if {$driver_inst ne {} && [is_tie $driver_inst]} {
            set master [$driver_inst getMaster]
            set point [list $x $y]
        } elseif {$input_net ne {} && $input_net ne "NULL"} {
            set master [$driver_inst getMaster]
            set point [band_point $column $points $channel [$master getWidth]]
        } else {
            set master $buffer_master
            set point [band_point $column $points $channel [$master getWidth]]
        }
        set inst [odb::dbInst_create $block $master "channel_exit_$added"]
        set exit_net [odb::dbNet_create $block "channel_exit_net_$added"]
        $exit_net setSigType [$net getSigType]
        if {$input_net ne {} && $input_net ne "NULL"} {
            connect_buffer $block $inst $input_net $exit_net
        } else {
            connect_buffer $block $inst $net $exit_net
        }
        foreach load $loads {
            $load disconnect
            $load connect $exit_net
        }
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        incr added
    }
    incr split
}
puts "Nets split by channel: $split, drivers added: $added"
puts "Nets still with pins in two channels: [llength [crossing_nets $column $block]]"
