source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] local_ties.tcl]
source [file join [file dirname [info script]] channel_exits.tcl]
source [file join [file dirname [info script]] slack.tcl]

# REPAIR AFTER THE CHANNEL EXITS
# A moved cell drives its old neighbours from the band mouth, and a split
# trunk drives its clones with no new buffering, both on weak cells (in G5
# the BIST compare logic lost 6.8 ns and the BIST read enable 2.35 ns). The
# cells are legalized where they now stand, then slew, capacitance and setup
# are repaired in a bounded round. Hold follows at both corners, because
# moved tree buffers shift clock arrivals by up to 0.6 ns.
estimate_parasitics -placement
print_slack "Slack after the channel exits"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup -max_iterations 300 -skip_last_gasp
detailed_placement
estimate_parasitics -placement
print_slack "Slack after setup repair"

repair_timing_helper -hold
estimate_parasitics -placement
print_slack "Slack after hold repair"

# CLOCK RULES
# The router cannot clear the overflow round the macro column. It then takes
# the tree's non-default rules off a few nets after each round of iterations
# and starts another round, for over an hour here, so the clock nets route
# with the default rules.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# MACRO ANTENNAS
# The SRAM LEFs give no antenna areas, so the router's antenna check passes
# nets that break the rule in the stream. Each macro input, and each gate
# that a macro output drives, gets a diode of its own beside it.
set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster sg13g2_antennanp]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set tie_masters {sg13g2_tiehi sg13g2_tielo}

proc tie_driven {net tie_masters} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $tie_masters} {
            return 1
        }
    }
    return 0
}

set diodes 0
proc add_diode {block master net x y} {
    upvar 1 diodes diodes
    set diode [odb::dbInst_create $block $master "macro_diode_$diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            if {[tie_driven $net $tie_masters]} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {[$pin yMin] < $middle ? [$box yMin] - 2 * $row_height : [$box yMax] + $row_height}]
            add_diode $block $diode_master $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $block $diode_master $net [expr {$x + [[[$load getInst] getMaster] getWidth]}] $y
                }
            }
        }
    }
}
puts "Macro antenna diodes: $diodes"

global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
