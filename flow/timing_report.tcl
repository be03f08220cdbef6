package require json

set block [ord::get_db_block]

# CELL COUNT
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {![regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
        incr cells
    }
}
puts "Placed instances: [expr {$cells + $macros}] ($cells standard cells without fill, decap and antenna cells, $macros macros)"

# WORST PATHS AT THE SLOW CORNER
# The caller has estimated the parasitics.
# Each path is summed up by its slack, its logic depth and the time spent
# before the start point (input delay or clock to output), in cells and on
# wires. Units are named by the first part of the endpoint's name.
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 > $::env(REPORTS_DIR)/worst_paths.rpt

set json_file $::env(OBJECTS_DIR)/worst_paths.json
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format json > $json_file
set channel [open $json_file]
set paths [lsort -real -index 0 [lmap path [dict get [json::json2dict [read $channel]] checks] {
    list [dict get $path slack] $path
}]]
close $channel

proc summary {path} {
    set points [dict get $path source_path]
    set start 0
    for {set index 0} {$index < [llength $points]} {incr index} {
        if {[dict get [lindex $points $index] pin] eq [dict get $path startpoint]} {
            set start $index
        }
    }
    set launch [dict get [lindex $points $start] arrival]
    set cell_time 0.0
    set wire_time 0.0
    set depth 0
    for {set index [expr {$start + 1}]} {$index < [llength $points]} {incr index} {
        set from [lindex $points [expr {$index - 1}]]
        set to [lindex $points $index]
        set step [expr {[dict get $to arrival] - [dict get $from arrival]}]
        if {[dict get $to instance] ne "" && [dict get $to instance] eq [dict get $from instance]} {
            set cell_time [expr {$cell_time + $step}]
            incr depth
        } else {
            set wire_time [expr {$wire_time + $step}]
        }
    }
    return [format "%8.3f %5d %7.3f %7.3f %7.3f  %s -> %s" [expr {[dict get $path slack] * 1e9}] $depth \
        [expr {$launch * 1e9}] [expr {$cell_time * 1e9}] [expr {$wire_time * 1e9}] \
        [dict get $path startpoint] [dict get $path endpoint]]
}

puts [format "%8s %5s %7s %7s %7s  %s" slack depth launch cells wires "start -> end (ns)"]
foreach entry [lrange $paths 0 9] {
    puts [summary [lindex $entry 1]]
}

set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    set unit [expr {[string match {*[./]*} $name] ? [lindex [split $name ./] 0] : [regsub {\[[0-9]+\]$} $name ""]}]
    if {![dict exists $worst $unit] || [$path_end slack] < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list [$path_end slack] $pin]
    }
}
puts "Worst path into each unit or output:"
foreach entry [lsort -real -index 1 [lmap {unit value} $worst { list $unit [lindex $value 0] [lindex $value 1] }]] {
    lassign $entry unit slack pin
    set json_file $::env(OBJECTS_DIR)/worst_path_unit.json
    report_checks -path_delay max -to $pin -format json > $json_file
    set channel [open $json_file]
    set found [dict get [json::json2dict [read $channel]] checks]
    close $channel
    puts [format "%-12s %s" $unit [summary [lindex $found 0]]]
}
