set stage_input 7_global_route.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]

# The router weighs nets by their slack, so it sees the clocks as built.
estimate_parasitics -global_routing
read_constraints_on_tree

# ROUTE
detailed_route -output_drc $reports_dir/8_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
set violations [detailed_route_num_drvs]
set summary [open $reports_dir/8_route_drc.txt w]
puts $summary "router violations $violations"
close $summary
puts "router violations: $violations"

set antenna_violations [check_antennas -report_file $reports_dir/8_antennas.txt]
if {$antenna_violations} {
    error "$antenna_violations antenna violations after detailed routing"
}

# The database is written before extraction, which drops the router's patches.
write_stage 8_detail_route

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_detail_route.spef
read_spef $results_dir/8_detail_route.spef
read_constraints_on_tree
report_stage_timing 8_detail_route
