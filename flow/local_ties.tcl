# TIE CELLS BY PLACE
# The ties are shared by eight loads in name order before placement, and the
# placer spreads some of those loads over hundreds of microns, across the
# bands and into two channels. Each tie net is split here into groups of
# loads within reach of each other, in one channel or band, and each group
# gets a tie at its centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(100.0 * $dbu)}]

set column_left {}
set column_right {}
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {$column_left eq {} || [$box xMin] < $column_left} {
            set column_left [$box xMin]
        }
        if {$column_right eq {} || [$box xMax] > $column_right} {
            set column_right [$box xMax]
        }
        lappend spans [$box yMin] [$box yMax]
    }
}

# Loads share a tie only on the same side of every macro edge.
proc tie_area {column_left column_right spans x y} {
    if {$x <= $column_left} {
        return west
    }
    if {$x >= $column_right} {
        return east
    }
    set below 0
    foreach edge $spans {
        if {$y > $edge} {
            incr below
        }
    }
    return "channel $below"
}

set added 0
set split 0
foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo} || [$tie isDoNotTouch]} {
        continue
    }
    set output {}
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }

    set groups {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$iterm getBBox]
        } else {
            set box [$inst getBBox]
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set area [tie_area $column_left $column_right $spans $x $y]
        set found -1
        set index 0
        foreach group $groups {
            lassign $group group_area seed_x seed_y
            if {$group_area eq $area && abs($seed_x - $x) + abs($seed_y - $y) <= $reach} {
                set found $index
                break
            }
            incr index
        }
        if {$found < 0} {
            lappend groups [list $area $x $y [list [list $iterm $x $y]]]
        } else {
            set group [lindex $groups $found]
            lset groups $found 3 [concat [lindex $group 3] [list [list $iterm $x $y]]]
        }
    }
    if {[llength $groups] > 1} {
        incr split
    }

    # The first group keeps the tie, every other one gets a new tie on a new net.
    set first 1
    foreach group $groups {
        set members [lindex $group 3]
        set x_sum 0
        set y_sum 0
        foreach member $members {
            incr x_sum [lindex $member 1]
            incr y_sum [lindex $member 2]
        }
        set x [expr {$x_sum / [llength $members] - [$master getWidth] / 2}]
        set y [expr {$y_sum / [llength $members]}]
        if {$first} {
            set cell $tie
            set first 0
        } else {
            set cell [odb::dbInst_create $block $master "tie_local_$added"]
            set local_net [odb::dbNet_create $block "tie_local_net_$added"]
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $local_net
                }
            }
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $local_net
            }
            incr added
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}
puts "Tie nets split by place: $split, tie cells added: $added"
