source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc miss {message} {
    upvar #0 misses misses
    incr misses
    puts "MISS: $message"
}

proc note {message} {
    puts "ok: $message"
}

proc um {value} {
    upvar #0 dbu dbu
    return [expr {double($value) / $dbu}]
}

# UTILIZATION
# Counted as the floorplan sized it: cells and macros over the core, buffers
# aside, because the floorplan step removes the synthesis buffers and
# placement adds its own.
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $name]} {
        continue
    } elseif {[[lindex [get_lib_cells */$name] 0] is_buffer]} {
        set buffer_area [expr {$buffer_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_df* $name]} {
            lappend plain_flops [$inst getName]
        }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set placed_utilization [expr {100.0 * ($cell_area + $buffer_area + $macro_area) / $core_area}]
set report [format "utilization %.2f%% (cells %.0f, macros %.0f, core %.0f um2), %.2f%% with %.0f um2 of buffers" \
    $utilization $cell_area $macro_area $core_area $placed_utilization $buffer_area]
if {abs($utilization - 53.0) > 1.0} {
    miss "$report, target 53 +- 1"
} else {
    note $report
}

set die_width [um [$die dx]]
set die_height [um [$die dy]]
# The outline fixed at the RTL freeze (specification, Floorplan).
set frozen_die {1757.28 2283.12}
set frozen_core {30.24 30.24 1727.04 2252.88}
set die_found [list $die_width $die_height]
set core_found [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set outline_ok 1
foreach found [concat $die_found $core_found] frozen [concat $frozen_die $frozen_core] {
    if {abs($found - $frozen) > 0.001} {
        set outline_ok 0
    }
}
if {$outline_ok} {
    note "outline: die $die_found um, core $core_found um, as frozen"
} else {
    miss "outline: die $die_found um, core $core_found um; frozen die $frozen_die, core $frozen_core"
}
set margins [list [expr {[um [$core xMin]] - [um [$die xMin]]}] [expr {[um [$die xMax]] - [um [$core xMax]]}] \
    [expr {[um [$core yMin]] - [um [$die yMin]]}] [expr {[um [$die yMax]] - [um [$core yMax]]}]]
if {abs($die_height / $die_width - 1.3) > 0.005} {
    miss [format "die %.2f x %.2f um, west edge %.4f times the north edge, target 1.3" $die_width $die_height [expr {$die_height / $die_width}]]
} else {
    note [format "die %.2f x %.2f um, aspect %.4f" $die_width $die_height [expr {$die_height / $die_width}]]
}
set margin_misses 0
foreach margin $margins {
    if {abs($margin - 30.0) > 0.5} {
        miss "core margin $margin um, target 30"
        incr margin_misses
    }
}
if {!$margin_misses} {
    note "core margins [lmap margin $margins { format %.2f $margin }] um"
}

# MACRO COLUMN
# From north, each group is an R0 macro with its pins south and, below the
# channel, an MX macro with its pins north.
set column {
    {u_hist0 u_hist1}
    {u_hist2 u_hist3}
    {u_state_lo u_state_hi}
    {u_env0 u_env1}
    {u_env2}
    {u_hist4 u_hist5}
    {u_hist6 u_hist7}
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 13} {
    miss "[llength $macros] macros, 13 expected"
}

set expected_order {}
foreach group $column {
    foreach name $group orientation {R0 MX} {
        if {$name eq ""} continue
        set master [expr {[string match u_hist* $name] ? "RM_IHPSG13_1P_256x64_c2_bm_bist" : "RM_IHPSG13_1P_64x64_c2_bm_bist"}]
        set found {}
        foreach inst $macros {
            if {[string match "*.$name.u_sram" [$inst getName]] && [[$inst getMaster] getName] eq $master} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            miss "[llength $found] macros of $master match *.$name.u_sram"
            continue
        }
        set inst [lindex $found 0]
        dict set macro_of $name $inst
        lappend expected_order $name
        if {[$inst getOrient] ne $orientation} {
            miss "$name is [$inst getOrient], expected $orientation"
        }
        if {![$inst isFixed]} {
            miss "$name is not fixed"
        }
    }
}

set by_height [lsort -integer -decreasing -index 1 [lmap name $expected_order {
    list $name [[[dict get $macro_of $name] getBBox] yMax]
}]]
set actual_order [lmap entry $by_height { lindex $entry 0 }]
if {$actual_order ne $expected_order} {
    miss "column order from north is $actual_order"
} else {
    note "column order and orientations as planned"
}

set column_x [lsort -unique [lmap name $expected_order { [[dict get $macro_of $name] getBBox] xMin }]]
if {[llength $column_x] != 1} {
    miss "macros do not share one column: x = [lmap x $column_x { um $x }]"
}
set column_left [lindex $column_x 0]
set column_right [expr {$column_left + [[[dict get $macro_of u_hist0] getMaster] getWidth]}]
set west_band [expr {[um $column_left] - [um [$core xMin]]}]
set east_band [expr {[um [$core xMax]] - [um $column_right]}]
note [format "west band %.1f um, east band %.1f um" $west_band $east_band]
if {$west_band <= $east_band} {
    miss "the west band is not the wider one"
}

# CHANNEL KEEP-OUTS
# Each group's pin channel lies between its pin edges (for env2, down to the
# next macro). The floorplan fences it for global placement, and the placed
# cells in it must keep to half of its area.
set channels {}
for {set index 0} {$index < [llength $column]} {incr index} {
    set group [lindex $column $index]
    set top [[[dict get $macro_of [lindex $group 0]] getBBox] yMin]
    if {[llength $group] == 2} {
        set bottom [[[dict get $macro_of [lindex $group 1]] getBBox] yMax]
    } else {
        set bottom [[[dict get $macro_of [lindex [lindex $column [expr {$index + 1}]] 0]] getBBox] yMax]
    }
    lappend channels [list [lindex $group 0] $bottom $top]
}

foreach channel $channels {
    lassign $channel name bottom top
    set height [expr {[um $top] - [um $bottom]}]
    set limit 50.0
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > $column_left && $x < $column_right && $y > $bottom && $y < $top} {
            set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
        }
    }
    set density [expr {100.0 * $used / ([um [expr {$column_right - $column_left}]] * $height)}]
    set report [format "channel below %s: %.1f um, cells %.1f%%" $name $height $density]
    if {$height < 80.0} {
        miss "$report, narrower than 80 um"
    } elseif {$density > $limit} {
        miss "$report, over $limit%"
    } else {
        note "$report, at most $limit%"
    }
}

# PIN SIDES
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set quarter [expr {($core_top - $core_bottom) / 4}]
set middle [expr {($core_bottom + $core_top) / 2}]
set side_misses 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    if {[string match dmp_* $name]} {
        set expected west
    } elseif {[string match meas_* $name] || [string match res_* $name]} {
        set expected east
    } else {
        set expected south
    }
    if {$side ne $expected} {
        miss "$name on the $side side, expected $expected"
        incr side_misses
        continue
    }
    if {[regexp {^dmp_data\[([0-9]+)\]$} $name -> bit] && $bit < 576} {
        set lane [expr {$bit / 144}]
        set lane_top [expr {$core_top - $lane * $quarter}]
        if {$y > $lane_top || $y < $lane_top - $quarter} {
            miss [format "%s (lane %d) at y = %.1f, outside its quarter %.1f to %.1f" $name $lane $y [expr {$lane_top - $quarter}] $lane_top]
            incr side_misses
        }
    }
    if {$expected eq "east" && abs($y - $middle) > $quarter} {
        miss [format "%s at y = %.1f, not at mid-height (%.1f)" $name $y $middle]
        incr side_misses
    }
}
if {!$side_misses} {
    note "pins on their edges, dump lanes in their quarters, east pins at mid-height"
}

# ROUTING LAYERS
set top_signal [$tech findLayer Metal5]
set top_supply [$tech findLayer TopMetal1]
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    miss "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
set layer_misses 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? [$top_supply getRoutingLevel] : [$top_signal getRoutingLevel]}]
            if {$level > $limit} {
                miss "pin [$bterm getName] on [[$box getTechLayer] getName]"
                incr layer_misses
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [expr {[$box isVia] ? [[$box getBlockVia] getTopLayer] : [$box getTechLayer]}]
                if {[$layer getRoutingLevel] > [$top_supply getRoutingLevel]} {
                    miss "[$net getName] has a shape on [$layer getName]"
                    incr layer_misses
                    break
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        foreach shape [[$net getWire] getShapes] {
            set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
            if {[$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
                miss "[$net getName] routed on [$layer getName]"
                incr layer_misses
                break
            }
        }
    }
}
if {!$layer_misses} {
    note "signals on Metal5 and below, supply on TopMetal1 and below"
}

# SUPPLY TAPS
set tap_misses $misses
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        miss "no $name pin"
        continue
    }
    set taps [lmap bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        list [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] / $die_width}] \
             [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] / $die_height}] [[$box getTechLayer] getName]
    }]
    if {[llength $taps] != 5} {
        miss "$name has [llength $taps] taps, 5 expected"
    }
    foreach {fx fy} {0.25 0.2  0.75 0.2  0.5 0.5  0.25 0.8  0.75 0.8} {
        set hit 0
        foreach tap $taps {
            lassign $tap tx ty layer
            if {$layer eq "TopMetal1" && abs($tx - $fx) * $die_width < 20.0 && abs($ty - $fy) * $die_height < 1.0} {
                set hit 1
            }
        }
        if {!$hit} {
            miss "$name has no TopMetal1 tap within 20 um of ([expr {100 * $fx}]%, [expr {100 * $fy}]%)"
        }
    }
}

if {$misses == $tap_misses} {
    note "five TopMetal1 taps per rail at the planned places"
}

# CHANNEL STRAPS
# The specification's grid plan keeps Metal5 supply straps out of the
# channels between the macros (flow/channel_straps.tcl cuts the core mesh's).
source [file join [file dirname [info script]] .. flow macro_column.tcl]
lassign [macro_column $block] column_left column_right spans
set channel_straps 0
set example ""
set previous {}
foreach span $spans {
    if {$previous ne {} && [lindex $span 0] > [lindex $previous 1]} {
        set low [lindex $previous 1]
        set high [lindex $span 0]
        foreach name {VDD VSS} {
            foreach swire [[$block findNet $name] getSWires] {
                foreach box [$swire getWires] {
                    # A strap is a Metal5 stripe; its via arrays to TopMetal1
                    # are as high as the strap (2 um), the rails' stacks less.
                    if {[$box isVia]} {
                        set via [$box getBlockVia]
                        if {$via eq "NULL"} {
                            set via [$box getTechVia]
                        }
                        set strap [expr {[[$via getTopLayer] getName] eq "TopMetal1" && [$box getDY] == round(2.0 * $dbu)}]
                    } else {
                        set strap [expr {[[$box getTechLayer] getName] eq "Metal5" && [$box getWireShapeType] eq "STRIPE"}]
                    }
                    # A strap may end in its band's last via array, which
                    # reaches over the column's edge.
                    if {[$box isVia]} {
                        set x_middle [expr {([$box xMin] + [$box xMax]) / 2}]
                        set inside [expr {$x_middle > $column_left && $x_middle < $column_right}]
                    } else {
                        set inside [expr {[$box xMax] > $column_left && [$box xMin] < $column_right}]
                    }
                    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$strap && $inside && $middle > $low && $middle < $high} {
                        if {$example eq ""} {
                            set example [format "%s %s at y = %.2f um in the channel from %.2f to %.2f um" $name \
                                [expr {[$box isVia] ? "via array to TopMetal1" : "Metal5 strap"}] [um $middle] [um $low] [um $high]]
                        }
                        incr channel_straps
                    }
                }
            }
        }
    }
    if {$previous eq {} || [lindex $span 1] > [lindex $previous 1]} {
        set previous $span
    }
}
if {$channel_straps} {
    miss "$channel_straps Metal5 strap shapes and strap via arrays in the macro channels, such as the $example"
} else {
    note "no Metal5 strap or strap via array in the channels between the macros"
}

# SUPPLY CONNECTIONS
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    miss "[llength $floating] supply pins on no net, such as [lindex $floating 0]"
} else {
    note "every supply pin is on a net"
}

# SCAN
foreach port {test_si test_so} {
    set bits [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] "^$port\\\[\[0-9\]+\\\]$"]]
    if {$bits != 20} {
        miss "$port has $bits bits, 20 chains expected"
    } else {
        note "$port has 20 bits"
    }
}
if {[llength $plain_flops]} {
    miss "[llength $plain_flops] flops are not scan flops, such as [lindex $plain_flops 0]"
} else {
    note "every flop is a scan flop"
}

# SCAN CHAINS
# Each chain is followed from test_si through buffers to the next flop's scan
# input, until test_so. The clock of a flop is followed back through clock
# gates and buffers to its port.
source [file join [file dirname [info script]] .. flow scan_loads.tcl]

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

set chained 0
for {set chain 0} {$chain < 20} {incr chain} {
    set bterm [$block findBTerm "test_si\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        miss "chain $chain has no scan-in net"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set ended 0
    set inverted 0
    while {$length <= 9100} {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            break
        }
        lassign [lindex $loads 0] kind name inversions
        if {$inversions % 2} {
            set inverted 1
        }
        if {$kind eq "port"} {
            set ended [expr {$name eq "test_so\[$chain\]"}]
            break
        }
        set flop [$block findInst $name]
        incr length
        dict set clocks [clock_port $flop] 1
        set net [[$flop findITerm Q] getNet]
    }
    incr chained $length
    set expected [expr {$chain == 19 ? "clk_ring" : "clk_core"}]
    set report "chain $chain: $length flops on [join [dict keys $clocks] {, }]"
    if {!$ended} {
        miss "$report, broken before test_so\[$chain\]"
    } elseif {$inverted} {
        miss "$report, inverted on the way"
    } elseif {$length > 450} {
        miss "$report, over 450"
    } elseif {[dict keys $clocks] ne $expected} {
        miss "$report, expected $expected alone"
    } else {
        note $report
    }
}
note "$chained flops in the chains"

if {$misses} {
    puts "FLOORPLAN CHECK FAIL: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
