set stage_input 6_cts.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]

# CAPACITY
# The first routes overflowed on M4 over the matcher, while M5 and M7 stayed under a quarter full.
# M4 and the upper layers are therefore derated less than the others. M7 loses every third track to
# its keep-outs already.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.10

estimate_parasitics -placement
read_constraints_on_tree

# ROUTE
# Overflow is the gate for detailed routing: the router stops with an error while any is left.
global_route -congestion_iterations 100 -congestion_report_file $reports_dir/7_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage_timing 7_global_route_before_repair

# scan_en is constant in the functional mode, so its buffer tree is repaired only while its case is
# lifted. The margin keeps the tree within the slew limit once the wires are extracted.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin 10
restore_port_buffers
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/7_congestion_incremental.rpt

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so the check must find nothing.
set antenna_violations [check_antennas -report_file $reports_dir/7_antennas.txt]
if {$antenna_violations} {
    error "$antenna_violations antenna violations on the global routes"
}

estimate_parasitics -global_routing
report_stage_timing 7_global_route
write_stage 7_global_route
