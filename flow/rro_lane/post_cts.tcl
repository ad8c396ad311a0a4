# chains again, now that the leaves and gates are known, ahead of hold repair
source [file join [file dirname [info script]] .. scan_restitch.tcl]

source [file join [file dirname [info script]] .. post_cts.tcl]
