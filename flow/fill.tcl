set stage_input 8_detail_route.odb
source [file join [file dirname [info script]] common.tcl]

# FILLER CELLS
# Plain fillers only, because decap cells placed after routing can break spacing to the wires. Each
# gap takes the fillers of its neighbours' threshold voltage.
set filler_cells {}
foreach vt $vt_libraries {
    set tag [string map {VT ""} $vt]
    lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage 9_fill
