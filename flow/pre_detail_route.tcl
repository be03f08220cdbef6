# DECAP
# Decap cells go in before detailed routing, so the router sees their Metal1.
# The filler placer must close every gap, so it takes fill cells too. Those
# and a third of the decap cells come out again, which leaves gaps for
# antenna diodes, ECOs and the plain fill cells after routing.
set block [ord::get_db_block]
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set index 0
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]] || $index % 3 == 2} {
            odb::dbInst_destroy $inst
        }
        incr index
    }
}
global_connect

# SUPPLIES OF DONT_TOUCH CELLS
# global_connect skips dont_touch cells, so any supply pin that it left open
# is joined here.
set joined 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
            $inst setDoNotTouch $held
            incr joined
        }
    }
}
puts "Supply pins joined outside global_connect: $joined"

source [file join [file dirname [info script]] decap.tcl]
puts [format "Decap: %.1f%% of the row area" [decap_share $block]]
