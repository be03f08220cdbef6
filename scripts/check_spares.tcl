if {![file readable $::env(CHECK_ODB)]} {
    puts "SPARES FAIL: cannot read $::env(CHECK_ODB)"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {message} {
    incr ::misses
    if {$::misses <= 30} {
        puts "MISS: $message"
    }
}

proc is_tie {master_name} {
    return [regexp {^sg13g2_tie(hi|lo)$} $master_name]
}

# INSTANCES
# Spares are named spare_<group>_<kind>. Tie cells in a group hold its inputs
# and do not count as spares.
set placed 0
set spares 0
set flops {}
set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^sg13g2_(fill|decap|antenna)} $master_name] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr placed
    if {[regexp {^spare_(.+)_([^_]+)$} [$inst getName] -> group]} {
        dict lappend groups $group $inst
        if {![is_tie $master_name]} {
            incr spares
        }
    } elseif {[regexp {^sg13g2_s?df} $master_name]} {
        lappend flops $inst
    }
}
set share [expr {$placed ? 100.0 * $spares / $placed : 0.0}]
set report [format "%d spare cells in %d groups, %.2f%% of %d placed instances" $spares [dict size $groups] $share $placed]
if {$share < 1.0} {
    miss "$report, under 1%"
} else {
    puts $report
}

# GROUP MIX
set mix {nand2 {^sg13g2_nand2_ 2} nor2 {^sg13g2_nor2_ 2} inverter {^sg13g2_inv_ 1} mux2 {^sg13g2_mux2_ 1}
         aoi {^sg13g2_a2[0-9]*oi_ 1} "scan flop" {^sg13g2_sdf 1}}
set boxes {}
dict for {group members} $groups {
    dict for {kind rule} $mix {
        lassign $rule pattern needed
        set found [llength [lmap inst $members {
            if {![regexp $pattern [[$inst getMaster] getName]]} continue
            set inst
        }]]
        if {$found < $needed} {
            miss "group $group has $found $kind, needs $needed"
        }
    }
    set xmin inf
    set ymin inf
    set xmax -inf
    set ymax -inf
    foreach inst $members {
        set box [$inst getBBox]
        set xmin [expr {min($xmin, [$box xMin])}]
        set ymin [expr {min($ymin, [$box yMin])}]
        set xmax [expr {max($xmax, [$box xMax])}]
        set ymax [expr {max($ymax, [$box yMax])}]
    }
    lappend boxes [list $group $xmin $ymin $xmax $ymax]
}

# DISTANCE FROM EVERY FLOP
# From the flop's centre to the nearest point of a group's bounding box.
set worst 0.0
set worst_flop ""
set far 0
foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest inf
    foreach group_box $boxes {
        lassign $group_box group xmin ymin xmax ymax
        set dx [expr {max($xmin - $x, 0, $x - $xmax)}]
        set dy [expr {max($ymin - $y, 0, $y - $ymax)}]
        set nearest [expr {min($nearest, hypot($dx, $dy) / $dbu)}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_flop [$inst getName]
    }
    if {$nearest > 150.0} {
        incr far
    }
}
set report [format "%d flops, farthest %.1f um from a group (%s)" [llength $flops] $worst $worst_flop]
if {$far} {
    miss "$report, $far beyond 150 um"
} else {
    puts "$report, limit 150 um"
}

# SCAN CHAINS
# Nets that a chain or the scan enable uses, constants aside.
proc constant {net} {
    if {[dict exists $::constants $net]} {
        return [dict get $::constants $net]
    }
    dict set ::constants $net [driven_by_ties $net]
    return [dict get $::constants $net]
}

proc driven_by_ties {net} {
    if {[$net getSigType] in {POWER GROUND}} {
        return 1
    }
    set drivers [lmap iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set iterm
    }]
    if {![llength $drivers] || [llength [$net getBTerms]]} {
        return 0
    }
    foreach driver $drivers {
        if {![is_tie [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set constants [dict create]
set scan_nets [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^test_(si|so)\[[0-9]+\]$|^test_se$} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        dict set scan_nets [[$bterm getNet] getName] 1
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![constant [$iterm getNet]]} {
            dict set scan_nets [[$iterm getNet] getName] 1
        }
    }
}

set in_chains 0
set untied [dict create]
dict for {group members} $groups {
    foreach inst $members {
        set name [$inst getName]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^sg13g2_sdf} $master_name]} {
            foreach pin {SCD SCE Q} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL" && [dict exists $scan_nets [$net getName]]} {
                    miss "$name/$pin is on scan net [$net getName]"
                    incr in_chains
                }
            }
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            # A spare flop stays on the core clock, so that the timer sees a
            # clocked register and an ECO that uses it needs no clock route.
            if {[$mterm getSigType] eq "CLOCK" || ([regexp {^sg13g2_sdf} $master_name] && [$mterm getName] eq "CLK")} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![constant $net]} {
                set where [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                dict lappend untied "$master_name/[$mterm getName]" "$name/[$mterm getName] on $where"
            }
        }
    }
}
dict for {pin examples} $untied {
    miss "[llength $examples] spare inputs $pin not on a tie net or supply, such as [lindex $examples 0]"
}
if {[dict size $groups] && !$in_chains && ![dict size $untied]} {
    puts "spare flops off the scan nets, every spare input tied"
}

if {$misses} {
    puts "SPARES FAIL: $misses misses"
    exit 1
}
puts "SPARES PASS"
