source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] latency_table.tcl]
