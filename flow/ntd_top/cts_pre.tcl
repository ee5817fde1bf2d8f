source [file join [file dirname [info script]] .. common cts_pre.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
