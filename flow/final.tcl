set stage_input 9_fill.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] final_views.tcl]

write_final_views final
