source [file join [file dirname [info script]] clock_fanout.tcl]
source [file join [file dirname [info script]] slack.tcl]
source [file join [file dirname [info script]] clock_root.tcl]
mpe_split_clock_fanout 8 sg13g2_buf_16

# The port budgets count from the clock arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(MPE_FLOW_SDC)
estimate_parasitics -placement

print_slack "Slack with the tree, before repair"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
estimate_parasitics -placement
print_slack "Slack with the tree balanced, before repair"

# HOLD, THEN SETUP
# Hold comes first, at both corners. Its 3,000 buffers, most at the SRAM
# inputs, move cells when legalized, and setup repaired before that lost
# over 1 ns on the loop path. Setup then adds few cells, and its round is
# bounded, because past that it strings buffers on one path without gain.
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

print_slack "Slack after hold repair and legalization"
repair_timing_helper -setup -max_iterations 500
detailed_placement
estimate_parasitics -placement

# REBUFFER CHAINS
# Setup repair can string dozens of rebuffer cells, one after the other, on
# a path that it then fails to close (45 of them, 5 ns, on a CMC path). Each
# such cell that only feeds on from another one goes, and a round without
# buffering follows. remove_buffers without names would strip every buffer,
# the clock tree too, so it runs only with a list.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]] \
                && [llength [$net getITerms]] == 2} {
            lappend chained [$inst getName]
        }
    }
}
puts "Rebuffer cells in chains: [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone" -max_iterations 300 -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

print_slack "Slack after repair"
print_hold_paths {slow fast}
source [file join [file dirname [info script]] timing_report.tcl]
