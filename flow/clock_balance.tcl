# CLOCK TAP BALANCE
# The tree builder ran on each tap net and each gated net alone, so nothing
# balances them against each other. The ungated sinks of each tap, and the
# sinks behind each clock gate, are a group here. A group whose mean arrival
# comes early gets a chain of buffers in front of its tap or its gate, in a
# few passes. The pads are cells and the long subtrees mostly wire, so a pad
# gains about half as much at fast as at slow: each chain is sized to the
# smallest miss at both corners, weighed by their group-spread targets.
set pad_cell sg13g2_buf_2
# Pad stage at slow and fast, first guess, a little over the measured values
# so that the first pass does not overshoot.
set pad_stage {slow 0.11 fast 0.05}
set spread_target {slow 0.40 fast 0.25}
set pad_count 0

proc balance_sinks {net} {
    set sinks {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [balance_sinks [$output getNet]] more more_gates
                    lappend sinks {*}$more
                    lappend gates {*}$more_gates
                }
            }
        } elseif {[string match sg13g2_*lgcp* $master]} {
            lappend gates $inst
        } elseif {![string match spare_* [$inst getName]]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return [list $sinks $gates]
}

# Mean arrival of the core clock's rising edge at the pins, one corner.
proc balance_mean {pins corner} {
    set sum 0.0
    foreach pin $pins {
        sta::redirect_string_begin
        sta::report_arrival -scene $corner -digits 4 [get_pins $pin]
        set text [sta::redirect_string_end]
        if {![regexp {\(core \^\) r [-0-9.]+:([-0-9.]+)} $text match value]} {
            error "clock balance: no arrival at $pin ($corner): $text"
        }
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $pins]}]
}

# TAPS BACK IN PLACE
# The tree builder moved the taps to the roots of their trees, the mouth
# taps into the channels, where the channel exits would take their pads and
# feeds back out to the mouth of another channel. Each tap goes back to the
# place that clock_trunk.tcl gave it, and is legalized there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
    if {![string match clock_tap_* [$inst getName]]} {
        continue
    }
    set x [odb::dbIntProperty_find $inst clock_tap_x]
    set y [odb::dbIntProperty_find $inst clock_tap_y]
    if {$x eq "NULL" || $y eq "NULL" || $x eq "" || $y eq ""} {
        error "clock balance: no planned place for [$inst getName]"
    }
    lassign [$inst getLocation] x0 y0
    if {abs($x0 - [$x getValue]) + abs($y0 - [$y getValue]) > 20 * $dbu} {
        incr moved
    }
    $inst setLocation [$x getValue] [$y getValue]
    $inst setPlacementStatus PLACED
}
puts "Clock balance: $moved taps back at their places"
detailed_placement
estimate_parasitics -placement

# GROUPS
set groups {}
foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
        lassign [balance_sinks [[$inst findITerm X] getNet]] sinks gates
        if {[llength $sinks]} {
            dict set groups [$inst getName] [list "[$inst getName]/A" $sinks]
        }
    } elseif {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lassign [balance_sinks [[$inst findITerm GCLK] getNet]] sinks gates
        if {[llength $sinks]} {
            dict set groups [$inst getName] [list "[$inst getName]/CLK" $sinks]
        }
    }
}
puts "Clock balance: [dict size $groups] groups"

# PADS
set previous {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set means {}
    set targets {}
    foreach corner {slow fast} {
        dict for {name group} $groups {
            dict set means $corner $name [balance_mean [lindex $group 1] $corner]
        }
        set values [dict values [dict get $means $corner]]
        dict set targets $corner [tcl::mathfunc::max {*}$values]
        puts [format "Clock balance pass %d, %s: group means %.3f to %.3f ns" $pass $corner \
            [tcl::mathfunc::min {*}$values] [dict get $targets $corner]]
    }
    if {$pass == 1} {
        foreach {name mean} [lsort -stride 2 -index 1 -real -decreasing [dict get $means slow]] {
            puts [format "Clock balance before pads: %-48s %.3f %.3f ns" $name $mean [dict get $means fast $name]]
        }
    }

    # The stage delays are taken from the pads of the pass before.
    if {[dict size $previous]} {
        foreach corner {slow fast} {
            set gained 0.0
            set stages 0
            dict for {name count} $previous {
                set gained [expr {$gained + [dict get $means $corner $name] - [dict get $before $corner $name]}]
                incr stages $count
            }
            if {$stages && $gained > 0} {
                dict set pad_stage $corner [expr {$gained / $stages}]
            }
        }
        puts [format "Clock balance: a pad stage %.3f ns at slow, %.3f at fast" \
            [dict get $pad_stage slow] [dict get $pad_stage fast]]
    }
    set before $means
    set previous {}
    dict for {name group} $groups {
        set best 0
        set best_cost {}
        set deficit [expr {[dict get $targets slow] - [dict get $means slow $name]}]
        set limit [expr {int(ceil($deficit / [dict get $pad_stage slow]))}]
        for {set count 0} {$count <= $limit} {incr count} {
            set cost 0.0
            foreach corner {slow fast} {
                set miss [expr {abs([dict get $targets $corner] - [dict get $means $corner $name] \
                    - $count * [dict get $pad_stage $corner]) / [dict get $spread_target $corner]}]
                set cost [expr {max($cost, $miss)}]
            }
            if {$best_cost eq {} || $cost < $best_cost - 1e-6} {
                set best $count
                set best_cost $cost
            }
        }
        # Pads are never taken out, so a pass adds at most what the slow
        # deficit allows, rounded down.
        set count [expr {min($best, int($deficit / [dict get $pad_stage slow]))}]
        if {$count < 1} {
            continue
        }
        set pin [lindex $group 0]
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        lassign [$iterm getAvgXY] ok x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin] -location $location \
                -buffer_name clock_pad_$pad_count -net_name clock_pad_net_$pad_count
            [$iterm getNet] setSigType CLOCK
            incr pad_count
        }
        dict set previous $name $count
    }
    if {![dict size $previous]} {
        break
    }
    estimate_parasitics -placement
}
dict for {name group} $groups {
    puts [format "Clock balance group %-48s %5d sinks, mean %.3f ns at slow, %.3f at fast" $name \
        [llength [lindex $group 1]] [dict get $means slow $name] [dict get $means fast $name]]
}
puts "Clock balance: $pad_count pad buffers"
