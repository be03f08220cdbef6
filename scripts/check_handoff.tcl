set views $::env(HANDOFF_DIR)
set step $::env(CHECK_STEP)
set out $::env(CHECK_OUT)

# NETLIST
if {$step in {sdc block}} {
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $views/mpe.v
    link_design mpe
}

# ABSTRACT
# The LEF is read alone on the kit's technology, as the chip's floorplan reads it.
if {$step eq "abstract"} {
    read_lef $::env(TECH_LEF)
    read_lef $views/mpe.lef
    set master [[ord::get_db] findMaster mpe]
    if {$master eq "NULL"} {
        error "no macro mpe in $views/mpe.lef"
    }
    set channel [open $out w]
    puts $channel "dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]"
    puts $channel "size [$master getWidth] [$master getHeight]"
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} {
                    error "pin [$mterm getName] has a shape without a layer"
                }
                puts $channel [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [$layer getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    puts $channel end
    close $channel
    exit
}

# CONSTRAINTS
# A mode's SDC must load on the hand-off netlist with nothing but the views,
# and without a single message from the reader.
if {$step eq "sdc"} {
    set mode $::env(CHECK_MODE)
    sta::redirect_string_begin
    set failed [catch {read_sdc $views/mpe_$mode.sdc} error]
    set messages [sta::redirect_string_end]
    set notes [lsearch -all -inline -regexp [split $messages "\n"] {\[(WARNING|ERROR)}]
    if {$failed} {
        lappend notes "read_sdc stopped: $error"
    }

    set channel [open $out w]
    foreach port [get_ports *] {
        puts $channel [list port [get_full_name $port] [get_property $port direction]]
    }
    puts $channel [list clocks [llength [all_clocks]]]
    foreach note $notes {
        puts $channel [list message $note]
    }
    puts $channel end
    close $channel
    exit
}

# PORT TIMING SESSIONS
set view_corner $::env(CHECK_CORNER)
set loads {}

# BLOCK
# The reference is the block's own timing on the hand-off netlist and SPEF,
# in the conditions that flow/handoff.tcl writes the model in (the functional
# SDC without its driving cells, no clock source latency). The SDC's port
# delays are dropped, since every arc is measured from the port itself. Its
# output loads are kept, passed to the model's side and never changed,
# because this OpenSTA keeps the reduced parasitics of a port's net when
# set_load changes after a timing update.
if {$step eq "block"} {
    sta::redirect_string_begin
    read_spef $views/mpe_$view_corner.spef
    set messages [sta::redirect_string_end]
    set notes [lsearch -all -inline -regexp [split $messages "\n"] {\[(WARNING|ERROR)}]

    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    rename set_input_delay sdc_set_input_delay
    proc set_input_delay {args} {}
    rename set_output_delay sdc_set_output_delay
    proc set_output_delay {args} {}
    rename set_load sdc_set_load
    proc set_load {args} {
        foreach port [lindex $args end] {
            lappend ::loads [get_full_name $port] [lindex $args end-1]
        }
        sdc_set_load {*}$args
    }
    read_sdc $views/mpe_func.sdc
    foreach command {set_input_delay set_output_delay set_load} {
        rename $command {}
        rename sdc_$command $command
    }
    set_clock_latency -source 0 [all_clocks]

    # The model carries no OCV, because a chip applies its own derate to
    # the block's arcs as to any cell's, so the reference drops the SDC's.
    unset_timing_derate

    set clocks {}
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {[llength $sources] != 1} {
            error "clock [get_name $clock] has [llength $sources] sources"
        }
        lappend clocks [list [get_name $clock] [get_full_name $sources] [get_property $clock period] \
            [$clock waveform]]
    }
}

# MODEL
# The Liberty model stands for the block in a one-instance top, with the
# abstract for its pins, as a chip-level analysis would place it. The top
# takes the clocks and output loads of the block's own analysis, and its
# clocks are propagated.
if {$step eq "model"} {
    read_lef $::env(TECH_LEF)
    read_lef $views/mpe.lef
    read_liberty $views/mpe_$view_corner.lib
    set cell [lindex [get_lib_cells */mpe] 0]
    if {$cell eq ""} {
        error "no cell mpe in $views/mpe_$view_corner.lib"
    }

    set names {}
    set declarations {}
    set connections {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set name [$port name]
        if {[sta::liberty_port_direction $port] in {power ground}} {
            continue
        }
        set range ""
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[([0-9]+)\]$} [[$members next] name] match bit
                lappend bits $bit
            }
            $members finish
            set bits [lsort -integer $bits]
            set range "\[[lindex $bits end]:[lindex $bits 0]\] "
        }
        lappend names $name
        lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
        lappend connections ".$name\($name\)"
    }
    $iterator finish
    set wrapper [file rootname $out].v
    set channel [open $wrapper w]
    puts $channel "module model_top ([join $names ", "]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  mpe block ([join $connections ", "]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design model_top

    set notes {}
    set clocks {}
    set channel [open $::env(CHECK_REFERENCE)]
    foreach line [split [read $channel] "\n"] {
        switch [lindex $line 0] {
            clock {
                lassign [lrange $line 1 end] name source period waveform
                create_clock -name $name -period $period -waveform $waveform [get_ports $source]
                lappend clocks [list $name $source $period $waveform]
            }
            load {
                set port [get_ports -quiet [lindex $line 1]]
                if {$port ne ""} {
                    set_load [lindex $line 2] $port
                    lappend loads [lindex $line 1] [lindex $line 2]
                }
            }
        }
    }
    close $channel
    if {![llength $clocks]} {
        error "no clock in $::env(CHECK_REFERENCE)"
    }
    set_propagated_clock [all_clocks]
}

# PORT TIMING
# For each clock, the ports are timed against a virtual copy of it, so that
# the SDC's exceptions between the real clocks stay out as they do in the
# model. Times are in ns. setup and hold are the port's constraints against
# the clock at its pin, output is clock-to-output from the clock's rising
# edge at its pin, and early is the earliest of it, for the hold side.
set table [open $out w]
foreach port [get_ports *] {
    puts $table [list port [get_full_name $port] [get_property $port direction]]
}
foreach clock $clocks {
    puts $table [list clock {*}$clock]
}
foreach {name load} $loads {
    puts $table [list load $name $load]
}
proc ns {seconds} {
    return [format %.5f [expr {$seconds * 1e9}]]
}

foreach clock $clocks {
    lassign $clock name source period waveform
    set boundary "boundary_$name"
    create_clock -name $boundary -period $period -waveform $waveform
    unset_input_delay [all_inputs -no_clocks]
    unset_output_delay [all_outputs]
    set_input_delay 0 -clock $boundary [all_inputs -no_clocks]
    set_output_delay 0 -clock $boundary [all_outputs]

    # INPUTS
    # A path end is read before the next search, which frees it.
    foreach port [all_inputs -no_clocks] {
        foreach rise_fall {rise fall} {
            set worst [dict create]
            foreach path_end [find_timing_paths -${rise_fall}_from $port -to [get_clocks $name] -path_delay min_max \
                                  -group_path_count 1000000 -endpoint_path_count 1] {
                set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
                set latency [$path_end target_clk_delay]
                set role [$path_end check_role]
                if {[regexp {setup|recovery} $role]} {
                    set check setup
                    set value [expr {$data - $latency + [$path_end margin]}]
                } elseif {[regexp {hold|removal} $role]} {
                    set check hold
                    set value [expr {$latency - $data + [$path_end margin]}]
                } else {
                    error "[get_full_name $port]: path end with check role $role"
                }
                if {![dict exists $worst $check] || $value > [dict get $worst $check]} {
                    dict set worst $check $value
                }
            }
            dict for {check value} $worst {
                puts $table [list $check [get_full_name $port] $source $rise_fall [ns $value]]
            }
        }
    }

    # OUTPUTS
    foreach port [all_outputs] {
        foreach rise_fall {rise fall} {
            foreach {min_max kind} {max output min early} {
                foreach path_end [find_timing_paths -from [get_clocks $name] -${rise_fall}_to $port \
                                      -path_delay $min_max] {
                    puts $table [list $kind [get_full_name $port] $source $rise_fall \
                        [ns [$path_end data_arrival_time]]]
                }
            }
        }
    }

    # FEEDTHROUGHS
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay max \
                          -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        if {[get_name [$path_end target_clk]] eq $boundary} {
            set start [[$path_end path] start_path]
            puts $table [list through [get_full_name [$start pin]] [get_full_name [$path_end pin]] \
                [ns [expr {[$path_end data_arrival_time] - [$start arrival]}]]]
        }
    }
}

foreach note $notes {
    puts $table [list message $note]
}
puts $table end
close $table
