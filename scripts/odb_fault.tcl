read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
    macro {
        # Any macro less takes the floorplan more than a point under 53%.
        set macro [lindex [lmap inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set inst
        }] end]
        puts "removed macro [$macro getName]"
        odb::dbInst_destroy $macro
    }
    outline {
        set die [$block getDieArea]
        set wider [odb::Rect]
        $wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 10 * $dbu}] [$die yMax]
        $block setDieArea $wider
        puts "die widened by 10 um"
    }
    decap {
        set decaps [lmap inst [$block getInsts] {
            if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
            set inst
        }]
        if {![llength $decaps]} {
            error "no decap cells in $::env(FAULT_IN)"
        }
        # One in twenty stays: F9's decap fills 32% of the rows.
        set removed 0
        set index 0
        foreach inst $decaps {
            if {[incr index] % 20} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "removed $removed of [llength $decaps] decap cells"
    }
    spares {
        # In the first group: the inverter goes, a NAND2 input moves to a
        # functional net, and the scan flop's SCD joins chain 0's input.
        set groups [dict create]
        foreach inst [$block getInsts] {
            if {[regexp {^spare_(.+)_[^_]+$} [$inst getName] -> name]} {
                dict lappend groups $name $inst
            }
        }
        if {![dict size $groups]} {
            error "no spare cells in $::env(FAULT_IN)"
        }
        set members [dict get $groups [lindex [lsort [dict keys $groups]] 0]]
        set functional [[$block findBTerm dmp_valid] getNet]
        set chain [[$block findBTerm {test_si[0]}] getNet]
        foreach inst $members {
            $inst setDoNotTouch false
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_inv_* $master]} {
                puts "removed [$inst getName]"
                odb::dbInst_destroy $inst
            } elseif {[string match sg13g2_nand2_* $master] && $functional ne ""} {
                [$inst findITerm A] disconnect
                [$inst findITerm A] connect $functional
                puts "[$inst getName]/A on [$functional getName]"
                set functional ""
            } elseif {[string match sg13g2_sdf* $master]} {
                [$inst findITerm SCD] disconnect
                [$inst findITerm SCD] connect $chain
                puts "[$inst getName]/SCD on [$chain getName]"
            }
        }
    }
    clock {
        # Twelve delay cells in series before the clock pin of one core
        # register put it about 5 ns behind the rest of its tree.
        set victim ""
        foreach inst [$block getInsts] {
            if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
                set victim $inst
                break
            }
        }
        if {$victim eq ""} {
            error "no scan flop in $::env(FAULT_IN)"
        }
        set pin [$victim findITerm CLK]
        set net [$pin getNet]
        set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
        lassign [$victim getLocation] x y
        $pin disconnect
        for {set index 0} {$index < 12} {incr index} {
            set delay [odb::dbInst_create $block $master "fault_clock_delay_$index"]
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            [$delay findITerm A] connect $net
            set net [odb::dbNet_create $block "fault_clock_net_$index"]
            $net setSigType CLOCK
            [$delay findITerm X] connect $net
        }
        $pin connect $net
        puts "12 delay cells before [$victim getName]/CLK"
    }
}

write_db $::env(FAULT_OUT)
