source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
set out $::env(HANDOFF_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PARASITICS
# The extraction rules are nominal. The capacitance moves by the same 12%
# as in sign-off's own extraction: up at the slow corner, down at the fast.
if {$::env(HANDOFF_STEP) eq "model"} {
    source [file join [file dirname [info script]] via_resistance.tcl]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    set factor [dict get {slow 1.12 fast 0.88} $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $out/mpe_$corner.spef
}
read_spef $out/mpe_$corner.spef

set ::clock_tree_built 1
if {$::env(HANDOFF_STEP) eq "sdc"} {
    read_sdc constraints/mpe_$::env(HANDOFF_MODE).sdc
    write_sdc -no_timestamp $out/mpe_$::env(HANDOFF_MODE).sdc
} else {
    # TIMING MODEL
    # The model is written without the SDC's driving cells, because
    # write_timing_model would count the clock port's driver into every arc.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    set ::output_loads {}
    rename set_load sdc_set_load
    proc set_load {args} {
        foreach port [lindex $args end] {
            dict set ::output_loads [get_full_name $port] [lindex $args end-1]
        }
        sdc_set_load {*}$args
    }
    read_sdc constraints/mpe_func.sdc
    set_clock_latency -source 0 [all_clocks]

    # The chip applies its own OCV to the model's arcs, as to any cell's.
    # This write_timing_model gave F9E the same model with the SDC's
    # derate as without it, and the derate is removed all the same.
    unset_timing_derate
    write_timing_model -library_name mpe_$corner -cell_name mpe $out/mpe_$corner.lib

    # The model writer gives the supply pins as plain inputs. They become
    # pg_pins, with the corner's supply voltage.
    set voltage [dict get {slow 1.08 fast 1.32} $corner]
    set channel [open $out/mpe_$corner.lib]
    set liberty [read $channel]
    close $channel
    foreach {pin type} {VDD primary_power VSS primary_ground} {
        set pattern "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \\S+;\\s*\\}"
        if {![regsub $pattern $liberty "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }" liberty]} {
            error "no supply pin $pin in mpe_$corner.lib"
        }
    }
    if {![regsub {(library\s*\([^)]*\)\s*\{\n)} $liberty "\\1  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);\n" liberty]} {
        error "no library group in mpe_$corner.lib"
    }

    # CLOCK-TO-OUTPUT TABLES
    # write_timing_model takes each output's arrival with the SDC's load on
    # the port, but anchors the delay table at the net's own capacitance,
    # which is the pin's capacitance in the model. A chip that loads the pin
    # got the driver's delay into 20 fF twice (F9E: 10 to 98 ps high at
    # slow). Each table is shifted to give that arrival at the pin's
    # capacitance plus the SDC's load. Written without the load instead, the
    # model came out up to 15 ps low, since a table of the driver alone
    # leaves out the port net's own response to the load.
    proc table_value {loads values load} {
        set i 0
        while {$i < [llength $loads] - 2 && $load > [lindex $loads [expr {$i + 1}]]} {
            incr i
        }
        lassign [lrange $loads $i [expr {$i + 1}]] x0 x1
        lassign [lrange $values $i [expr {$i + 1}]] y0 y1
        return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
    }
    set lines {}
    set shifted 0
    set pin ""
    set table ""
    foreach line [split $liberty "\n"] {
        regexp {^\s*pin\("([^"]+)"\)} $line match pin
        regexp {^\s*capacitance : (\S+);} $line match pin_capacitance
        if {[regexp {^\s*(\w+)\(\S*\) \{} $line match table]} {
            set loads {}
        }
        if {[regexp {^\s*index_1\("([^"]+)"\)} $line match index]} {
            set loads [split [string map {" " ""} $index] ,]
        }
        if {$table in {cell_rise cell_fall} && [dict exists $::output_loads $pin]
            && [regexp {^(\s*)values\("([^"]+)"\)(.*)$} $line match indent values tail]} {
            set values [split $values ,]
            if {[llength $values] != [llength $loads]} {
                error "$table of $pin in mpe_$corner.lib is not a table over the load alone"
            }
            set load [expr {$pin_capacitance + [dict get $::output_loads $pin]}]
            set shift [expr {[table_value $loads $values $load] - [table_value $loads $values $pin_capacitance]}]
            set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value - $shift}]}] ,]\")$tail"
            incr shifted
        }
        lappend lines $line
    }
    if {!$shifted} {
        error "no clock-to-output table of a loaded output in mpe_$corner.lib"
    }
    set liberty [join $lines "\n"]
    set channel [open $out/mpe_$corner.lib w]
    puts -nonewline $channel $liberty
    close $channel
}
if {$::env(HANDOFF_STEP) ne "model" || $corner ne "slow"} {
    exit
}

# NETLIST
# The final netlist of the flow leaves out the antenna diodes, whose pins
# the SPEF loads, so the hand-off netlist is written with them.
set removed {}
foreach name [find_physical_only_masters] {
    if {[[[ord::get_db] findMaster $name] getType] ne "CORE_ANTENNACELL"} {
        lappend removed $name
    }
}
write_verilog -remove_cells $removed $out/mpe.v

# ABSTRACT
# The obstructions are written here: Metal1 to TopMetal1 over the whole
# outline, and TopMetal2 outside the chip's three strap lanes, where the
# stream carries the block's fill.
write_abstract_lef -bloat_occupied_layers $out/mpe.lef
proc lef_rect {dbu x0 y0 x1 y1} {
    return [format "      RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
set obstructions "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    append obstructions "    LAYER $layer ;\n[lef_rect $dbu [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
}
append obstructions "    LAYER TopMetal2 ;\n"
set bottom [$die yMin]
foreach fraction {0.2 0.5 0.8} {
    set centre [expr {[$die yMin] + round($fraction * [$die dy])}]
    append obstructions [lef_rect $dbu [$die xMin] $bottom [$die xMax] [expr {$centre - round(15.0 * $dbu)}]]
    set bottom [expr {$centre + round(15.0 * $dbu)}]
}
append obstructions [lef_rect $dbu [$die xMin] $bottom [$die xMax] [$die yMax]]

set channel [open $out/mpe.lef]
set lef [read $channel]
close $channel
set first [string first "  OBS\n" $lef]
set last [string last "  END\nEND mpe" $lef]
if {$first < 0 || $last < $first} {
    error "no obstruction section in $out/mpe.lef"
}
set channel [open $out/mpe.lef w]
puts -nonewline $channel "[string range $lef 0 [expr {$first - 1}]]$obstructions[string range $lef $last end]"
close $channel

# PIN ORDER
# West and east pins from north to south, south pins from west to east.
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer_name [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        lappend pins [list 0 [expr {-$y}] west [$bterm getName] $layer_name $x $y]
    } elseif {[$box xMax] == [$die xMax]} {
        lappend pins [list 1 [expr {-$y}] east [$bterm getName] $layer_name $x $y]
    } else {
        lappend pins [list 2 $x south [$bterm getName] $layer_name $x $y]
    }
}
set channel [open $out/mpe_pins.txt w]
puts $channel [format "%-6s %-16s %-9s %10s %10s" edge pin layer x_um y_um]
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin rank key edge name layer_name x y
    puts $channel [format "%-6s %-16s %-9s %10.3f %10.3f" $edge $name $layer_name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel
