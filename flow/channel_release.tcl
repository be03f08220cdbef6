# The channel regions have kept other logic out of the channels through
# global placement. They go before repair and legalization, because a repair
# buffer or a tree buffer may belong in a channel (on a net that crosses it
# or ends in it), and legalization cannot move cells out of a channel's
# middle, 390 um from either band.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
}
puts "Channel regions released: $released"
