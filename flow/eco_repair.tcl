set stage_input 11_eco_netlist.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

snapshot_pins
estimate_parasitics -global_routing
read_constraints_on_tree
report_stage_timing 12_eco_before_repair

# REPAIR
# As in the flow, scan_en's tree is repaired with its case lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -match_cell_footprint
set_case_analysis 0 [get_ports scan_en]
repair_added_cells 10
puts "eco repair: [count_resized] cells of 1.0 resized in place"
puts "eco repair: [take_up_touched 12_eco] nets routed again"

estimate_parasitics -global_routing
report_stage_timing 12_eco_repair
write_stage 12_eco_repair
