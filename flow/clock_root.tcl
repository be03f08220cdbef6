# CLOCK ROOT BUFFERS
# Both clock pins sit on the south edge, and the tree builder leaves each
# port to drive the whole wire from its pin to the tree's first buffer. On
# F9's final layout clk_core drove 242 fF from its pin at x = 505 um to a
# buffer 1,450 um away: 0.62 ns at slow at the port, which the port budgets
# drive with an sg13g2_buf_2. A strong buffer just inside the core at each
# clock pin takes that wire over. It goes in after the tree is built: put
# in before, it made the tree builder hang 108 loads on one delay net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {clk_core clk_ring} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "clock root: no port $port"
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # Just inside the core, on the pin's side of it.
    set x [expr {max([$core xMin] / double($dbu) + 5, min($x, [$core xMax] / double($dbu) - 10))}]
    set y [expr {max([$core yMin] / double($dbu) + 2, min($y, [$core yMax] / double($dbu) - 5))}]
    # insert_buffer appends a number to the names that it is given.
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 -net $port \
        -location [list $x $y] -buffer_name ${port}_root_buffer -net_name ${port}_root]]
    if {$inst eq "NULL" || [llength [[$block findNet $port] getITerms]] != 1} {
        error "clock root: no buffer took over the loads of $port"
    }
    puts "Clock root buffer [$inst getName] at ([format %.2f $x], [format %.2f $y]) um for $port"
}
