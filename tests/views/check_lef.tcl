source [file join [file dirname [info script]] .. .. flow views libraries.tcl]

set failures 0
proc check {name passed detail} {
    puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {wide($x1 - $x0) * ($y1 - $y0)}]
}

proc box_of {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# ABSTRACT
# The abstract is read right after the technology, before any cell view.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $::env(LEF)} message]} {
    check lef_reads 0 $message
    exit 1
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    check lef_reads 0 "no macro $design in $::env(LEF)"
    exit 1
}

# LAYOUT
foreach vt $vt_libraries {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro [list $request_sram $scoreboard_sram] {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_box [box_of $die]

# OUTLINE
lassign [$master getOrigin] origin_x origin_y
check outline [expr {[$master getType] eq "BLOCK" && [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]
        && $origin_x == -[$die xMin] && $origin_y == -[$die yMin]}] \
    [format "class %s, size %.3f x %.3f um, origin %d %d; die %.3f x %.3f um" [$master getType] \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $origin_x $origin_y \
        [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

# SIGNAL PINS
proc mterm_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[box_of $box]]
        }
    }
    return [lsort $shapes]
}

set faults {}
set pin_holes {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend faults "$name missing"
        continue
    }
    set placed {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            lappend placed [list [$layer getName] {*}[box_of $box]]
            set space [$layer getSpacing]
            lappend pin_holes [list $name [$layer getName] [list [expr {[$box xMin] - $space}] \
                [expr {[$box yMin] - $space}] [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]]
        }
    }
    if {[mterm_shapes $mterm] ne [lsort $placed]} {
        lappend faults "$name at [mterm_shapes $mterm], DEF [lsort $placed]"
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        lappend faults "$name [$mterm getIoType], DEF [$bterm getIoType]"
    }
}
set extra {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$block findBTerm [$mterm getName]] eq "NULL"} {
        lappend extra [$mterm getName]
    }
}
check lef_pins [expr {[llength $faults] == 0 && [llength $extra] == 0 && $signal_pins > 0}] \
    [expr {[llength $faults] + [llength $extra] ? "[join [lrange $faults 0 4] {; }] [expr {[llength $extra] ? "not in the DEF: $extra" : ""}]" \
        : "$signal_pins signal pins, names, direction, layer and rectangles as in the DEF"}]

# SUPPLY PINS
set faults {}
foreach {net_name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        lappend faults "$net_name missing or not $use"
        continue
    }
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
                lappend straps [list [[$box getTechLayer] getName] {*}[box_of $box]]
            }
        }
    }
    if {[mterm_shapes $mterm] ne [lsort $straps] || [llength $straps] == 0} {
        lappend faults "$net_name has [llength [mterm_shapes $mterm]] shapes, [llength $straps] M8 and M9 straps in the DEF"
    }
    set supply_shapes($net_name) [llength $straps]
}
check supply_pins [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults {; }] : "VDD $supply_shapes(VDD) and VSS $supply_shapes(VSS) M8 and M9 straps as pin shapes"}]

# OBSTRUCTIONS
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [box_of $box]
}

# Every signal pin is clear of the obstruction on its layer by that layer's spacing.
set blocked {}
foreach hole $pin_holes {
    lassign $hole name layer region
    if {[dict exists $obstructions $layer]} {
        foreach box [dict get $obstructions $layer] {
            if {[overlaps $box $region]} {
                lappend blocked $name
                break
            }
        }
    }
}
check pins_reachable [expr {[llength $blocked] == 0}] \
    [expr {[llength $blocked] ? "obstructed: [lrange $blocked 0 9]" : "each pin clear of its layer's obstruction by the layer's spacing"}]

# M7 TRACKS KEPT FREE
# A reserved track is one that the DEF blocks over the whole die height. Its wire and the spacing on
# both sides must be free of the abstract's obstruction and of the layout's own metal.
set reserved [$tech findLayer $reserved_layer]
set half [expr {[$reserved getWidth] / 2}]
set space [$reserved getSpacing]
set reserved_x [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set reserved_x [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}

# The obstruction is reduced to the x spans that it covers, over any height and over the whole
# height, and each track is looked up in them.
proc merged_spans {boxes} {
    set spans {}
    foreach box [lsort -integer -index 0 $boxes] {
        lassign $box x0 y0 x1 y1
        if {[llength $spans] && $x0 <= [lindex $spans end 1]} {
            lset spans end 1 [expr {max($x1, [lindex $spans end 1])}]
        } else {
            lappend spans [list $x0 $x1]
        }
    }
    return $spans
}

proc span_at {spans x} {
    set index [lsearch -bisect -integer -index 0 $spans $x]
    return [expr {$index < 0 ? {} : [lindex $spans $index]}]
}

set m7_obstructions [expr {[dict exists $obstructions $reserved_layer] ? [dict get $obstructions $reserved_layer] : {}}]
set any_height [merged_spans $m7_obstructions]
set full_height [merged_spans [lmap box $m7_obstructions {
    if {[lindex $box 1] > [$die yMin] || [lindex $box 3] < [$die yMax]} continue
    set box
}]]
set open_boxes {}
set open 0
set closed 0
set wrong_phase 0
set uncovered 0
set index 0
foreach x [[$block findTrackGrid $reserved] getGridX] {
    set low [expr {$x - $half - $space}]
    set high [expr {$x + $half + $space}]
    if {[dict exists $reserved_x $x]} {
        lappend open_boxes [list $low [$die yMin] $high [$die yMax]]
        if {$index % $reserved_period != $reserved_phase} {
            incr wrong_phase
        }
        # The last span that starts before the strip's far edge must end at its near edge.
        set span [span_at $any_height [expr {$high - 1}]]
        if {$span ne {} && [lindex $span 1] > $low} {
            incr closed
        } else {
            incr open
        }
    } else {
        set span [span_at $full_height [expr {$x - $half}]]
        if {$span eq {} || [lindex $span 1] < $x + $half} {
            incr uncovered
        }
    }
    incr index
}

# The layout's own M7 metal: wires, landing pads and the M7 plates of vias
proc via_m7_box {shape layer} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        return {}
    }
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return {}
}

set centers [lsort -integer [dict keys $reserved_x]]
set reach [expr {$half + $space}]
set near_layers [list [$reserved getLowerLayer] $reserved [$reserved getUpperLayer]]
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set intruders {}
foreach net [$block getNets] {
    set shapes {}
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $reserved} {
                    lappend shapes [box_of $box]
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                if {[$path_shape cget -layer] ni $near_layers} {
                    continue
                }
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set box [via_m7_box $shape $reserved]
                    if {$box ne {}} {
                        lappend shapes $box
                    }
                } elseif {[$path_shape cget -layer] eq $reserved} {
                    lappend shapes [box_of $shape]
                }
            }
        }
    }
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set below [lsearch -bisect -integer $centers [expr {$x0 - $reach}]]
        set next [lindex $centers [expr {$below + 1}]]
        if {$next ne {} && $next - $reach < $x1} {
            lappend intruders [$net getName]
        }
    }
}
check m7_open [expr {$open > 0 && $closed == 0 && $wrong_phase == 0 && $uncovered == 0 && [llength $intruders] == 0}] \
    "$open of [dict size $reserved_x] reserved tracks open, $closed obstructed, $wrong_phase off the period,\
 $uncovered other tracks not obstructed, [llength [lsort -unique $intruders]] nets with metal in the open strips"

# Each layer up to the top signal layer is obstructed over the whole die less the pin and track
# openings. The rectangles are disjoint, so their areas add up.
set faults {}
set layer_count 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
        continue
    }
    incr layer_count
    set name [$layer getName]
    if {![dict exists $obstructions $name]} {
        lappend faults "$name none"
        continue
    }
    set openings 0
    foreach hole $pin_holes {
        lassign $hole pin layer_name region
        if {$layer_name eq $name} {
            lassign $region x0 y0 x1 y1
            set openings [expr {$openings + [area [list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
                [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]]}]
        }
    }
    if {$name eq $reserved_layer} {
        foreach strip $open_boxes {
            lassign $strip x0 y0 x1 y1
            set openings [expr {$openings + [area [list [expr {max($x0, [$die xMin])}] $y0 [expr {min($x1, [$die xMax])}] $y1]]}]
        }
    }
    set covered 0
    foreach box [dict get $obstructions $name] {
        set covered [expr {$covered + [area $box]}]
    }
    if {$covered != [area $die_box] - $openings} {
        lappend faults [format "%s covers %.1f um2 of %.1f" $name [expr {$covered / 1e6}] [expr {([area $die_box] - $openings) / 1e6}]]
    }
}
check obstructions [expr {[llength $faults] == 0 && $layer_count == 7}] \
    [expr {[llength $faults] ? [join $faults {; }] : "$layer_count layers, whole die but the pin and track openings"}]

if {$failures} {
    puts "$failures LEF check(s) failed"
    exit 1
}
