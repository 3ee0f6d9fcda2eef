set stage_input 12_metal_route.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] final_views.tcl]

write_final_views 13_metal_final
