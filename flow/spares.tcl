# SPARE CELLS
# A build whose settings give a spare group gets copies of it over the standard-cell area after
# global placement. Each spare is placed FIRM on a legal site, so that the legalizer places the
# logic around it, and its inputs hang on the group's low tie. The flop's clock pin goes on clk and
# is given its leaf by the tree builder. Combinational spares and the ties are dont_touch, the flop
# is not, because a dont_touch sink stops the tree builder.

proc spare_groups_planned {} {
    return [expr {[info exists ::spare_group] && [llength $::spare_group] > 0}]
}

proc spare_list_path {} {
    return [file join $::results_dir spares.tsv]
}

# Standard-cell area of the placed cells in each bin of the spare grid, taps and macros aside
proc spare_bin_area {pitch} {
    set core [[block] getCoreArea]
    set bins [dict create]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set column [expr {int(([$box xCenter] - [$core xMin]) / [dbu $pitch])}]
        set row [expr {int(([$box yCenter] - [$core yMin]) / [dbu $pitch])}]
        dict incr bins "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
    }
    return $bins
}

# The rule that gives each bin its groups: by bin (one wherever logic is), or by logic area
proc spare_rule {} {
    return [expr {[info exists ::spare_rule] ? $::spare_rule : "bin"}]
}

# Area-weighted centroid of the placed cells of each bin, of the whole bin and of its west and east
# halves, as {x y} in database units under the keys all, west and east
proc spare_bin_centroids {pitch} {
    set core [[block] getCoreArea]
    set pitch [dbu $pitch]
    set sums [dict create]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set column [expr {int(([$box xCenter] - [$core xMin]) / $pitch)}]
        set row [expr {int(([$box yCenter] - [$core yMin]) / $pitch)}]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set half [expr {[$box xCenter] < [$core xMin] + ($column + 0.5) * $pitch ? "west" : "east"}]

        foreach part [list all $half] {
            set key [list $column $row $part]
            set sum [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0.0 0.0 0.0}}]
            lassign $sum a sx sy
            dict set sums $key [list [expr {$a + $area}] [expr {$sx + $area * [$box xCenter]}] \
                [expr {$sy + $area * [$box yCenter]}]]
        }
    }
    set centroids [dict create]
    dict for {key sum} $sums {
        lassign $key column row part
        lassign $sum a sx sy
        dict set centroids "$column $row" $part [list [expr {round($sx / $a)}] [expr {round($sy / $a)}]]
    }
    # A half with no cells takes the centroid of the whole bin.
    dict for {bin parts} $centroids {
        foreach part {west east} {
            if {![dict exists $parts $part]} {
                dict set centroids $bin $part [dict get $parts all]
            }
        }
    }
    return $centroids
}

# Largest Manhattan distance, in um, from the centre of any placed logic cell to the centre of its
# nearest spare group
proc spare_reach {} {
    set centres {}
    foreach inst [[block] getInsts] {
        if {[string match spare_*_tie_lo [$inst getName]]} {
            set box [$inst getBBox]
            lappend centres [list [$box xCenter] [$box yCenter]]
        }
    }
    set worst 0
    set worst_name {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set nearest {}
        foreach centre $centres {
            set d [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$nearest eq {} || $d < $nearest} {
                set nearest $d
            }
        }
        if {$nearest ne {} && $nearest > $worst} {
            set worst $nearest
            set worst_name [$inst getName]
        }
    }
    return [list [microns $worst] $worst_name]
}

# Sites taken by fixed cells, as intervals in database units under each row's y
proc spare_row_obstacles {} {
    set taken [dict create]
    set height [[[lindex [[block] getRows] 0] getSite] getHeight]
    foreach inst [[block] getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set core_y [[[block] getCoreArea] yMin]
        set y [expr {$core_y + (([$box yMin] - $core_y) / $height) * $height}]
        for {} {$y < [$box yMax]} {incr y $height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
    return $taken
}

# The free start on a row nearest to x for a run of the given width, or {} where there is none
proc spare_free_start {row x width taken} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {$x - $width / 2}]
    set first [expr {max(0, ($x - [$box xMin]) / $site)}]
    set last_start [expr {([$box xMax] - $width - [$box xMin]) / $site}]
    if {$last_start < 0} {
        return {}
    }
    set first [expr {min($first, $last_start)}]
    set key [$box yMin]
    set intervals [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}]
    for {set step 0} {$step <= $last_start} {incr step} {
        foreach k [list [expr {$first + $step}] [expr {$first - $step}]] {
            if {$k < 0 || $k > $last_start} {
                continue
            }
            set start [expr {[$box xMin] + $k * $site}]
            set clear 1
            foreach interval $intervals {
                if {$start < [lindex $interval 1] && $start + $width > [lindex $interval 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $start
            }
        }
    }
    return {}
}

proc place_spare_groups {} {
    global spare_group spare_pitch spare_dense_ratio

    set core [[block] getCoreArea]
    set db [ord::get_db]
    set width 0
    foreach {kind cell} $spare_group {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spare cells: no master $cell"
        }
        incr width [$master getWidth]
    }

    # GRID
    # One group at the centre of each bin that holds logic, and a second in each bin whose cell
    # area is more than spare_dense_ratio times the mean of those bins.
    set bins [spare_bin_area $spare_pitch]
    set total 0
    dict for {bin area} $bins {
        incr total $area
    }
    set mean [expr {double($total) / [dict size $bins]}]
    set targets {}
    if {[spare_rule] eq "area"} {
        # By logic area: a bin under spare_sparse_ratio of the mean gets no group, since its few
        # cells lie within reach of a neighbour's, and each group aims at the centroid of its bin's
        # cells, a dense bin's two at the centroids of its west and east halves.
        set centroids [spare_bin_centroids $spare_pitch]
        foreach bin [lsort -dictionary [dict keys $bins]] {
            lassign $bin column row
            set x0 [expr {[$core xMin] + $column * [dbu $spare_pitch]}]
            set y0 [expr {[$core yMin] + $row * [dbu $spare_pitch]}]
            set area [dict get $bins $bin]
            if {$area < $::spare_sparse_ratio * $mean} {
                continue
            }
            if {$area > $spare_dense_ratio * $mean} {
                set halves [list [dict get $centroids $bin west] [dict get $centroids $bin east]]
            } else {
                set halves [list [dict get $centroids $bin all]]
            }
            foreach point $halves {
                lassign $point cx cy
                lappend targets [list $x0 $y0 [expr {double($cx - $x0) / [dbu $spare_pitch]}] \
                    [expr {double($cy - $y0) / [dbu $spare_pitch]}]]
            }
        }
        # Any logic cell still beyond spare_reach_max of every target, less spare_reach_slack for the
        # group's shift to a free row, gets a group aimed at itself, the farthest first, so that the
        # reach holds by construction.
        set reach [dbu [expr {$::spare_reach_max - $::spare_reach_slack}]]
        set cells {}
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
                set box [$inst getBBox]
                lappend cells [list [$box xCenter] [$box yCenter]]
            }
        }
        while {1} {
            set points [lmap target $targets {
                lassign $target tx0 ty0 fx fy
                list [expr {$tx0 + $fx * [dbu $spare_pitch]}] [expr {$ty0 + $fy * [dbu $spare_pitch]}]
            }]
            set far 0
            set far_cell {}
            foreach cell $cells {
                lassign $cell x y
                set nearest {}
                foreach point $points {
                    set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                    if {$nearest eq {} || $d < $nearest} {
                        set nearest $d
                    }
                }
                if {$nearest > $far} {
                    set far $nearest
                    set far_cell $cell
                }
            }
            if {$far <= $reach} {
                break
            }
            lassign $far_cell x y
            set column [expr {int(($x - [$core xMin]) / [dbu $spare_pitch])}]
            set row [expr {int(($y - [$core yMin]) / [dbu $spare_pitch])}]
            set x0 [expr {[$core xMin] + $column * [dbu $spare_pitch]}]
            set y0 [expr {[$core yMin] + $row * [dbu $spare_pitch]}]
            lappend targets [list $x0 $y0 [expr {double($x - $x0) / [dbu $spare_pitch]}] \
                [expr {double($y - $y0) / [dbu $spare_pitch]}]]
            puts [format "spare cells: bin %d %d gets one more group, a cell there lies %.1f um from the others" \
                $column $row [microns [expr {round($far)}]]]
        }
    } else {
        foreach bin [lsort -dictionary [dict keys $bins]] {
            lassign $bin column row
            set x0 [expr {[$core xMin] + $column * [dbu $spare_pitch]}]
            set y0 [expr {[$core yMin] + $row * [dbu $spare_pitch]}]
            set area [dict get $bins $bin]
            if {$area > $spare_dense_ratio * $mean} {
                lappend targets [list $x0 $y0 0.25 0.25] [list $x0 $y0 0.75 0.75]
            } else {
                lappend targets [list $x0 $y0 0.5 0.5]
            }
        }
    }

    # PLACEMENT
    set taken [spare_row_obstacles]
    set rows [[block] getRows]
    set group 0
    set skipped 0
    foreach target $targets {
        lassign $target x0 y0 fx fy
        set x [expr {$x0 + int($fx * [dbu $spare_pitch])}]
        set y [expr {$y0 + int($fy * [dbu $spare_pitch])}]
        set best {}
        set pitch [dbu $spare_pitch]
        foreach row $rows {
            set row_y [[$row getBBox] yMin]
            if {$row_y < $y0 || $row_y >= $y0 + $pitch} {
                continue
            }
            set start [spare_free_start $row $x $width $taken]
            if {$start eq {} || $start < $x0 || $start >= $x0 + $pitch} {
                continue
            }
            set distance [expr {abs([[$row getBBox] yCenter] - $y) + abs($start + $width / 2 - $x)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $row $start]
            }
        }
        # A bin whose rows are all taken, as beside a macro, takes the nearest free run outside it.
        if {$best eq {}} {
            foreach row $rows {
                set start [spare_free_start $row $x $width $taken]
                if {$start eq {}} {
                    continue
                }
                set distance [expr {abs([[$row getBBox] yCenter] - $y) + abs($start + $width / 2 - $x)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $row $start]
                }
            }
            if {$best ne {}} {
                puts [format "spare cells: group %d outside its bin, %.1f um from its target" $group \
                    [microns [lindex $best 0]]]
            }
        }
        if {$best eq {}} {
            incr skipped
            continue
        }
        lassign $best distance row start
        dict lappend taken [[$row getBBox] yMin] [list $start [expr {$start + $width}]]

        set prefix [format "spare_%03d" $group]
        set tie_net [odb::dbNet_create [block] ${prefix}_low]
        set x $start
        foreach {kind cell} $spare_group {
            set inst [odb::dbInst_create [block] [$db findMaster $cell] ${prefix}_$kind]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$kind eq "tie_lo" && $pin eq "L"} {
                    $iterm connect $tie_net
                } elseif {$pin eq "CLK"} {
                    $iterm connect [[[block] findBTerm clk] getNet]
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
        }
        incr group
    }
    if {$skipped > 0} {
        error "spare cells: $skipped of [llength $targets] groups found no free row"
    }
    odb::dbBoolProperty_create [block] spares_placed 1
    global_connect
    mark_spares
    write_spare_list
    puts "spare cells: $group groups of [expr {[llength $spare_group] / 2}] cells, [format %.1f [microns $width]] um each"
    if {[spare_rule] eq "area"} {
        lassign [spare_reach] reach farthest
        puts [format "spare cells: the farthest logic cell, %s, is %.1f um from a group" $farthest $reach]
        if {$reach > $::spare_reach_max} {
            error [format "spare cells: %s is %.1f um from a group, beyond %.1f um" $farthest $reach $::spare_reach_max]
        }
    }
}

# dont_touch on the combinational spares, the ties and their nets, never on the flop
proc mark_spares {} {
    foreach inst [[block] getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus FIRM
        }
        set cell [get_cells [$inst getName]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            unset_dont_touch $cell
        } else {
            set_dont_touch $cell
        }
    }
    foreach net [[block] getNets] {
        if {[string match spare_* [$net getName]]} {
            set_dont_touch [get_nets [$net getName]]
        }
    }
}

# One line a pin, so that the later stages can hold each spare to it
proc write_spare_list {} {
    set list [open [spare_list_path] w]
    puts $list "instance\tcell\tx\ty\torient\tpin\tnet"
    foreach inst [lsort -dictionary [lmap inst [[block] getInsts] {
            expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
        set inst [[block] findInst $inst]
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set net_name clock
            }
            puts $list [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
                [[$iterm getMTerm] getName] $net_name] \t]
        }
    }
    close $list
}

# CHECK AFTER EACH STAGE
# The repairs have moved and resized dont_touch cells before, so every stage after the spares'
# own holds each one to the list that placed it: present, same cell, same place, inputs on the
# group's tie, outputs open and the flop on a clock net. Lost attributes are set again.
proc check_spares {stage} {
    set path [spare_list_path]
    if {![file exists $path]} {
        error "spare cells: $path is missing"
    }
    mark_spares
    set faults {}
    set list [open $path]
    gets $list
    set seen [dict create]
    while {[gets $list line] >= 0} {
        lassign [split $line \t] name cell x y orient pin net_name
        dict set seen $name 1
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is missing"
            continue
        }
        if {[[$inst getMaster] getName] ne $cell} {
            lappend faults "$name is [[$inst getMaster] getName], planned $cell"
        }
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            lappend faults "$name stands at [$inst getLocation] [$inst getOrient], planned $x $y $orient"
        }
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net_name eq "clock"} {
            if {$net eq "NULL" || ![sta::is_clock [get_pins $name/$pin]]} {
                lappend faults "$name/$pin is not on a clock"
            }
        } elseif {$net_name eq "-"} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend faults "$name/$pin drives [$net getName]"
            }
        } elseif {$net eq "NULL" || [$net getName] ne $net_name} {
            lappend faults "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], planned $net_name"
        }
    }
    close $list

    # Nothing else may join a tie net, and no spare may come from elsewhere.
    foreach net [[block] getNets] {
        if {![string match spare_* [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![string match spare_* [[$iterm getInst] getName]]} {
                lappend faults "[$net getName] reaches [[$iterm getInst] getName]"
            }
        }
    }
    foreach inst [[block] getInsts] {
        if {[string match spare_* [$inst getName]] && ![dict exists $seen [$inst getName]]} {
            lappend faults "[$inst getName] is not in the list"
        }
    }
    if {[llength $faults] > 0} {
        error "spare cells after $stage:\n[join $faults \n]"
    }
    puts "spare cells: [dict size $seen] spares as placed after $stage"
}
