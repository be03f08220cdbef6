# On trial, not called by make route: in E3 the repair stopped with RSZ-0074
# while the incremental global route was open (runs/14).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco.odb 5_1_grt.sdc
source [file join [file dirname [info script]] slack.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The parasitics come from flow/extract.tcl, run on the same database in a
# session of its own.
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
if {![file exists $spef]} {
    error "no SPEF $spef"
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

# ROUTES FOR THE ROUTER'S UPDATES
# The router keeps the database's guides up to date as cells change, and
# with only the stale guides of the routed database loaded the first
# resizing crashed (addDirtyNet), so the whole block is routed globally
# first. The changed nets are estimated from placement, and every other net
# keeps its extracted parasitics, read over the estimates.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
report_parasitic_annotation
print_slack "Slack with extracted parasitics before the timing ECO"

global_route -start_incremental

# REPAIR
set setup_margin 0.05
set hold_margin 0.05
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -match_cell_footprint \
    -skip_pin_swap -max_iterations 300 -verbose
print_slack "Slack after sizing for setup (estimates on changed nets)"
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
print_slack "Slack after hold repair (estimates on changed nets)"
repair_timing -setup -setup_margin $setup_margin -max_iterations 300 -skip_last_gasp -verbose
print_slack "Slack after setup repair (estimates on changed nets)"

# LEGALIZATION OF THE CHANGED CELLS
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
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
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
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
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_timing_eco.rpt

source [file join [file dirname [info script]] eco_routing.tcl]
finish_eco_routing timing_eco
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
