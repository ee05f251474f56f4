source [file join [file dirname [info script]] settings_1100.tcl]
