# The cells of 1.0 are in the placement of release 1.0 and the cells added since are eco_ gates,
# new registers or repair buffers. Only the added ones may be resized or moved.
set base_names [dict create]
set base_def [open $results_dir/../../rsch/final/rsch.def]
set in_components 0
while {[gets $base_def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
        dict set base_names $name 1
    }
}
close $base_def
if {[dict size $base_names] == 0} {
    error "eco: no components read from the 1.0 design"
}
set base_places [dict create]
foreach inst [[block] getInsts] {
    if {[dict exists $base_names [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        dict set base_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

# PINS OF EVERY NET
proc snapshot_pins {} {
    set ::pins_before [dict create]
    foreach net [[block] getNets] {
        if {![$net isSpecial]} {
            dict set ::pins_before [$net getName] [net_pins $net]
        }
    }
}

# Nets whose pins changed since the snapshot lose their wires, and the guides are made anew. The
# incremental global route would take up the wires of every net whose cells were resized, though
# a swap of threshold voltage keeps the pins, so the global route is run whole and only the nets
# taken up here lack wires.
proc take_up_touched {stage} {
    set touched 0
    foreach net [[block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $::pins_before $name] && [dict get $::pins_before $name] eq [net_pins $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    global_route -congestion_iterations 100 -congestion_report_file $::reports_dir/${stage}_congestion.rpt
    check_base_places "in the global route"
    return $touched
}

set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.10

# CELLS OF 1.0 BACK IN PLACE
# The repair shifts neighbours to make room and may give a cell another width. Every cell of 1.0
# goes back to its place, with its old master where the width changed, and the added cells are then
# legalized around the locked cells of 1.0. A swap of threshold voltage keeps the width and stays.
proc restore_base_cells {step} {
    set restored_masters 0
    set restored_places 0
    set locked {}
    dict for {name place} $::base_places {
        lassign $place master_name location orient
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            error "eco: the $step removed $name"
        }
        set master [[ord::get_db] findMaster $master_name]
        if {[[$inst getMaster] getName] ne $master_name && [[$inst getMaster] getWidth] != [$master getWidth]} {
            $inst swapMaster $master
            incr restored_masters
        }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr restored_places
        }
        if {[$inst getPlacementStatus] ne "FIXED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    check_base_places "in legalization after the $step"
    puts "eco repair: after the $step, $restored_masters sizes and $restored_places places of 1.0 restored"
}

proc check_base_places {when} {
    set moved {}
    dict for {name place} $::base_places {
        set inst [[block] findInst $name]
        if {[$inst getLocation] ne [lindex $place 1] || [$inst getOrient] ne [lindex $place 2]} {
            lappend moved $name
        }
    }
    if {[llength $moved] > 0} {
        error "eco: [llength $moved] cells of 1.0 moved $when, [lrange $moved 0 4]"
    }
}

proc count_resized {} {
    set resized 0
    dict for {name place} $::base_places {
        if {[[[[block] findInst $name] getMaster] getName] ne [lindex $place 0]} {
            incr resized
        }
    }
    return $resized
}

# REPAIR WITHOUT MOVING 1.0
# The repair keeps its hands off the cells of 1.0 with the options of the tools' hook: it moves no
# cell, rebuilds no logic, removes no buffer and leaves the clock tree as it stands. Hold is
# repaired after setup, once the cells of 1.0 are back in place.
source [file join [file dirname [info script]] .. tools eco_repair.tcl]

proc repair_added_cells {hold_margin} {
    repair_timing -setup {*}$::eco_setup_options
    restore_base_cells "setup repair"
    repair_timing -hold -hold_margin $hold_margin {*}$::eco_hold_options
    restore_base_cells "hold repair"
}

# ROUTE
# Only the nets without wires are routed; the others keep their wires. The router can stop on a
# pin without an access point (DRT-1231) on a net that it names. The wires of exactly those nets
# are then taken up and the route is run again, so the nets routed anew stay few.
proc route_unrouted {stage} {
    set unrouted 0
    foreach net [[block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    set route_args [list -output_drc $::reports_dir/${stage}_drc.rpt -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer -verbose 1]
    set taken_up {}
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} {
            break
        }
        if {![string match *DRT-1231* $message] || $attempt > 5} {
            error $message
        }
        set named {}
        foreach word [regexp -all -inline {\S+} $message] {
            set net [[block] findNet [string trim $word {'",.;:()}]]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend named $net
            }
        }
        if {[llength $named] == 0} {
            error "eco: DRT-1231 names no net: $message"
        }
        foreach net $named {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend taken_up [$net getName]
        }
        puts "eco route: attempt $attempt stopped on DRT-1231, wires of [llength $named] named nets taken up"
    }
    set violations [detailed_route_num_drvs]
    set antenna_violations [check_antennas -report_file $::reports_dir/${stage}_antennas.txt]
    if {$antenna_violations} {
        error "$antenna_violations antenna violations after the ECO route"
    }
    set report [open $::reports_dir/${stage}.txt w]
    puts $report "nets without wires before the route $unrouted"
    puts $report "nets taken up on DRT-1231 [llength $taken_up]"
    foreach name $taken_up {
        puts $report "  $name"
    }
    puts $report "router violations $violations"
    close $report
    puts "eco route: $unrouted nets routed, [llength $taken_up] taken up on DRT-1231, $violations router violations"
}

proc insert_fillers {} {
    set filler_cells {}
    foreach vt $::vt_libraries {
        set tag [string map {VT ""} $vt]
        lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
    }
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
}
