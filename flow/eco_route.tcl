set stage_input 12_eco_repair.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# The router weighs nets by their slack.
estimate_parasitics -global_routing
read_constraints_on_tree
route_unrouted 13_eco_route
insert_fillers
write_stage 13_eco_route
