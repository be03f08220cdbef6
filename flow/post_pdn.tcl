# After pdngen: the macro channels lose the core mesh's Metal5 straps, then
# the supply pins are drawn on the TopMetal1 straps.
source [file join [file dirname [info script]] channel_straps.tcl]
source [file join [file dirname [info script]] supply_pins.tcl]
