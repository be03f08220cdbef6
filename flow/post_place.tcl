# Buffers that placement added have no supply connections yet, because the
# flow runs global_connect only in its final report.
global_connect

source [file join [file dirname [info script]] timing_report.tcl]
