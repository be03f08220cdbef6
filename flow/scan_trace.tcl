# SCAN CHAIN TRACE
# Each chain is followed in the final netlist from test_si through buffers
# and delay cells to the next scan input, up to test_so, and must match the
# order written when it was stitched. Names are compared as the netlist
# writes them, without the database's escapes.
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_loads.tcl]

set expected {}
set channel [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $channel line] >= 0} {
    lappend expected $line
}
close $channel

set misses 0
foreach line $expected {
    set chain [lindex $line 0]
    set traced {}
    set net [[$block findBTerm "test_si\[$chain\]"] getNet]
    while 1 {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            puts "Scan chain $chain: [llength $loads] scan loads after [llength $traced] flops"
            incr misses
            break
        }
        lassign [lindex $loads 0] kind name inversions
        if {$inversions % 2} {
            puts "Scan chain $chain: inverted after [llength $traced] flops"
            incr misses
        }
        if {$kind eq "port"} {
            if {$name ne "test_so\[$chain\]"} {
                puts "Scan chain $chain ends on $name"
                incr misses
            }
            break
        }
        lappend traced $name
        set net [[[$block findInst $name] findITerm Q] getNet]
    }
    if {"$chain [llength $traced] [string map {\\ {}} [join $traced]]" ne $line} {
        puts "Scan chain $chain: the netlist holds [llength $traced] flops in another order than scan_chains.txt"
        incr misses
    }
}
if {$misses} {
    error "$misses scan chain misses in the final netlist"
}
puts "Scan chains: [llength $expected] chains traced, all as stitched"
