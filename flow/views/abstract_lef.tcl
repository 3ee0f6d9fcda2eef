source [file join [file dirname [info script]] .. settings.tcl]

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

proc rect_line {box} {
    return "        RECT [join [lmap value $box {um $value}]] ;"
}

# Spans of the range from low to high that the intervals leave free
proc free_spans {low high intervals} {
    set spans {}
    set cursor $low
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval start end
        if {$start > $cursor} {
            lappend spans [list $cursor $start]
        }
        set cursor [expr {max($cursor, $end)}]
    }
    if {$cursor < $high} {
        lappend spans [list $cursor $high]
    }
    return $spans
}

# Rectangles that cover the box less the holes, built in bands along y. Bands that leave the same
# spans free are merged.
proc cover_in_bands {box holes} {
    lassign $box x0 y0 x1 y1
    set cuts [list $y0 $y1]
    foreach hole $holes {
        lappend cuts [lindex $hole 1] [lindex $hole 3]
    }
    set cuts [lsort -integer -unique $cuts]
    set rects {}
    set spans {}
    set start $y0
    foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
        set cut {}
        foreach hole $holes {
            if {[lindex $hole 1] < $high && [lindex $hole 3] > $low} {
                lappend cut [list [lindex $hole 0] [lindex $hole 2]]
            }
        }
        set band_spans [free_spans $x0 $x1 $cut]
        if {$band_spans ne $spans} {
            foreach span $spans {
                lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
            }
            set spans $band_spans
            set start $low
        }
    }
    foreach span $spans {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $y1]
    }
    return $rects
}

proc transpose {boxes} {
    return [lmap box $boxes {lassign $box a b c d; list $b $a $d $c}]
}

# Bands along y or along x, whichever gives fewer rectangles
proc cover {box holes} {
    set rows [cover_in_bands $box $holes]
    set columns [transpose [cover_in_bands [lindex [transpose [list $box]] 0] [transpose $holes]]]
    return [expr {[llength $columns] < [llength $rows] ? $columns : $rows}]
}

# SIGNAL PINS
# Each pin is written as placed, and the obstruction on its layer is cut around it by the layer's
# spacing, so that the top level can reach the pin from outside the die.
set pin_lines {}
set holes [dict create]
set signal_pins 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {[$net isSpecial]} {
        continue
    }
    set use [expr {[$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    incr signal_pins
    lappend pin_lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;" "    PORT"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend pin_lines "      LAYER [$layer getName] ;" [rect_line $rect]
            set space [$layer getSpacing]
            dict lappend holes [$layer getName] [list \
                [expr {max([$die xMin], [$box xMin] - $space)}] [expr {max([$die yMin], [$box yMin] - $space)}] \
                [expr {min([$die xMax], [$box xMax] + $space)}] [expr {min([$die yMax], [$box yMax] + $space)}]]
        }
    }
    lappend pin_lines "    END" "  END $name"
}

# SUPPLY PINS
# The M8 and M9 straps of each supply are its pin shapes, where the top level's grid lands.
set supply_lines {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    lappend supply_lines "  PIN $net_name" "    DIRECTION INOUT ;" "    USE [$net getSigType] ;" "    PORT"
    foreach layer_name {M8 M9} {
        lappend supply_lines "      LAYER $layer_name ;"
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend supply_lines [rect_line [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
    }
    lappend supply_lines "    END" "  END $net_name"
}

# M7 TRACKS KEPT FREE
# The floorplan blocks each reserved track with an obstruction of one wire width over the die
# height. The abstract leaves that wire and its spacing on both sides open, so the top level's bus
# wire on the track is clear of the block's obstruction.
set reserved [$tech findLayer $reserved_layer]
set reserved_space [$reserved getSpacing]
set free_tracks 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict lappend holes $reserved_layer [list [expr {[$box xMin] - $reserved_space}] [$die yMin] \
            [expr {[$box xMax] + $reserved_space}] [$die yMax]]
        incr free_tracks
    }
}
if {$free_tracks == 0} {
    error "no full-height $reserved_layer obstructions in the database, so no reserved tracks to keep open"
}

# OBSTRUCTIONS
set obstruction_lines {}
set obstruction_count 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
        continue
    }
    set layer_holes [expr {[dict exists $holes [$layer getName]] ? [dict get $holes [$layer getName]] : {}}]
    set rects [cover $die_box $layer_holes]
    lappend obstruction_lines "    LAYER [$layer getName] ;"
    foreach rect $rects {
        lappend obstruction_lines [string range [rect_line $rect] 2 end]
    }
    incr obstruction_count [llength $rects]
}

# LEF
set lef [open $::env(LEF_OUT) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN [um [expr {-[$die xMin]}]] [um [expr {-[$die yMin]}]] ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef [join $pin_lines \n]
puts $lef [join $supply_lines \n]
puts $lef "  OBS"
puts $lef [join $obstruction_lines \n]
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts "abstract: [um [$die dx]] x [um [$die dy]] um, $signal_pins signal pins,\
 $free_tracks $reserved_layer tracks open, $obstruction_count obstruction rectangles"
