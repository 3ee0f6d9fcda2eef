# The spliced DEF becomes the stage's database. Its spares are held to the change's list as before.
set stage_def $::env(RESULTS_DIR)/12_metal_route_spliced.def
source [file join [file dirname [info script]] common.tcl]

odb::dbBoolProperty_create [block] spares_placed 1
write_stage 12_metal_route
