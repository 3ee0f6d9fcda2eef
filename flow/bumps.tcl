# BUMP FEEDS
# Each pad of a net feeds the M9 straps of that net that run under it, one point every
# bump_feed_step. The origin is any pad site of the net's array in block coordinates, so the
# array can stand at any offset from the block. A pad over the die edge feeds only the points
# that fall on its straps.
proc bump_feeds {net_name origin} {
    set feed_half [expr {$::bump_pad / 2}]
    set die [[ord::get_db_block] getDieArea]
    set die_width [ord::dbu_to_microns [$die xMax]]
    set die_height [ord::dbu_to_microns [$die yMax]]

    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
    set straps [lsort -unique $straps]

    lassign $origin x0 y0
    set first_x [expr {$x0 - $::bump_pitch * floor(($x0 + $feed_half) / $::bump_pitch)}]
    set first_y [expr {$y0 - $::bump_pitch * floor(($y0 + $feed_half) / $::bump_pitch)}]
    set points {}
    for {set pad_x $first_x} {$pad_x - $feed_half < $die_width} {set pad_x [expr {$pad_x + $::bump_pitch}]} {
        for {set pad_y $first_y} {$pad_y - $feed_half < $die_height} {set pad_y [expr {$pad_y + $::bump_pitch}]} {
            foreach strap $straps {
                lassign $strap x low high
                if {abs($x - $pad_x) > $feed_half} {
                    continue
                }
                for {set y [expr {$pad_y - $feed_half}]} {$y <= $pad_y + $feed_half} {set y [expr {$y + $::bump_feed_step}]} {
                    if {$y >= $low && $y <= $high} {
                        lappend points [list $x $y]
                    }
                }
            }
        }
    }
    return $points
}

# Source file of analyze_power_grid -vsrc
proc write_bump_feeds {path points voltage} {
    set feeds [open $path w]
    foreach point $points {
        puts $feeds [format "%.3f, %.3f, %.3f, %.3f" {*}$point $::m9_width $voltage]
    }
    close $feeds
}

# Sources of the sign-off, feeds a dict of net and points
proc write_power_sources {path header feeds} {
    set sources [open $path w]
    foreach line $header {
        puts $sources "# $line"
    }
    puts $sources "\[power\]"
    dict for {net_name points} $feeds {
        puts $sources "sources.$net_name = \["
        foreach point $points {
            puts $sources [format "    \[\"M9\", %.3f, %.3f\]," {*}$point]
        }
        puts $sources "\]"
    }
    close $sources
}
