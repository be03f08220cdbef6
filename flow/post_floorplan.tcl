# TIE CELLS
# Every IHP flop has a reset pin, so each flop without a reset in the RTL is
# tied high. The flow's own repair gives every load a tie cell of its own,
# even with -max_fanout, so here each tie serves up to eight loads, taken in
# name order so that they sit in one register bank. Output ports count as
# loads.
proc share_ties {master_name port_name word limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set count 0
    foreach tie [$block getInsts] {
        if {[$tie getMaster] ne $master} continue
        set output [$tie findITerm $port_name]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lappend loads [list [[$iterm getInst] getName] $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads [list [$bterm getName] $bterm]
        }
        set loads [lsort -index 0 $loads]
        for {set first $limit} {$first < [llength $loads]} {incr first $limit} {
            set shared_tie [odb::dbInst_create $block $master "tie_${word}_$count"]
            set shared_net [odb::dbNet_create $block "tie_${word}_net_$count"]
            [$shared_tie findITerm $port_name] connect $shared_net
            foreach load [lrange $loads $first [expr {$first + $limit - 1}]] {
                set terminal [lindex $load 1]
                $terminal disconnect
                $terminal connect $shared_net
            }
            incr count
        }
    }
    puts "Tie cells: $count more $master_name cells, at most $limit loads each"
}

share_ties {*}$::env(TIEHI_CELL_AND_PORT) high 8
share_ties {*}$::env(TIELO_CELL_AND_PORT) low 8

# SCAN FLOPS
# Flops become scan flops here, before the power grid exists: scan_replace crashes on IHP once the grid is built.
scan_replace
