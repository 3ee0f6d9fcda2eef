# SETUP BY CLASS ON A LAYOUT STAGE
# The stage's database with the flow's own wire estimate, clocks ideal before the tree and
# propagated after it.
set stage_input $::env(CLASS_STAGE).odb
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. stage_timing.tcl]
source [file join [file dirname [info script]] timing_classes.tcl]

set_thread_count 4
set stage [file rootname $stage_input]
if {$stage in {1_floorplan 2_scan_swap 3_global_place 4_scan_stitch 5_detail_place}} {
    estimate_parasitics -placement
    set title "$stage, placement wires, ideal clocks"
} elseif {$stage eq "6_cts"} {
    estimate_parasitics -placement
    read_constraints_on_tree
    set title "$stage, placement wires, propagated clocks"
} else {
    estimate_parasitics -global_routing
    read_constraints_on_tree
    set title "$stage, global routes, propagated clocks"
}
report_timing_classes $reports_dir/classes_$stage.txt "$title, setup at the slow corner" {-scenes slow}
