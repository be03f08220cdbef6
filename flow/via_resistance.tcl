# VIA RESISTANCE
# The platform's layer RC stores 2 ohm for Via1 to Via4 in the database,
# where the kit's technology LEF gives 20 ohm. Each cut layer is set back to
# the LEF's value before extraction, as sign-off extracts with.
set tech [ord::get_db_tech]
set layer ""
set cut 0
set stream [open $::env(TECH_LEF)]
while {[gets $stream line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        puts "Via resistance of $layer: $ohms ohm"
    }
}
close $stream
