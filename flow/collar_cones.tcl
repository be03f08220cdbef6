# COLLAR COMPARE CONES AND SLEW DRIVERS (timing ECO rounds 6 to 8)
#
# Each BIST collar compares its macro's captured read word with the expected
# value and sets its fail flip-flop. Its capture registers and fail
# flip-flop stand in the macro's channel, where the channel regions keep the
# wrapper cells by their path. Flat synthesis leaves the compare gates
# unnamed, so the regions leave them to the bands: on F16 the gates of the
# u_cmc collars stood in the east band, u_env.u_env0's in the west band and
# the rest in both, so that each compare path left the channel and came
# back, and u_loop.u_state_hi's crossed the macro column three times (setup
# -0.015 ns at sign-off). Round 6 moves every collar's compare gates to the
# place that minimises their wire to the cells that stay, which lies in the
# channel, and the legalization below puts them on free sites there. Rounds 7
# and 8 step up the slew drivers again on the wires of the round before.
#
# These procedures use timing_eco.tcl's pin_location.

# A register, latch, clock gate or macro ends a cone.
proc cone_stop {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GATE GATE_N}} {
            return 1
        }
    }
    return 0
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return ""
    }
    return $net
}

# The combinational cells in the fan-in of the flip-flop's D input that
# load nothing but the cone and the flip-flop: a cell shared with other
# logic (the clear signal's buffers, say) stays where it is.
proc collar_cone {flop} {
    set cone {}
    set queue [list [$flop findITerm D]]
    while {[llength $queue] > 0} {
        set iterm [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set net [signal_net $iterm]
        if {$net eq ""} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $cone [$inst getName]] || [cone_stop $inst]} {
            continue
        }
        dict set cone [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend queue $input
            }
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [dict keys $cone] {
            set inst [dict get $cone $name]
            set shared 0
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [set net [signal_net $output]] eq ""} {
                    continue
                }
                if {[llength [$net getBTerms]] > 0} {
                    set shared 1
                }
                foreach load [$net getITerms] {
                    set load_name [[$load getInst] getName]
                    if {[$load isInputSignal] && $load_name ne [$flop getName] && ![dict exists $cone $load_name]} {
                        set shared 1
                    }
                }
            }
            if {$shared} {
                dict unset cone $name
                set changed 1
            }
        }
    }
    return $cone
}

# Where the cone's gates go: each gate at the mean, over its nets, of the
# centre of the net's other pins, repeated until the places settle
# (star-model wire length; the pins of cells outside the cone stay fixed).
# Only pins in the fail flip-flop's channel pull: the first form let every
# pin pull, and the clear signal's and the functional loads' pins in the
# bands and other channels drew the last gates before the flip-flop up to
# 500 um away (-4.795 ns at u_hist3's collar on the routed trial).
proc cone_places {cone macro_boxes area iterations} {
    lassign $area area_x0 area_y0 area_x1 area_y1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set gate_nets {}
    set net_fixed {}
    set net_gates {}
    set fixed_x 0.0
    set fixed_y 0.0
    set fixed_count 0
    dict for {name inst} $cone {
        dict set gate_nets $name {}
        foreach iterm [$inst getITerms] {
            set net [signal_net $iterm]
            if {$net eq ""} {
                continue
            }
            set key [$net getName]
            dict lappend gate_nets $name $key
            dict lappend net_gates $key $name
            if {[dict exists $net_fixed $key]} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach other [$net getITerms] {
                if {[dict exists $cone [[$other getInst] getName]]} {
                    continue
                }
                lassign [pin_location $other] x y
                if {$x < $area_x0 || $x > $area_x1 || $y < $area_y0 || $y > $area_y1} {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            dict set net_fixed $key [list $sum_x $sum_y $count]
            set fixed_x [expr {$fixed_x + $sum_x}]
            set fixed_y [expr {$fixed_y + $sum_y}]
            incr fixed_count $count
        }
    }
    if {$fixed_count == 0} {
        error "collar cone without a pin in its channel"
    }
    set places {}
    foreach name [dict keys $cone] {
        dict set places $name [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
    }
    for {set iteration 0} {$iteration < $iterations} {incr iteration} {
        set next {}
        dict for {name nets} $gate_nets {
            set sum_x 0.0
            set sum_y 0.0
            set used 0
            foreach key [lsort -unique $nets] {
                lassign [dict get $net_fixed $key] x y count
                foreach other [lsort -unique [dict get $net_gates $key]] {
                    if {$other ne $name} {
                        lassign [dict get $places $other] other_x other_y
                        set x [expr {$x + $other_x}]
                        set y [expr {$y + $other_y}]
                        incr count
                    }
                }
                if {$count > 0} {
                    set sum_x [expr {$sum_x + $x / $count}]
                    set sum_y [expr {$sum_y + $y / $count}]
                    incr used
                }
            }
            dict set next $name [expr {$used ? [list [expr {$sum_x / $used}] [expr {$sum_y / $used}]] : [dict get $places $name]}]
        }
        set places $next
    }
    dict for {name place} $places {
        lassign $place x y
        dict set places $name [outside_macros [expr {round($x)}] [expr {round($y)}] $macro_boxes]
    }
    return $places
}

# A place inside a macro goes 6 um out over the nearest of its edges where
# no macro lies within 5 um: abutting macros of the column leave gaps under
# one row high (on F16 a gate placed in one legalized 159.5 um away).
proc in_macro {x y macro_boxes margin} {
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return $box
        }
    }
    return ""
}
proc outside_macros {x y macro_boxes} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [in_macro $x $y $macro_boxes 0]
    if {$box eq ""} {
        return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    set margin [expr {6 * $dbu}]
    set free [expr {5 * $dbu}]
    set candidates [list \
        [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance new_x new_y
        if {[in_macro $new_x $new_y $macro_boxes $free] eq ""} {
            return [list $new_x $new_y]
        }
    }
    error "no place outside the macros near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
}

# The channel that holds the flip-flop: the column's width, between the
# macros below and above it.
proc channel_area {flop macro_boxes} {
    lassign [$flop getLocation] x y
    set x0 ""
    set x1 ""
    set y0 ""
    set y1 ""
    foreach box $macro_boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        set x0 [expr {$x0 eq "" ? $box_x0 : min($x0, $box_x0)}]
        set x1 [expr {$x1 eq "" ? $box_x1 : max($x1, $box_x1)}]
        if {$box_y1 <= $y && ($y0 eq "" || $box_y1 > $y0)} {
            set y0 $box_y1
        }
        if {$box_y0 >= $y && ($y1 eq "" || $box_y0 < $y1)} {
            set y1 $box_y0
        }
    }
    if {$y0 eq "" || $y1 eq "" || $x < $x0 || $x > $x1} {
        error "[$flop getName] is not in a channel of the macro column"
    }
    return [list $x0 $y0 $x1 $y1]
}

# Moves every collar's cone and returns a dictionary of the moved cells'
# names and the places they were given (their centres).
proc move_collar_cones {block} {
    set dbu [$block getDbUnitsPerMicron]
    set macro_boxes {}
    set column_x0 ""
    set column_x1 ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set column_x0 [expr {$column_x0 eq "" ? [$box xMin] : min($column_x0, [$box xMin])}]
            set column_x1 [expr {$column_x1 eq "" ? [$box xMax] : max($column_x1, [$box xMax])}]
        }
    }
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match {*.u_collar.bist_fail*} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
            lappend flops $inst
        }
    }
    if {[llength $flops] != [llength $macro_boxes]} {
        error "[llength $flops] collar fail flip-flops found for [llength $macro_boxes] macros"
    }
    set moved {}
    foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
        set cone [collar_cone $flop]
        if {[dict size $cone] == 0} {
            error "no compare gates found before [$flop getName]"
        }
        set places [cone_places $cone $macro_boxes [channel_area $flop $macro_boxes] 60]
        set sides {W 0 C 0 E 0}
        set total 0.0
        set longest 0.0
        dict for {name inst} $cone {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict incr sides [expr {$x < $column_x0 ? "W" : ($x > $column_x1 ? "E" : "C")}]
            lassign [dict get $places $name] new_x new_y
            set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
            set total [expr {$total + $distance}]
            set longest [expr {max($longest, $distance)}]
            set master [$inst getMaster]
            $inst setLocation [expr {$new_x - [$master getWidth] / 2}] [expr {$new_y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            dict set moved $name [list $new_x $new_y]
        }
        lassign [$flop getLocation] flop_x flop_y
        puts [format "Collar cone: %s, %d gates (west/channel/east %d/%d/%d), moved %.1f um on average, %.1f at most, flip-flop at (%.1f, %.1f)" \
            [$flop getName] [dict size $cone] [dict get $sides W] [dict get $sides C] [dict get $sides E] \
            [expr {$total / [dict size $cone]}] $longest [expr {double($flop_x) / $dbu}] [expr {double($flop_y) / $dbu}]]
    }
    puts "Collar cones: [dict size $moved] gates moved"
    return $moved
}

# How far the legalization put each moved gate from its place.
proc report_cone_legalization {block moved} {
    set dbu [$block getDbUnitsPerMicron]
    set total 0.0
    set longest 0.0
    set worst ""
    dict for {name place} $moved {
        set box [[$block findInst $name] getBBox]
        lassign $place x y
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
        set total [expr {$total + $distance}]
        if {$distance > $longest} {
            set longest $distance
            set worst $name
        }
    }
    puts [format "Collar cones legalized: %.1f um from their places on average, %.1f at most (%s)" \
        [expr {$total / max(1, [dict size $moved])}] $longest $worst]
}

# SLEW DRIVERS
# Sign-off read two pins of one net over the slew limit on F16 (2.514 ns
# against 2.507 at slow): a nand4_1 driving a placement buffer 363 um away.
# Every driver of a pin within the margin of its slew limit is stepped up to
# the next drive strength of its function, or, where the library has none,
# gets a buffer beside it. Clock nets are left to the tree, and a port or a
# macro driver is listed.
proc slew_near_pins {margin listed} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_count $listed -no_line_splits -digits 5
    set report [sta::redirect_string_end]
    set pins {}
    set rows 0
    set last_ratio 0.0
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((VIOLATED|MET)\)$} [string trim $line] match name limit slew]} {
            incr rows
            set last_ratio [expr {$slew / $limit}]
            if {$slew > (1.0 - $margin) * $limit} {
                lappend pins [list $name $limit $slew]
            }
        } elseif {[regexp {\((VIOLATED|MET)\)} $line]} {
            error "slew report line not read: $line"
        }
    }
    if {$rows == 0} {
        error "slew report has no pin"
    }
    if {$rows >= $listed && $last_ratio > 1.0 - $margin} {
        error "more than $listed pins within the slew margin"
    }
    return $pins
}

# The next stronger cell of the same function that the flow may use.
proc stronger_master {master} {
    if {![regexp {^(.*)_(\d+)$} [$master getName] match function drive]} {
        return ""
    }
    foreach step {2 4 8 16} {
        set name ${function}_$step
        if {$step > $drive && $name ni $::env(DONT_USE_CELLS) && [set stronger [[ord::get_db] findMaster $name]] ne "NULL"} {
            return $stronger
        }
    }
    return ""
}

proc repair_slew_drivers {block margin} {
    set dbu [$block getDbUnitsPerMicron]
    set drivers {}
    foreach entry [slew_near_pins $margin 2000] {
        lassign $entry name limit slew
        if {[string first / $name] < 0} {
            puts "Slew driver: port $name left to the driver or load that the SDC gives it"
            continue
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm [file tail $name]]] eq "NULL"} {
            error "pin $name of the slew report not found"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "pin $name of the slew report has no net"
        }
        if {[$net getSigType] eq "CLOCK"} {
            puts "Slew driver: $name on clock net [$net getName] left to the tree"
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            puts "Slew driver: $name driven by a port"
            continue
        }
        puts [format "Slew pin: %s %.4f ns against %.4f" $name $slew $limit]
        dict set drivers [$net getName] $driver
    }
    # Buffers first, then the resizes: an insert_buffer after a resize in
    # the same session stopped with EST-0104 (inconsistent parasitics state;
    # a round-7 trial on F17, with odb swapMaster and with replace_cell
    # alike).
    set resized 0
    set buffered 0
    set stronger_cells {}
    dict for {net_name driver} $drivers {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            puts "Slew driver: macro pin [$inst getName]/[[$driver getMTerm] getName] listed, not changed"
            continue
        }
        set stronger [stronger_master $master]
        if {$stronger ne ""} {
            lappend stronger_cells [list $inst $master $stronger]
            continue
        }
        lassign [pin_location $driver] x y
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name slew_buffer]
        if {$buffer eq ""} {
            error "no buffer inserted after [$inst getName]"
        }
        puts "Slew driver: [$inst getName] ([$master getName]) gets sg13g2_buf_4 beside it"
        incr buffered
    }
    foreach entry $stronger_cells {
        lassign $entry inst master stronger
        replace_cell [get_cells [$inst getName]] [$stronger getName]
        puts "Slew driver: [$inst getName] [$master getName] -> [$stronger getName]"
        incr resized
    }
    puts "Slew drivers: $resized resized, $buffered buffered"
}
