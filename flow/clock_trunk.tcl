# CORE CLOCK TRUNK
# The tree builder balances wires that run straight through the macro column,
# which no route can take, and the channel exits then move its buffers to the
# band mouths. The core clock's top levels are therefore built here, in the
# bands only: a spine from the port up the column's west edge, one crossing
# over a macro to the east band, a root and two half nodes in each band, a
# tap for each band row, a tap at each channel mouth that serves that half
# of the channel, and a tap for each band's clock gates. The tree builder then runs
# on the tap nets, the gated nets and the ring clock alone
# (flow/clock_balance.tcl balances the taps afterwards).
# ORFS sources this hook inside a procedure, so the procedures below share
# their variables as globals.
global block db dbu buffer_master column_left column_right channels
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [$db findMaster sg13g2_buf_16]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]

# COLUMN AND CHANNELS
source [file join [file dirname [info script]] macro_column.tcl]
source [file join [file dirname [info script]] buffer_pins.tcl]
lassign [macro_column $block] column_left column_right spans
set spans [lmap span $spans {list [expr {[lindex $span 0] / double($dbu)}] [expr {[lindex $span 1] / double($dbu)}]}]
set column_left [expr {$column_left / double($dbu)}]
set column_right [expr {$column_right / double($dbu)}]
set column_middle [expr {($column_left + $column_right) / 2}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

set channels {}
set bottom $core_bottom
foreach span $spans {
    lappend channels [list $bottom [lindex $span 0]]
    set bottom [lindex $span 1]
}
lappend channels [list $bottom $core_top]

# The crossing to the east band runs over the macro nearest the core's middle.
set crossing_y {}
foreach span $spans {
    set y [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    if {$crossing_y eq {} || abs($y - $core_middle) < abs($crossing_y - $core_middle)} {
        set crossing_y $y
    }
}

proc channel_index {x y} {
    global column_left column_right channels
    if {$x <= $column_left || $x >= $column_right} {
        return {}
    }
    set index 0
    foreach channel $channels {
        lassign $channel low high
        if {$y >= $low - 1 && $y <= $high + 1} {
            return $index
        }
        incr index
    }
    return {}
}

# Buffer at (x, y) um, fed from the given net, driving a new clock net.
proc clock_buffer {name x y input_net} {
    global block buffer_master dbu
    set inst [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    connect_buffer $block $inst $input_net $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Half perimeter of a clock gate's sinks, in um.
proc gated_span {gate} {
    global dbu
    set box {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {$box eq {}} {
            set box [list $x $y $x $y]
        }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    if {$box eq {}} {
        return 0
    }
    lassign $box x0 y0 x1 y1
    return [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
}

# SINKS BY TAP
set clock_net [$block findNet clk_core]
if {$clock_net eq "NULL"} {
    error "clock trunk: no net clk_core"
}
set row_count 8
set row_height [expr {$core_height / $row_count}]
set taps {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] ok x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set side [expr {$x < $column_middle ? "west" : "east"}]
    set channel [channel_index $x $y]
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        set tap ${side}_gates
        if {$side eq "west" && [gated_span $inst] > 1000} {
            append tap _early
        }
    } elseif {$channel ne {}} {
        set tap ${side}_channel_$channel
    } else {
        set row [expr {min($row_count - 1, int(($y - $core_bottom) / $row_height))}]
        set tap ${side}_row_$row
    }
    dict lappend taps $tap [list $iterm $x $y]
}

# TRUNK
# A sg13g2_buf_16 stage costs about 0.13 ns of its own at slow and 300 um of
# wire only 0.03 ns more, so the trunk takes few stages with long wires.
# Spine up the column's west edge to the split, with one repeater.
set spine_x [expr {$column_left - 2 - $buffer_width}]
set spine_net [clock_buffer clock_trunk_spine $spine_x [expr {($core_bottom + $crossing_y) / 2}] $clock_net]
set split_net [clock_buffer clock_trunk_split $spine_x $crossing_y $spine_net]

# Each band has a root on one stage after the split (the west root, and the
# crossing buffer at the east edge of the column), two half nodes at a
# quarter and three quarters of the core's height, and on each half node the
# taps of its half: a tap at each band row's centre and one at each
# channel's mouth.
foreach side {west east} {
    if {$side eq "west"} {
        set band_x [expr {($core_left + $column_left) / 2}]
        set mouth_x $spine_x
        set root_net [clock_buffer clock_trunk_west_root $band_x $core_middle $split_net]
        set west_root_net $root_net
    } else {
        set band_x [expr {($column_right + $core_right) / 2}]
        set mouth_x [expr {$column_right + 2}]
        set root_net [clock_buffer clock_trunk_crossing $mouth_x $crossing_y $split_net]
    }
    set half_nets {}
    foreach half {0 1} {
        set half_y [expr {$core_bottom + (2 * $half + 1) * $core_height / 4}]
        lappend half_nets [clock_buffer clock_trunk_${side}_half_$half $band_x $half_y $root_net]
    }

    for {set row 0} {$row < $row_count} {incr row} {
        if {![dict exists $taps ${side}_row_$row]} {
            continue
        }
        set y [expr {$core_bottom + ($row + 0.5) * $row_height}]
        set half [expr {$row * 2 / $row_count}]
        dict set tap_points ${side}_row_$row [list $band_x $y [lindex $half_nets $half]]
    }

    set index 0
    foreach channel $channels {
        if {[dict exists $taps ${side}_channel_$index]} {
            lassign $channel low high
            set y [expr {max($core_bottom, ($low + $high) / 2 - 2)}]
            set half [expr {$y < $core_middle ? 0 : 1}]
            dict set tap_points ${side}_channel_$index [list $mouth_x $y [lindex $half_nets $half]]
        }
        incr index
    }
}

# Clock gates: each gated group adds the gate and a subtree of its own, 0.9
# ns where the group spans the band's height, so the gates hang ahead of the
# band taps. The east gates (32 CMC channels, whose flops span 1,500 um, and
# the CMC intake) have a tap at the column's east edge on the split's net.
# The intake's gate (608 flops along the west edge) has one on the spine
# repeater's net, and the other west gates (lanes and results, spans under
# 1,000 um) one at their centroid on the west root.
foreach tap {west_gates_early west_gates east_gates} {
    if {![dict exists $taps $tap]} {
        continue
    }
    set sx 0.0
    set sy 0.0
    set sinks [dict get $taps $tap]
    foreach sink $sinks {
        lassign $sink iterm x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / [llength $sinks]}]
    set y [expr {$sy / [llength $sinks]}]
    switch -- $tap {
        west_gates_early { set input_net $spine_net }
        west_gates { set input_net $west_root_net }
        east_gates {
            set x [expr {$column_right + 4 + $buffer_width}]
            set y $crossing_y
            set input_net $split_net
        }
    }
    dict set tap_points $tap [list $x $y $input_net]
}

# TAPS
dict for {tap point} $tap_points {
    lassign $point x y input_net
    set net [clock_buffer clock_tap_$tap $x $y $input_net]
    # The tree builder moves each net's driver to the root of the tree that
    # it builds, which put the mouth taps up to 390 um inside their channels;
    # the place is kept, and clock_balance.tcl puts the tap back.
    set inst [[$net getFirstOutput] getInst]
    odb::dbIntProperty_create $inst clock_tap_x [expr {round($x * $dbu)}]
    odb::dbIntProperty_create $inst clock_tap_y [expr {round($y * $dbu)}]
    foreach sink [dict get $taps $tap] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets [$net getName]
    puts [format "Clock tap %-20s at (%7.1f, %7.1f) um: %4d sinks" $tap $x $y [llength [dict get $taps $tap]]]
}
if {[llength [$clock_net getITerms]] > 1} {
    error "clock trunk: clk_core still drives [expr {[llength [$clock_net getITerms]] - 1}] sinks"
}

# TREE BUILDER NETS
# With -clk_nets the builder takes only the listed nets: the taps, every
# gated net below them (a gated net left out gets no tree) and the ring clock.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated_nets [$net getName]
        }
    }
}
# The builder splits the list at spaces and looks each name up as the
# database spells it, escapes included, so it gets a plain string.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join [concat $tap_nets $gated_nets clk_ring] " "]]]
puts "Clock trunk: [llength $tap_nets] taps, [llength $gated_nets] gated nets, split at [format %.1f $crossing_y] um"
