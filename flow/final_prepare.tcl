source [file join [file dirname [info script]] pin_grid.tcl]

# NETLIST NAMES
# Yosys keeps cells and wires in one namespace and stops on a net that has an
# instance's name, as the clock root buffers' nets had on F10. Such a net is
# renamed before the final netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new_name ${name}_net
    set suffix 1
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
        set new_name ${name}_net$suffix
        incr suffix
    }
    if {![$net rename $new_name]} {
        error "net $name could not be renamed $new_name"
    }
    puts "Net $name renamed $new_name"
    incr renamed
}
puts "Nets renamed for the netlist: $renamed"
