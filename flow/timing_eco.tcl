# Round 1 reads the route ECO's database (5_2_route_eco), each later round the
# result of the round before. Every round writes 5_2_route.odb.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_in [dict get {1 5_2_route_eco 2 5_2_route_eco1 3 5_2_route_eco2 4 5_2_route_eco3 5 5_2_route_eco4 6 5_2_route_eco5 7 5_2_route_eco6 8 5_2_route_eco7} $eco_round]
set eco_tag [dict get {1 timing_eco 2 timing_eco2 3 timing_eco3 4 timing_eco4 5 timing_eco5 6 timing_eco6 7 timing_eco7 8 timing_eco8} $eco_round]
source $::env(SCRIPTS_DIR)/load.tcl
# PORT REFERENCES (round 5)
# The port budgets count from the register whose clock arrival is nearest
# the mean (at_mean_arrival in the SDC), chosen when the SDC is read. The
# global route's SDC keeps the register chosen on that stage's estimates:
# for rst_core_n on F10E4 it arrived 0.12 ns earlier than the one that
# sign-off chooses on the final layout, so the flow read +0.052 ns where
# sign-off read -0.072 ns (recovery in shift). From round 5 the session
# starts with no constraints and reads the flow's SDC after the extracted
# parasitics, as sign-off does; an input delay with a reference pin can't
# be replaced once set.
if {$eco_round >= 5} {
    set start_sdc 5_2_timing_eco_start.sdc
    set file [open $::env(RESULTS_DIR)/$start_sdc w]
    puts $file "# Written by flow/timing_eco.tcl: no constraints until the extracted parasitics are read."
    close $file
    load_design $eco_in.odb $start_sdc
} else {
    load_design $eco_in.odb 5_1_grt.sdc
}
source [file join [file dirname [info script]] slack.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The parasitics come from flow/extract.tcl, run on the same database in a
# session of its own, one SPEF for each corner.
foreach corner $::env(CORNERS) {
    if {![file exists $::env(RESULTS_DIR)/${eco_in}_$corner.spef]} {
        error "no SPEF for $corner"
    }
}

# SNAPSHOT
# Each instance's master and place, and each signal net's pins.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before_insts {}
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set before_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set before_nets [$net getName] [net_pins $net]
}

# PARASITICS
# Every net keeps its extracted parasitics, read over placement estimates,
# and a net that the repair changes is estimated again from placement with
# the flow's layer RC. No global route is open during the repair: with one
# open (E3), the resizer stopped with RSZ-0074 on its first buffer.
# With the detailed routes loaded, the resizer's first pin swap crashed in
# the global router's update of a dirty net (addDirtyNet, E4) unless the
# router's guides were cleared first. Its buffering then builds its trees
# from the routed wires, which fails (RSZ-0074) on a net that an earlier
# repair of the session changed, so slew and capacitance are repaired first.
source $::env(FASTROUTE_TCL)
grt::clear_route_guides
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${eco_in}_$corner.spef
}
if {$eco_round >= 5} {
    set ::clock_tree_built 1
    read_sdc $::env(MPE_FLOW_SDC)
    foreach name [lsort [array names ::clock_arrival::chosen]] {
        puts "Port reference: $name"
    }
}
report_parasitic_annotation
print_slack "Slack with extracted parasitics before the timing ECO"

# BUFFER CHAINS (round 2)
# Setup repair strings buffers one after another on a side input: on F10 a
# chain of 39 rebuffer cells (from the tree stage's repair, global route's
# and round 1) put 7 ns between a NAND and the XOR that it drives, and
# legalization and routing made it the worst path (-3.375 ns). Round 2
# removes every chain of three or more single-fanout buffers that the
# resizer made (names rebuffer*), and repairs by sizing only.
proc sole_buffer_load {inst} {
    set out [$inst findITerm X]
    if {$out eq "NULL" || [set net [$out getNet]] eq "NULL"} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        return ""
    }
    set load [lindex $loads 0]
    if {[string match rebuffer* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
        return $load
    }
    return ""
}
proc buffer_chains {block} {
    set next {}
    set has_previous {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set load [sole_buffer_load $inst]
        if {$load ne ""} {
            dict set next [$inst getName] [$load getName]
            dict set has_previous [$load getName] 1
        }
    }
    set chains {}
    dict for {name load} $next {
        if {[dict exists $has_previous $name]} {
            continue
        }
        set chain [list $name]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= 3} {
            lappend chains $chain
        }
    }
    return $chains
}
if {$eco_round == 2} {
    set chains [buffer_chains $block]
    set names {}
    foreach chain $chains {
        lappend names {*}$chain
    }
    puts "Buffer chains of three or more: [llength $chains], [llength $names] buffers, longest [tcl::mathfunc::max 0 {*}[lmap c $chains {llength $c}]]"
    # remove_buffers with no argument would strip every buffer, clock tree too.
    if {[llength $names] > 0} {
        set count_before [llength [$block getInsts]]
        remove_buffers {*}$names
        set removed [expr {$count_before - [llength [$block getInsts]]}]
        if {$removed != [llength $names]} {
            error "remove_buffers removed $removed cells for [llength $names] named"
        }
        print_slack "Slack after removing the buffer chains"
    }
}

# DRIVER BUFFERS (rounds 4, 5, 7 and 8)
# Capacitance over the limit on the routed wire stays for the same reason
# (F10E3: up to 324 fF against 300 at slow, and SRAM outputs up to 77 fF
# against 64). A macro output gets a buffer beside its pin, and a cell's
# output one halfway between it and its loads, which takes about half of
# the wire. Clock nets are left to the tree.
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}
# Round 5 takes every driver within 5% of its limit: on F10E4 sign-off read
# 64.17 fF against 64 on an SRAM output that round 4, on the round before's
# wires, had seen under the limit, and report_check_types -violators left
# out that pin's miss of 0.17 fF, which the full listing shows.
set capacitance_margin 0.05
proc capacitance_drivers {round margin} {
    sta::redirect_string_begin
    if {$round == 4} {
        report_check_types -max_capacitance -violators -digits 3
    } else {
        report_check_types -max_capacitance -max_count 100000 -no_line_splits -digits 5
    }
    set report [sta::redirect_string_end]
    set pins {}
    set rows 0
    foreach line [split $report "\n"] {
        if {$round == 4} {
            if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line match name]} {
                lappend pins $name
            }
        } elseif {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((VIOLATED|MET)\)$} [string trim $line] match name limit load]} {
            incr rows
            if {$load > (1.0 - $margin) * $limit} {
                lappend pins $name
            }
        } elseif {[regexp {\((VIOLATED|MET)\)} $line]} {
            error "capacitance report line not read: $line"
        }
    }
    if {$round != 4 && $rows == 0} {
        error "capacitance report has no pin"
    }
    return $pins
}
if {$eco_round in {4 5 7 8}} {
    set driver_pins [capacitance_drivers $eco_round $capacitance_margin]
    puts "Capacitance drivers to buffer: [llength [lsort -unique $driver_pins]]"
    set buffered 0
    foreach name [lsort -unique $driver_pins] {
        if {[string first / $name] < 0} {
            puts "Driver buffer: port $name left to the driver that the SDC gives it"
            continue
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm [file tail $name]]] eq "NULL"} {
            error "driver pin $name of the capacitance report not found"
        }
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} {
            continue
        }
        lassign [pin_location $iterm] x y
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - 4 * $dbu : [$box yMax] + 4 * $dbu}]
            set cell sg13g2_buf_4
        } else {
            set load_x 0
            set load_y 0
            set loads 0
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lassign [pin_location $load] load_x_one load_y_one
                    set load_x [expr {$load_x + $load_x_one}]
                    set load_y [expr {$load_y + $load_y_one}]
                    incr loads
                }
            }
            if {!$loads} {
                continue
            }
            set x [expr {($x + $load_x / $loads) / 2}]
            set y [expr {($y + $load_y / $loads) / 2}]
            set cell sg13g2_buf_8
        }
        set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name driver_buffer]
        if {$buffer eq ""} {
            error "no buffer inserted after $name"
        }
        puts "Driver buffer: $name, $cell at ([format %.1f [expr {double($x) / $dbu}]], [format %.1f [expr {double($y) / $dbu}]])"
        incr buffered
    }
    puts "Driver buffers: $buffered"
    print_slack "Slack after the driver buffers"
}

# PIN BUFFERS (rounds 3, 4, 5 and 7)
# Two slews that the repairs above leave, since repair_design estimates a net
# again from placement once it looks at it. A register clock pin at the end
# of a long tree wire (u_tap.dr_shift[10] read 458 ps at slow on F10, for a
# sign-off bound of 150 ps at typical) and an SRAM data input on a net that
# the router made three times its Steiner length (1.29 ns against the
# macro's 0.595). Each such pin gets a buffer of its own beside it.
set clock_pin_slew 0.170
set macro_pin_slew 0.500
proc pin_buffer {pin cell} {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [pin_location $iterm] x y
    # Outside a macro, on the side of its edge that the pin is on.
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set gap [expr {4 * $dbu}]
        set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
            0 {set x [expr {[$box xMin] - $gap}]}
            1 {set x [expr {[$box xMax] + $gap}]}
            2 {set y [expr {[$box yMin] - $gap}]}
            3 {set y [expr {[$box yMax] + $gap}]}
        }
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name pin_buffer]
    if {$buffer eq ""} {
        error "no buffer inserted at [get_full_name $pin]"
    }
}
if {$eco_round in {3 4 5 7}} {
    set clock_pins {}
    set macro_pins {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || [get_property $pin is_clock]} {
            if {$slew ne "" && $slew > $clock_pin_slew} {
                lappend clock_pins $pin
            }
            continue
        }
        if {$slew > $macro_pin_slew && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend macro_pins $pin
        }
    }
    foreach pin $clock_pins {
        puts "Clock pin buffer: [get_full_name $pin] at [format %.3f [get_property $pin slew_max]] ns"
        pin_buffer $pin sg13g2_buf_4
    }
    foreach pin $macro_pins {
        puts "Macro pin buffer: [get_full_name $pin] at [format %.3f [get_property $pin slew_max]] ns"
        pin_buffer $pin sg13g2_buf_4
    }
    puts "Pin buffers: [llength $clock_pins] clock pins, [llength $macro_pins] macro inputs"
    print_slack "Slack after the pin buffers"
}

# USEFUL SKEW (rounds 3, 4, 5 and 7)
# After round 2 on F10 every setup miss ended at a register whose own paths
# had 2.6 ns or more to spare and whose hold had 0.27 ns. Such a register's
# clock is delayed by a cell at its clock pin: the first of the list below
# that meets setup there with margin and keeps hold and the register's own
# paths. The 5% derate on the delay is part of the timing it reads.
set skew_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set skew_margin 0.05
# Round 4 takes a cell that leaves hold short by up to 150 ps, which the hold
# repair below then mends on the short paths (round 3 did so for three
# registers of F10E3), and it steps up a delay cell that round 3 placed.
set hold_floor [expr {$eco_round == 3 ? $skew_margin : -0.150}]
proc path_slack {args} {
    set slack 1e9
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
    }
    return $slack
}
proc skew_slacks {pin inst} {
    return [list [path_slack -path_delay max -to $pin] [path_slack -path_delay min -to $inst] \
        [path_slack -path_delay max -from $inst]]
}
if {$eco_round in {3 4 5 7}} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set skewed 0
    foreach name $endpoints {
        set pin [get_pins $name]
        set inst [get_cells -of_objects $pin]
        set db_inst [sta::sta_to_db_inst $inst]
        set clock_pin [get_pins -of_objects $inst -filter "is_clock==1"]
        if {[[$db_inst getMaster] isBlock] || [llength $clock_pin] != 1} {
            puts "Useful skew: [get_full_name $inst] skipped, not a register of the rows"
            continue
        }
        lassign [skew_slacks $pin $inst] setup hold launch
        set clock_net [[sta::sta_to_db_pin $clock_pin] getNet]
        set clock_driver [$clock_net getFirstDriverInst]
        set candidates $skew_cells
        set best ""
        if {$clock_driver ne "NULL" && [string match skew_buffer* [$clock_driver getName]] && [$clock_net getITermCount] == 2} {
            set buffer [get_cells [$clock_driver getName]]
            set master [[$clock_driver getMaster] getName]
            set candidates [lrange $skew_cells [expr {[lsearch -exact $skew_cells $master] + 1}] end]
            set best [list $master [tcl::mathfunc::min $setup $hold $launch]]
        } else {
            lassign [$db_inst getLocation] x y
            set buffer [insert_buffer -buffer_cell [lindex $skew_cells 0] -load_pins $clock_pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name skew_buffer]
            set buffer [get_cells [get_full_name $buffer]]
        }
        set choice ""
        foreach cell $candidates {
            replace_cell $buffer $cell
            lassign [skew_slacks $pin $inst] new_setup new_hold new_launch
            set worst [tcl::mathfunc::min $new_setup $new_hold $new_launch]
            if {$best eq "" || $worst > [lindex $best 1]} {
                set best [list $cell $worst]
            }
            if {$new_setup >= $skew_margin && $new_hold >= $hold_floor && $new_launch >= $skew_margin} {
                set choice $cell
                break
            }
        }
        if {$choice eq ""} {
            set choice [lindex $best 0]
        }
        replace_cell $buffer $choice
        lassign [skew_slacks $pin $inst] new_setup new_hold new_launch
        puts [format "Useful skew: %s %s, setup %.3f -> %.3f, hold %.3f -> %.3f, own paths %.3f -> %.3f" \
            [get_full_name $inst] $choice $setup $new_setup $hold $new_hold $launch $new_launch]
        incr skewed
    }
    puts "Useful skew: $skewed registers"
    print_slack "Slack after useful skew"
}

# SLEW DRIVERS (rounds 6 to 8)
# Round 6 steps up the drivers of pins within 5% of their slew limit before
# it moves the collar gates (below); round 7 does so again on the wires that
# the move lengthened, before its repair, and round 8 on round 7's wires.
if {$eco_round in {7 8}} {
    source [file join [file dirname [info script]] collar_cones.tcl]
    repair_slew_drivers $block 0.05
    print_slack "Slack after the slew drivers"
}

# REPAIR (rounds 1 to 5 and 7, round 8 only on a miss)
# Round 8 mends what round 7's own wires leave: a rerouted net that runs
# beside a driver near its limit adds coupling (F18: 5.3 fF from
# u_loop.gen_sum_after_select.u_state_sum.b[55] onto u_cmc.u_hist2's
# sram_dout[1], 64.69 fF against 64 in sign-off S16). It buffers the
# drivers and slew drivers above and repairs timing only if that made a
# setup or hold miss, so that it changes no more wires than it must.
set eco_repair [expr {$eco_round <= 5 || $eco_round == 7}]
if {$eco_round == 8 && ([worst_slack -max] < 0 || [worst_slack -min] < 0)} {
    puts "Round 8: the buffers above made a timing miss; repairing"
    set eco_repair 1
}
set setup_margin 0.05
set hold_margin 0.05
if {$eco_round < 3} {
    repair_design -slew_margin 10 -cap_margin 10
    print_slack "Slack after slew and capacitance repair"
}
if {$eco_repair} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
        -max_iterations 300 -skip_last_gasp
    print_slack "Slack after sizing for setup"
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0
    print_slack "Slack after hold repair"
    if {$eco_round == 1} {
        repair_timing -setup -setup_margin $setup_margin -max_iterations 300 -skip_last_gasp
        print_slack "Slack after setup repair"
    } else {
        repair_timing -setup -setup_margin $setup_margin -skip_buffering -max_iterations 300 -skip_last_gasp
        print_slack "Slack after sizing and cloning for setup"
    }
    puts "Buffer chains of three or more after the repair: [llength [buffer_chains $block]]"
}

# COLLAR CONES AND SLEW DRIVERS (round 6)
# Round 6 makes no timing repair: the moved gates' nets keep their extracted
# parasitics until they are routed again, so the timing that a repair would
# read is not the layout's. Round 7 repairs on the extraction of round 6's
# routes: the move lengthens the nets that the cone gates share with logic
# left in place (F17: setup -0.098 ns, 12 capacitance and 11 slew misses
# at slow in sign-off S15), and round 7 takes round 5's steps on them.
set cone_cells {}
if {$eco_round == 6} {
    source [file join [file dirname [info script]] collar_cones.tcl]
    repair_slew_drivers $block 0.05
    set cone_cells [move_collar_cones $block]
}

# LEGALIZATION OF THE CHANGED CELLS
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name] || [dict exists $cone_cells $name]} {
        dict set changed_insts $name 1
        continue
    }
    lassign [dict get $before_insts $name] master location status
    if {[[$inst getMaster] getName] ne $master} {
        dict set changed_insts $name 1
        continue
    }
    # Decap cells have no signal pins, so they may make room.
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match sg13g2_decap_* $master]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# ROOM FOR THE CHANGED CELLS
# Where the repair works the bands are nearly full: on F11's layout the east
# band at y = 1,300 to 1,760 um fills 85 to 100% of its sites in 40 um bins,
# decap included, and the resizer's buffering stacks its new buffers on one
# point (up to 43 in F13's first round), so the legalizer spread them up to
# 98.8 um and pushed decap cells up to 84 um. Decap covers about 31% of the
# row area, against the 4% that the specification asks, so decap cells make
# the room: the changed cells are counted in 10 um bins, and around each bin
# the decap cells in a square of growing half-width (5 um steps, up to
# 30 um) come out until they free twice the changed cells' area there.
source [file join [file dirname [info script]] decap.tcl]
set row_y0 {}
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$row_y0 eq "" || $y < $row_y0} {
        set row_y0 $y
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set decap_rows {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend decap_rows [expr {([$box yMin] - $row_y0) / $row_height}] [list [$box xMin] [$box xMax] $inst]
    }
}
set bin [expr {10 * $dbu}]
set need {}
foreach name [dict keys $changed_insts] {
    set box [[$block findInst $name] getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
    dict set need $key [expr {([dict exists $need $key] ? [dict get $need $key] : 0.0) + double([$box getDX]) * [$box getDY]}]
}
set room_removed 0
set room_short 0
dict for {key area} $need {
    lassign $key bin_x bin_y
    set center_x [expr {$bin_x * $bin + $bin / 2}]
    set center_y [expr {$bin_y * $bin + $bin / 2}]
    set freed 0.0
    for {set half [expr {5 * $dbu}]} {$freed < 2.0 * $area && $half <= 30 * $dbu} {incr half [expr {5 * $dbu}]} {
        set first [expr {max(0, ($center_y - $half - $row_y0) / $row_height)}]
        set last [expr {($center_y + $half - $row_y0) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            if {![dict exists $decap_rows $index]} {
                continue
            }
            set kept {}
            foreach entry [dict get $decap_rows $index] {
                lassign $entry low high decap
                if {$high > $center_x - $half && $low < $center_x + $half} {
                    set freed [expr {$freed + double($high - $low) * $row_height}]
                    odb::dbInst_destroy $decap
                    incr room_removed
                } else {
                    lappend kept $entry
                }
            }
            dict set decap_rows $index $kept
        }
    }
    if {$freed < 2.0 * $area} {
        incr room_short
    }
}
puts "Timing ECO: [dict size $need] bins of changed cells, $room_short of them with less decap than twice their area within 30 um"
set share [decap_share $block]
puts [format "Timing ECO: %d decap cells taken out for room, decap %.2f%% of the row area" $room_removed $share]
if {$share < 4.0} {
    error [format "decap %.2f%% of the row area, under the 4%% that the specification asks" $share]
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
if {$eco_round == 6} {
    report_cone_legalization $block $cone_cells
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name]} {
        lassign [dict get $before_insts $name] master location status
        if {[$inst getLocation] ne $location} {
            dict set changed_insts $name 1
            incr moved
        }
    }
}
puts "Timing ECO: [dict size $changed_insts] cells added, resized or moved ($moved moved)"

# NETS ROUTED AGAIN
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "Timing ECO: $rerouted nets routed again"

# GUIDES
# The whole block is routed globally again for fresh guides; the detailed
# router keeps the wires of every net that still has them.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$eco_tag.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

source [file join [file dirname [info script]] eco_routing.tcl]
finish_eco_routing $eco_tag
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
