set stage_input final.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] final_views.tcl]

# PARASITICS
# A round always extracts the database it starts from, so that its inputs are the final database and
# the committed scripts alone. The sign-off run's own extraction is never read here.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/10_eco_before.spef
read_spef $results_dir/10_eco_before.spef
read_constraints_on_tree
report_stage_timing 10_eco_before

# STANDING LAYOUT
remove_fillers
set cells_before [dict create]
foreach inst [[block] getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [[block] getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

# REPAIR
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin 10

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# The wires of every net whose pins changed or moved are taken up, and the router lays them again.
set touched [dict create]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [[block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name]
            || [dict get $pins_before $name] != [llength [$net getITerms]])} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $locked] cells kept in place, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports_dir/10_eco_congestion.rpt

# ROUTE
# An ECO route can stop on a pin without an access point on a net that was not touched (DRT-1231).
# Every signal wire is then taken up and the whole design routed again on its guides, which takes
# seconds at this size.
set route_args [list -output_drc $reports_dir/10_eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    puts "eco: $message, routing every net again"
    foreach net [[block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$route_args
}
set antenna_violations [check_antennas -report_file $reports_dir/10_eco_antennas.txt]
if {$antenna_violations} {
    error "$antenna_violations antenna violations after the ECO route"
}

# FILLER CELLS
set filler_cells {}
foreach vt $vt_libraries {
    set tag [string map {VT ""} $vt]
    lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_cells
global_connect

write_final_views 10_eco
