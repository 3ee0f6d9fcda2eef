source [file join [file dirname [info script]] .. settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

set stage_db $::env(STAGE_DB)
set reports_dir $::env(REPORTS_DIR)
set stage [file rootname [file tail $stage_db]]
if {![file isfile $stage_db] || [file size $stage_db] == 0} {
    error "congestion map: missing or empty stage database $stage_db"
}
file mkdir $reports_dir
set_thread_count $::env(THREADS)

read_db $stage_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# GLOBAL ROUTES
# The guides that the global route stage saves are the only routes a stage database keeps. A stage
# before it has none, and the map would show an empty die, so the script stops there.
set routed_nets 0
set guide_count 0
foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[llength $guides]} {
        incr routed_nets
        incr guide_count [llength $guides]
    }
}
if {$routed_nets == 0} {
    error "congestion map: $stage_db has no global routes (no net has route guides), run it on\
        7_global_route or a later stage"
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion map: $stage_db has route guides but no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

set segments_path $reports_dir/congestion_$stage.segments
write_global_route_segments $segments_path
if {![file isfile $segments_path] || [file size $segments_path] == 0} {
    error "congestion map: write_global_route_segments wrote nothing for $stage_db"
}

# DERATING
# The derating lives only in the global route script, so it is read from there.
set script [open [file join [file dirname [info script]] .. global_route.tcl]]
set adjustments [dict create]
foreach {match layer value} [regexp -all -inline -line {^\s*set_global_routing_layer_adjustment\s+(\S+)\s+(\S+)} [read $script]] {
    dict set adjustments $layer $value
}
close $script

# ROUTING LAYERS
set layers {}
set inside 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$layer getName] eq $min_routing_layer} {
        set inside 1
    }
    if {$inside} {
        lappend layers $layer
    }
    if {[$layer getName] eq $max_routing_layer} {
        break
    }
}
set layer_names [lmap layer $layers {$layer getName}]
foreach name $layer_names {
    if {![dict exists $adjustments $name]} {
        error "congestion map: flow/global_route.tcl sets no adjustment for $name"
    }
}

set out [open $reports_dir/congestion_$stage.geometry w]
puts $out "stage $stage"
puts $out "database [file normalize $stage_db]"
puts $out "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $out "gcell_x $grid_x"
puts $out "gcell_y $grid_y"
puts $out "routed_nets $routed_nets"
puts $out "guides $guide_count"

# Tracks across the preferred direction: y of the horizontal layers, x of the vertical ones
foreach layer $layers {
    set name [$layer getName]
    set direction [$layer getDirection]
    puts $out "layer $name $direction [$layer getWidth] [$layer getSpacing] [dict get $adjustments $name]"
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
        error "congestion map: no track grid on $name"
    }
    if {$direction eq "HORIZONTAL"} {
        puts $out "tracks $name [$tracks getGridY]"
    } else {
        puts $out "tracks $name [$tracks getGridX]"
    }
}

# Guide length per layer in gcell edges, to check the segments against
set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set guide_edges [dict create]
foreach name $layer_names {
    dict set guide_edges $name 0
}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set name [$layer getName]
        if {$name ni $layer_names} {
            continue
        }
        set box [$guide getBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set cells [expr {round(double([$box dx]) / $pitch_x)}]
        } else {
            set cells [expr {round(double([$box dy]) / $pitch_y)}]
        }
        dict incr guide_edges $name [expr {$cells - 1}]
    }
}
dict for {name edges} $guide_edges {
    puts $out "guide_edges $name $edges"
}

# MACROS
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $request_sram} {
        if {![regexp $bank_pattern $name -> bank]} {
            error "congestion map: no bank number in $name"
        }
        set role request
    } elseif {$master eq $scoreboard_sram} {
        set role scoreboard
        set bank -
    } else {
        set role other
        set bank -
    }
    set box [$inst getBBox]
    puts $out "macro $role $bank [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $master $name"
}

# BLOCKAGES
# Macro obstructions and pins, special wiring with the metal of its vias, and routing obstructions,
# on the signal layers only.
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    set shapes [[$inst getMaster] getObstructions]
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend shapes {*}[$mpin getGeometry]
        }
    }
    foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layer_names} {
            continue
        }
        set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $rect
        puts $out "block [$layer getName] macro [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [$box getTechLayer]
                if {[$layer getName] in $layer_names} {
                    puts $out "block [$layer getName] special [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            foreach via_box [$via getBoxes] {
                set layer [$via_box getTechLayer]
                if {[$layer getType] ne "ROUTING" || [$layer getName] ni $layer_names} {
                    continue
                }
                puts $out "block [$layer getName] special [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}]\
                    [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]"
            }
        }
    }
}

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $layer_names} {
        puts $out "block [$layer getName] obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out

puts "congestion map: $routed_nets nets with $guide_count guides in $stage_db"
puts "congestion map: $reports_dir/congestion_$stage.geometry, $segments_path"
