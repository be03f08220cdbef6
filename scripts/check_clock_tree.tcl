# One corner is loaded a session (CORNERS=slow or fast), since with several
# loaded the clock arrivals mix them. Spare flops (spare_*) are clocked like
# any register but launch nothing, so they are counted apart.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
# The project's constraints propagate the clocks once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set corner $::env(CHECK_CORNER)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file exists $::env(CHECK_SPEF)]} {
        error "no SPEF $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF [file tail $::env(CHECK_SPEF)]"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# TARGETS (specification, Clock plan: targets), in ns, for each corner.
# insertion: the largest arrival at a register or macro clock pin.
# skew: over all sinks but spares. group_spread: between the means of the
# gated groups and the ungated sinks. port: largest distance of a port
# register from the port registers' mean.
set targets {
    slow {insertion 2.50 skew 0.60 group_spread 0.40 port 0.40}
    fast {insertion 1.30 skew 0.35 group_spread 0.25 port 0.25}
}
if {![dict exists $targets $corner]} {
    error "no clock-tree targets for corner $corner"
}
set target [dict get $targets $corner]

set block [ord::get_db_block]
set misses 0
set lines {}
proc line {text} {
    upvar #0 lines lines
    lappend lines $text
    puts $text
}
proc miss {text} {
    upvar #0 misses misses
    incr misses
    line "MISS: $text"
}

# The gate that a clock pin hangs behind: walk up through buffers and
# inverters to the first cell that is neither.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 200} {incr depth} {
        if {$net eq "NULL"} {
            return "unconnected"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]]} {
                return "port [[lindex [$net getBTerms] 0] getName]"
            }
            return "undriven"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return "gate [$inst getName]"
    }
    error "clock path deeper than 200 buffers at [[$iterm getInst] getName]"
}

# Arrival of the clock's rising edge at a clock pin, at the loaded corner.
proc arrival {pin_name} {
    set pin [get_pins $pin_name]
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value]} {
        error "no clock arrival at $pin_name"
    }
    return $value
}

proc stats {values} {
    set n [llength $values]
    set sum 0.0
    foreach v $values {
        set sum [expr {$sum + $v}]
    }
    return [list $n [tcl::mathfunc::min {*}$values] [expr {$sum / $n}] [tcl::mathfunc::max {*}$values]]
}

# Port registers: the registers that an input port of the data interfaces
# (dmp_*, meas_*, res_*) reaches through logic, or that reach an output port
# of them. Test, ring, clock and reset ports are left out: in the func mode
# their paths are held by case analysis or belong to the ring clock.
proc sequential {inst} {
    return [regexp {^sg13g2_(s?df|dll|dlh|s?lgcp)|^RM_} [[$inst getMaster] getName]]
}
# Walks from the port nets through logic, forward from inputs to the pins
# that a net loads, backward from outputs to each net's driver, and collects
# the flops where the walk stops.
proc port_registers_from {nets forward} {
    set found {}
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$forward} {
            set next_insts [lmap iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                $iterm getInst
            }]
        } else {
            set driver [$net getFirstOutput]
            set next_insts [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
        }
        foreach inst $next_insts {
            if {[sequential $inst]} {
                if {[string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
                    dict set found [$inst getName] 1
                }
                continue
            }
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            foreach iterm [$inst getITerms] {
                set pass [expr {$forward ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
                if {$pass && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    return $found
}
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![regexp {^(dmp|meas|res)_} [$bterm getName]] || $net eq "NULL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend forward $net
    } else {
        lappend backward $net
    }
}
set port_registers [dict merge [port_registers_from $forward 1] [port_registers_from $backward 0]]
if {![dict size $port_registers]} {
    error "no port registers found"
}

line "Clock tree check at $corner, $parasitics, [file tail $::env(CHECK_SDC)]"
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sinks {}
    set spares {}
    set groups {}
    set ports {}
    # Sinks: every register and macro clock pin that this clock reaches.
    foreach reg_pin [all_registers -clock $clock -clock_pins] {
        set pin_name [get_full_name $reg_pin]
        set iterm [sta::sta_to_db_pin $reg_pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "clock pin $pin_name not in the database"
        }
        set inst_name [[$iterm getInst] getName]
        set t [arrival $pin_name]
        if {[string match spare_* $inst_name]} {
            lappend spares $t
            continue
        }
        lappend sinks $t
        dict lappend groups [clock_source $iterm] $t
        if {[dict exists $port_registers $inst_name]} {
            lappend ports $t
        }
    }
    if {![llength $sinks]} {
        miss "clock $clock_name: no sinks found"
        continue
    }
    lassign [stats $sinks] n lo mean hi
    line [format "clock %s: %d sinks, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
        $clock_name $n $lo $mean $hi [expr {$hi - $lo}]]
    if {[llength $spares]} {
        lassign [stats $spares] sn slo smean shi
        line [format "clock %s: %d spare flops (not held), arrival %.3f to %.3f ns" $clock_name $sn $slo $shi]
    }
    if {$hi > [dict get $target insertion]} {
        miss [format "clock %s insertion %.3f ns over %.2f" $clock_name $hi [dict get $target insertion]]
    }
    if {$hi - $lo > [dict get $target skew]} {
        miss [format "clock %s skew %.3f ns over %.2f" $clock_name [expr {$hi - $lo}] [dict get $target skew]]
    }
    set means {}
    dict for {group values} $groups {
        lassign [stats $values] gn glo gmean ghi
        lappend means $gmean
        line [format "  group %-52s %5d sinks, mean %.3f, %.3f to %.3f ns" $group $gn $gmean $glo $ghi]
    }
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    line [format "clock %s: %d groups, spread of group means %.3f ns" $clock_name [dict size $groups] $spread]
    if {$spread > [dict get $target group_spread]} {
        miss [format "clock %s spread of group means %.3f ns over %.2f" $clock_name $spread [dict get $target group_spread]]
    }
    if {[llength $ports]} {
        lassign [stats $ports] pn plo pmean phi
        set far [expr {max($phi - $pmean, $pmean - $plo)}]
        line [format "clock %s: %d port registers, mean %.3f, %.3f to %.3f ns, farthest %.3f ns from the mean" \
            $clock_name $pn $pmean $plo $phi $far]
        if {$far > [dict get $target port]} {
            miss [format "clock %s port register %.3f ns from the mean, over %.2f" $clock_name $far [dict get $target port]]
        }
    }
}

line "Clock tree check at $corner: $misses misses"
set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $lines "\n"]
close $channel
if {$misses} {
    exit 1
}
