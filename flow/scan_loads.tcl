# Scan-path tracing shared by the final report's chain trace and the CI
# floorplan check.
proc is_repeater {inst} {
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# Returns the scan flops and scan-out ports that a net reaches through
# repeaters, each with the number of inverters on the way.
proc scan_loads {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match test_so* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop [$inst getName] $inversions]
        } elseif {[is_repeater $inst]} {
            set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet] [expr {$inversions + [$cell is_inverter]}]]
                }
            }
        }
    }
    return $found
}
