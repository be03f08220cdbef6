# SCAN ENABLE TREE
# The resizer turns a net with 9,000 loads into a chain of a dozen buffer
# stages, 5 ns too slow. The scan enable of the flops gets its own tree
# instead: runs of eight in scan order share a buffer at their centre, and
# so on up to one root on the test_se port buffer.
source [file join [file dirname [info script]] scan_order.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set regions [scan_regions $block]
set fanout 8
set masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

set port_net [[$block findBTerm test_se] getNet]
set enable_net $port_net
foreach iterm [$port_net getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        set enable_net [$output getNet]
    }
}

proc entry {block regions x y pin} {
    return [list [scan_key $block $regions $x $y] $x $y $pin]
}

set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
        set box [[$iterm getInst] getBBox]
        lappend loads [entry $block $regions [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
}
set sinks [llength $loads]

set level 0
set buffers 0
while {[llength $loads] > 1} {
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set loads [lsort -integer -index 0 $loads]
    set next {}
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set group [lrange $loads $first [expr {$first + $fanout - 1}]]
        set name "scan_enable_${level}_[llength $next]"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach load $group {
            lassign $load key load_x load_y pin
            $pin disconnect
            $pin connect $net
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        lappend next [entry $block $regions $x $y [$buffer findITerm A]]
        incr buffers
    }
    set loads $next
    incr level
}
[lindex $loads 0 3] connect $enable_net
puts "Scan enable: $sinks flops under $buffers buffers in $level levels"
