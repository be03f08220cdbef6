# Detailed routing of an ECO on a routed database, shared by the route ECO
# and timing ECO stages.

# In R2 the router stopped on an output pin of a cell whose net had lost its
# wires (DRT-1231, pin without access point; no cell had moved). The router
# then runs again with every signal net of that cell unrouted, up to three
# times, and stops if the same cell fails twice.
proc eco_route {tag} {
    set block [ord::get_db_block]
    set failed_cells {}
    for {set try 1} {1} {incr try} {
        set command [list detailed_route -output_drc $::env(REPORTS_DIR)/5_route_${tag}_drc.rpt \
            -output_maze $::env(RESULTS_DIR)/maze_${tag}.log \
            -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
        set output ""
        set failed [catch {tee -variable output $command} message]
        if {!$failed} {
            return
        }
        if {![regexp {Pin (\S+)/\S+ does not have access point} "$output\n$message" -> inst_name]} {
            error "detailed routing failed: $message"
        }
        if {$try >= 4 || [lsearch -exact $failed_cells $inst_name] >= 0} {
            error "detailed routing failed on $inst_name again ($message)"
        }
        lappend failed_cells $inst_name
        foreach iterm [[$block findInst $inst_name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "Routed again after DRT-1231: [$net getName]"
            }
        }
    }
}

# Rerouting repaired nets can break the rule again elsewhere (F9's first
# round took 280 antenna nets to 13), so repair and routing alternate for up
# to the given number of rounds. The repair's global reroute allows
# congestion, as the stage's own global route does (GLOBAL_ROUTE_ARGS):
# without it the repair marks the guides congested and the detailed router
# refuses them (DRT-0352 in F13's first timing ECO round, whose global route
# on the routed block left 16 overflow at the east edge that its detailed
# route had already cleared). Markers left by the routing still fail the
# stage (finish_eco_routing).
proc antenna_rounds {tag rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set nets [check_antennas -report_file $::env(REPORTS_DIR)/${tag}_antennas_$round.log]
        puts "Antenna round $round: $nets nets"
        if {!$nets} {
            return
        }
        repair_antennas -ratio_margin 10 -allow_congestion
        global_connect
        eco_route $tag
    }
}

# The markers in a marker report of detailed_route (one "violation type:"
# line each; the router writes an empty file when it leaves none).
proc route_markers {report} {
    if {![file exists $report]} {
        error "no marker report $report"
    }
    set markers 0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^violation type:} $line]} {
            incr markers
        }
    }
    close $stream
    return $markers
}

# Routing, antenna rounds and the checks that close an ECO stage. A stage
# whose last routing leaves markers fails without saving its database, so
# that the build stops there instead of carrying them through the later
# stages (F12's route ECO went on with 5,203); a new make signoff then runs
# the stage again from its input in a fresh session, which converged where
# the same session's retry did not (F12).
proc finish_eco_routing {tag} {
    eco_route $tag
    antenna_rounds $tag 3
    check_antennas -report_file $::env(REPORTS_DIR)/${tag}_antennas.log
    if {![design_is_routed]} {
        error "Design has unrouted nets after the $tag routing."
    }
    set report $::env(REPORTS_DIR)/5_route_${tag}_drc.rpt
    set markers [route_markers $report]
    puts "Markers after the $tag routing: $markers"
    if {$markers > 0} {
        error "$markers routing markers left after the $tag routing ($report)"
    }
}
