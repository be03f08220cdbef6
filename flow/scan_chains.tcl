set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit 450
set core_chains 19
set ring_chain 19

# Follows a clock pin up through buffers and clock gates to the port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

source [file join [file dirname [info script]] scan_order.tcl]

# SCAN FLOPS BY DOMAIN
set regions [scan_regions $block]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set key [scan_key $block $regions $x $y]
    set root [clock_root [$inst findITerm CLK]]
    switch -- $root {
        clk_core { lappend core_flops [list $key $inst] }
        clk_ring { lappend ring_flops [list $key $inst] }
        default { error "scan flop [$inst getName] has no clock from clk_core or clk_ring" }
    }
}
puts "Scan flops: [llength $core_flops] on clk_core, [llength $ring_flops] on clk_ring"

# CHAIN ORDER
# Core flops are cut into equal runs in that order, so each chain stays in
# one part of the die and its neighbours lie close together.
set chains {}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] { lindex $entry 1 }]
set total [llength $core_flops]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set count [expr {$total / $core_chains + ($chain < $total % $core_chains)}]
    lappend chains [lrange $core_flops $first [expr {$first + $count - 1}]]
    incr first $count
}
lappend chains [lmap entry [lsort -integer -index 0 $ring_flops] { lindex $entry 1 }]

# CLOCK GROUPS
# A scan path between two gated groups (say two CMC channels) sees the skew
# between their branches, which the tree does not bound, and the flow then
# mends its hold with delay buffers. Inside each chain the flops of one clock
# gate follow each other, in their order along the curve, and the groups
# come in the order of their first flop; only the few steps between groups
# cross branches.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return "port"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|clkbuf)} [[$source getMaster] getName]]} {
            return [$source getName]
        }
        set net [[$source findITerm A] getNet]
    }
    error "no clock source found for scan flop [$inst getName]"
}
set grouped {}
set crossings 0
foreach flops $chains {
    set order {}
    set members {}
    foreach inst $flops {
        set group [clock_group $inst]
        if {![dict exists $members $group]} {
            lappend order $group
        }
        dict lappend members $group $inst
    }
    set chain_flops {}
    foreach group $order {
        lappend chain_flops {*}[dict get $members $group]
    }
    incr crossings [expr {[llength $order] - 1}]
    lappend grouped $chain_flops
}
set chains $grouped
puts "Scan chains ordered by clock group: $crossings steps between groups"

# A synchronizer's first stage may be metastable, so it never drives a scan
# output: the last flop of the chain that is not one moves to the end.
proc is_first_stage {inst} {
    return [regexp {\.first_q\$} [$inst getName]]
}
set ordered {}
foreach flops $chains {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0 && [is_first_stage [lindex $flops $index]]} {incr index -1} {}
    if {$index < 0} {
        error "a chain of [llength $flops] flops holds only synchronizer first stages"
    }
    if {$index != $last} {
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
    lappend ordered $flops
}
set chains $ordered

set over 0
foreach flops $chains {
    if {[llength $flops] > $chain_limit} {
        incr over
    }
}
puts "Scan chain lengths: [lmap flops $chains { llength $flops }]"
if {$over} {
    puts "Warning: $over scan chains exceed $chain_limit flops"
}

# STITCHING
# Scan enable joins the output of the port buffer that placement put on test_se.
set enable_net [[$block findBTerm test_se] getNet]
set loads [$enable_net getITerms]
if {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] eq [[[[lindex $loads 0] getInst] getMaster] findMTerm A]} {
    set port_buffer_output [[[lindex $loads 0] getInst] findITerm X]
    if {$port_buffer_output ne "NULL"} {
        set enable_net [$port_buffer_output getNet]
    }
}
set buffer_master [$db findMaster sg13g2_buf_2]
set core [$block getCoreArea]

# Each port gets a buffer of its own beside its pin.
proc port_buffer {block master core name port_net inner_net to_port} {
    set buffer [odb::dbInst_create $block $master $name]
    if {$to_port} {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm X] connect $port_net
    } else {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $inner_net
    }
    set pin [lindex [[lindex [$port_net getBTerms] 0] getBPins] 0]
    set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    $buffer setLocation $x [$core yMin]
    $buffer setPlacementStatus PLACED
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach flops $chains {
    set scan_in [[$block findBTerm "test_si\[$chain\]"] getNet]
    set net [odb::dbNet_create $block "scan_in_$chain"]
    port_buffer $block $buffer_master $core "scan_in_buffer_$chain" $scan_in $net 0
    foreach inst $flops {
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # The RTL ties test_so low until the chains are stitched.
    set port [$block findBTerm "test_so\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    set scan_out [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $scan_out
    if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    port_buffer $block $buffer_master $core "scan_out_buffer_$chain" $scan_out $net 1

    puts $report "$chain [llength $flops] [string map {\\ {}} [join [lmap inst $flops { $inst getName }]]]"
    incr chain
}
close $report
