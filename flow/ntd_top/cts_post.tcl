# the top's steps after its tree: the common ones, then the register clock pins on
# clones of the trunk's buffers in groups (clock_groups.tcl)
source [file join [file dirname [info script]] .. common cts_post.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]
