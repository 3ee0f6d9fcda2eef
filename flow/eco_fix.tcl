set stage_input 13_eco_route.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] final_views.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/14_eco_fix_before.spef
read_spef $results_dir/14_eco_fix_before.spef
read_constraints_on_tree
report_stage_timing 14_eco_fix_before

# LAST MISSES
# What the routed wires leave behind is repaired on the routed database, in the same way as before
# the route, and only the nets whose pins changed are routed again.
remove_fillers
snapshot_pins
repair_added_cells 10
set touched [take_up_touched 14_eco_fix]
puts "eco fix: [count_resized] cells of 1.0 resized in place, $touched nets routed again"
route_unrouted 14_eco_fix_route
insert_fillers

write_final_views 14_eco_fix
