# CHANNEL FENCES
# The macro column blocks Metal2 and Metal4 from edge to edge, so a net
# between two channels must leave through the bands. The placer does not
# know that, and logic it puts in a channel pulls nets across the macros,
# which global routing cannot detour. Each channel becomes an exclusive
# region that holds only its macros' wrappers (capture registers and BIST
# collars), so all other logic goes to the bands. The registers that launch
# into the macros stay outside as well, beside the logic that loads them, and
# drive the macro pins along the channel. The regions hold through global
# placement only (see channel_release.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# A macro's channel is on the side where its signal pins are.
proc pin_side {macro} {
    set box [$macro getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set above 0
    set below 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            continue
        }
        if {$y > $middle} {
            incr above
        } else {
            incr below
        }
    }
    return [expr {$above > $below ? "above" : "below"}]
}

set regions {}
foreach macro $macros {
    set box [$macro getBBox]
    set side [pin_side $macro]
    set facing {}
    foreach other $macros {
        set other_box [$other getBBox]
        if {$side eq "above" && [$other_box yMin] >= [$box yMax]} {
            if {$facing eq {} || [$other_box yMin] < [lindex $facing 1]} {
                set facing [list $other [$other_box yMin]]
            }
        } elseif {$side eq "below" && [$other_box yMax] <= [$box yMin]} {
            if {$facing eq {} || [$other_box yMax] > [lindex $facing 1]} {
                set facing [list $other [$other_box yMax]]
            }
        }
    }
    if {$facing eq {}} {
        error "[$macro getName] has no macro across its pin side"
    }
    if {$side eq "above"} {
        set channel [list [$box yMax] [lindex $facing 1]]
    } else {
        set channel [list [lindex $facing 1] [$box yMin]]
    }
    dict lappend regions $channel $macro
}

set wrapper_cells 0
set count 0
dict for {channel members} $regions {
    lassign $channel bottom top
    set first_box [[lindex $members 0] getBBox]
    set region [odb::dbRegion_create $block "channel_$count"]
    odb::dbBox_create $region [$first_box xMin] $bottom [$first_box xMax] $top
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region "channel_$count"]

    foreach macro $members {
        # Wrapper registers, by the wrapper's instance path
        set prefix [string range [$macro getName] 0 end-[string length u_sram]]
        foreach inst [$block getInsts] {
            if {[string first $prefix [$inst getName]] == 0 && $inst ne $macro} {
                $group addInst $inst
                incr wrapper_cells
            }
        }
    }
    puts [format "Channel region %d: y %.2f to %.2f um, macros %s" $count \
        [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] \
        [join [lmap macro $members {$macro getName}] " "]]
    incr count
}
puts "Channel regions: $count, holding $wrapper_cells wrapper cells"

# COLUMN ENDS
# The strips above the top macro and below the bottom one hold no macro
# pins, yet the placer filled them with BIST compare logic beside the
# collars, on nets that then join a strip to a channel across a macro. The
# channel exits moved 238 such cells to the band mouths (G5), so the strips
# are blocked for the whole flow.
set core [$block getCoreArea]
set column_left [lindex [lsort -integer [lmap macro $macros {[$macro getBBox] xMin}]] 0]
set column_right [lindex [lsort -integer [lmap macro $macros {[$macro getBBox] xMax}]] end]
set column_bottom [lindex [lsort -integer [lmap macro $macros {[$macro getBBox] yMin}]] 0]
set column_top [lindex [lsort -integer [lmap macro $macros {[$macro getBBox] yMax}]] end]
foreach {low high} [list [$core yMin] $column_bottom $column_top [$core yMax]] {
    if {$high > $low} {
        odb::dbBlockage_create $block $column_left $low $column_right $high
        puts [format "Column end blocked: y %.2f to %.2f um" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
    }
}
