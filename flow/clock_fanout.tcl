# CLOCK FANOUT
# The kit's fanout limit of 8 holds on clock nets too. The tree builder gave
# the roots of two gated trees of the results unit 16 loads each (C6, S2).
# Each clock net with more than 8 loads has its loads split, in order of
# their x position, into groups of at most 8, and each group gets a clock
# buffer of its own at the group's centre.
proc mpe_split_clock_fanout {limit buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
            }
        }
        set count [llength $loads]
        if {$count <= $limit} {
            continue
        }
        set groups [expr {($count + $limit - 1) / $limit}]
        if {$groups > $limit} {
            error "clock net [$net getName] has $count loads, more than one level of split buffers serves"
        }
        set loads [lsort -integer -index 0 $loads]
        set size [expr {($count + $groups - 1) / $groups}]
        for {set g 0} {$g < $groups} {incr g} {
            set members [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
            set pins {}
            set sx 0
            set sy 0
            foreach member $members {
                lassign $member x y inst pin
                # Database names keep the netlist's escapes, as get_pins wants them.
                set name "[$inst getName]/$pin"
                set found [get_pins -quiet $name]
                if {[llength $found] != 1} {
                    error "clock load $name not found"
                }
                lappend pins $found
                incr sx $x
                incr sy $y
            }
            set n [llength $members]
            set location [list [expr {double($sx) / $n / $dbu}] [expr {double($sy) / $n / $dbu}]]
            insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
                -buffer_name "clock_split_${split}" -net_name "clock_split_net_${split}"
            # insert_buffer may add a suffix to the names it is given, so the
            # new net is taken from a load.
            lassign [lindex $members 0] x y inst pin
            [[$inst findITerm $pin] getNet] setSigType CLOCK
            incr split
        }
        puts "Clock net [$net getName]: $count loads split into $groups groups"
    }
    puts "Clock split buffers: $split"
}
