# Connects the pins of a new buffer: its supplies to VDD and VSS, its output
# to output_net and its input to input_net.
proc connect_buffer {block inst input_net output_net} {
    foreach iterm [$inst getITerms] {
        switch -- [[$iterm getMTerm] getSigType] {
            POWER { $iterm connect [$block findNet VDD] }
            GROUND { $iterm connect [$block findNet VSS] }
            default {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $output_net
                } else {
                    $iterm connect $input_net
                }
            }
        }
    }
}
