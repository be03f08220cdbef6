# Detailed routing stops after a bounded number of rounds and runs no antenna
# rounds of its own, because each round reroutes the whole block. This stage
# mends what it left on the routed wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# LEFTOVER MARKERS
# A signal net in a marker of the router's last round loses its wires and
# is routed again from its guides.
set marker_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $marker_report]} {
    error "no marker report $marker_report"
}
set marked {}
set violations 0
set sources 0
set stream [open $marker_report]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
        incr violations
    }
    if {![regexp {^\s*srcs:} $line]} {
        continue
    }
    incr sources
    foreach source [regexp -all -inline {net:\S+} $line] {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $marked $net] < 0} {
            lappend marked $net
        }
    }
}
close $stream
if {$sources != $violations} {
    error "$marker_report: $violations markers but $sources source lines"
}
foreach net $marked {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "Routed again: [$net getName]"
}
puts "Nets in leftover markers: [llength $marked]"

# ANTENNAS
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_before.log
repair_antennas -ratio_margin 10
global_connect

# ROUTING
source [file join [file dirname [info script]] eco_routing.tcl]
finish_eco_routing eco
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
