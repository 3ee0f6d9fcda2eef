set stage_input 2_scan_swap.odb
source [file join [file dirname [info script]] common.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_stage 3_global_place
