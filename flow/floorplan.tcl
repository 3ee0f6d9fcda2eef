source [file join [file dirname [info script]] common.tcl]

# OUTLINE
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# M2 has seven tracks in each row of 0.27 um.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# MACROS
# Banks 0 to 7 lie along the north edge and 8 to 15 along the south edge, two per facing pair. The
# west macro of a pair is mirrored so that both pin edges face the channel between them.
proc snap {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc master_size {cell} {
    set master [[[block] findInst [get_full_name $cell]] getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

set banks [dict create]
foreach cell [get_cells -filter "ref_name == $request_sram" *] {
    if {![regexp $bank_pattern [get_full_name $cell] -> bank]} {
        error "no bank number in [get_full_name $cell]"
    }
    dict set banks $bank [get_full_name $cell]
}
if {[dict size $banks] != 16} {
    error "expected 16 request SRAMs, found [dict size $banks]"
}
lassign [master_size [get_cells [dict get $banks 0]]] request_width request_height

# The macros' signal pins sit 0.012 um above a multiple of 0.048 um from their origin, so a macro's
# y must be a multiple of 0.048 um to put its pins on the M4 tracks.
set north_y [snap_down [expr {$core_y1 - $request_height}] 0.0 $m4_pitch]
set south_y [snap_up $core_y0 0.0 $m4_pitch]
set cursor [expr {$core_x0 + $west_zone}]
for {set pair 0} {$pair < 4} {incr pair} {
    set west_x [snap_up $cursor $core_x0 $site_width]
    set east_x [snap_up [expr {$west_x + $request_width + $request_channel}] $core_x0 $site_width]
    set cursor [expr {$east_x + $request_width + $pair_gap}]
    foreach {row y} [list 0 $north_y 8 $south_y] {
        set west_bank [expr {$row + 2 * $pair}]
        set east_bank [expr {$west_bank + 1}]
        place_macro -macro_name [dict get $banks $west_bank] -location [list $west_x $y] -orientation MY -exact
        place_macro -macro_name [dict get $banks $east_bank] -location [list $east_x $y] -orientation R0 -exact
    }
}

# The scoreboard pair faces across its own channel at the east end of the middle band, between the
# completion pins to the south and the release pins to the north (facing), or stands one over the
# other on the east edge (stacked).
set scoreboard [lsort [lmap cell [get_cells -filter "ref_name == $scoreboard_sram" *] {get_full_name $cell}]]
if {[llength $scoreboard] != 2} {
    error "expected 2 scoreboard SRAMs, found [llength $scoreboard]"
}
lassign [master_size [get_cells [lindex $scoreboard 0]]] scoreboard_width scoreboard_height
set scoreboard_y [snap [expr {($core_y0 + $core_y1 - $scoreboard_height) / 2}] 0.0 $m4_pitch]
# The east macro is placed 0.046 um past an M5 track, as the mirrored one is, so that its pin column
# clears its own M4 supply pins when the router drops vias onto it.
set east_x [snap_down [expr {$core_x1 - $east_margin - $scoreboard_width}] $m5_pin_offset $m4_pitch]
if {$scoreboard_arrangement eq "facing"} {
    set west_x [snap_down [expr {$east_x - $scoreboard_channel - $scoreboard_width}] $core_x0 $site_width]
    place_macro -macro_name [lindex $scoreboard 0] -location [list $west_x $scoreboard_y] -orientation MY -exact
    place_macro -macro_name [lindex $scoreboard 1] -location [list $east_x $scoreboard_y] -orientation R0 -exact
} elseif {$scoreboard_arrangement eq "stacked"} {
    # A narrower die stands the pair one over the other on the east edge, both pins facing west
    # to the scoreboard logic, the first macro to the south near the completion pins. A core M5
    # strap pair half a micron west of the pin column left the router no room to drop vias onto
    # the pins (420 shorts on M4), so the column steps west until no core strap lies within the
    # clearance of it on either side.
    while {1} {
        set blocked 0
        foreach strap_x [list [expr {$core_x0 + $m5_offset}] [expr {$core_x0 + $m5_offset + $m5_width + $m5_spacing}]] {
            set offset [expr {fmod(fmod($east_x - $strap_x, $m5_pitch) + $m5_pitch, $m5_pitch)}]
            set margin [expr {$scoreboard_strap_clearance + $m5_width / 2}]
            if {$offset < $margin || $m5_pitch - $offset < $margin} {
                set blocked 1
            }
        }
        if {!$blocked} {
            break
        }
        set east_x [expr {$east_x - $m4_pitch}]
    }
    set south_y [snap_down [expr {($core_y0 + $core_y1) / 2 - $scoreboard_height - $scoreboard_gap / 2}] 0.0 $m4_pitch]
    set north_y [snap_up [expr {$south_y + $scoreboard_height + $scoreboard_gap}] 0.0 $m4_pitch]
    place_macro -macro_name [lindex $scoreboard 0] -location [list $east_x $south_y] -orientation R0 -exact
    place_macro -macro_name [lindex $scoreboard 1] -location [list $east_x $north_y] -orientation R0 -exact
} else {
    error "scoreboard_arrangement is $scoreboard_arrangement, not facing or stacked"
}

# Each macro must lie inside the core, on the manufacturing grid and clear of the others.
set core [[block] getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
    if {[$inst isBlock]} {
        $inst setPlacementStatus FIRM
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
            || [$box yMax] > [$core yMax]} {
        error "[$macro getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$macro getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
                && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            error "[$macro getName] overlaps [$other getName]"
        }
    }
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# A build that takes another's slot copies every signal pin's shapes from that build's routed DEF.
# Otherwise scan pins go in pairs down the west edge, chain 16 of reg_clk in the middle beside the
# register port, and the stitch later gives each chain the band of flops level with its pins.
if {$pin_source_def ne ""} {
    set source [open $pin_source_def]
    set text [read $source]
    close $source
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != [[block] getDbUnitsPerMicron]} {
        error "the units of $pin_source_def are not this database's"
    }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
        error "no PINS section in $pin_source_def"
    }
    set copied 0
    foreach entry [regexp -all -inline {\n\s*- [^\n]*(?:\n\s*\+[^\n]*)*} $pins_text] {
        if {![regexp {^\s*- (\S+) \+ NET} $entry -> name] || [regexp {USE (POWER|GROUND)} $entry]} {
            continue
        }
        if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> status origin_x origin_y]} {
            error "pin $name of $pin_source_def has no placement in orientation N"
        }
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin $name of $pin_source_def is not a port of this design"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        set shapes [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
        if {![llength $shapes]} {
            error "pin $name of $pin_source_def has no shape"
        }
        foreach {match layer x0 y0 x1 y1} $shapes {
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$origin_x + $x0}] \
                [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]
        }
        $bpin setPlacementStatus [string map {PLACED PLACED FIXED FIRM} $status]
        incr copied
    }
    set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [[block] getBTerms] {$bterm getSigType}] \
        {POWER|GROUND}]]
    if {$copied != $signal_ports} {
        error "copied $copied pins from $pin_source_def for $signal_ports signal ports"
    }
    puts "pins: $copied copied from $pin_source_def"
} elseif {$pin_scale_def ne ""} {
    # A smaller outline keeps every signal pin on the edge and in the order of that build's routed
    # DEF. Pins that stand within pin_run_gap of each other form a run, which keeps its own spacing;
    # the centre of each run is scaled with the edge and snapped to the pin layer's tracks. A run
    # that would come closer to the one before it than the closest pins of the source is pushed on.
    set source [open $pin_scale_def]
    set text [read $source]
    close $source
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != [[block] getDbUnitsPerMicron]} {
        error "the units of $pin_scale_def are not this database's"
    }
    if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> source_width source_height]} {
        error "no DIEAREA from the origin in $pin_scale_def"
    }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
        error "no PINS section in $pin_scale_def"
    }
    set die [[block] getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    set edges [dict create]
    foreach entry [regexp -all -inline {\n\s*- [^\n]*(?:\n\s*\+[^\n]*)*} $pins_text] {
        if {![regexp {^\s*- (\S+) \+ NET} $entry -> name] || [regexp {USE (POWER|GROUND)} $entry]} {
            continue
        }
        if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> status origin_x origin_y]} {
            error "pin $name of $pin_scale_def has no placement in orientation N"
        }
        set shapes [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
        if {![llength $shapes]} {
            error "pin $name of $pin_scale_def has no shape"
        }
        set gaps [list $origin_y bottom [expr {$source_height - $origin_y}] top $origin_x left \
            [expr {$source_width - $origin_x}] right]
        set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
        set along [expr {$edge in {top bottom} ? $origin_x : $origin_y}]
        dict lappend edges $edge [list $along $name $status $origin_x $origin_y $shapes]
    }
    set placed 0
    foreach edge [lsort [dict keys $edges]] {
        set pins [lsort -integer -index 0 [dict get $edges $edge]]
        if {$edge in {top bottom}} {
            set scale [expr {double($width) / $source_width}]
            set length $width
            set layer $vertical_pin_layer
        } else {
            set scale [expr {double($height) / $source_height}]
            set length $height
            set layer $horizontal_pin_layer
        }
        set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        set track_pitch [expr {$edge in {top bottom} ? [lindex [$grid getGridPatternX 0] 2] : [lindex [$grid getGridPatternY 0] 2]}]
        set track_origin [expr {$edge in {top bottom} ? [lindex [$grid getGridPatternX 0] 0] : [lindex [$grid getGridPatternY 0] 0]}]
        # closest pins of the source on this edge, and its runs
        set closest {}
        set runs {}
        set run {}
        set previous {}
        foreach pin $pins {
            set along [lindex $pin 0]
            if {$previous ne {}} {
                set gap [expr {$along - $previous}]
                if {$closest eq {} || $gap < $closest} {
                    set closest $gap
                }
                if {$gap > [dbu $pin_run_gap]} {
                    lappend runs $run
                    set run {}
                }
            }
            lappend run $pin
            set previous $along
        }
        lappend runs $run
        if {$closest ne {} && ($closest <= 0 || $closest % $track_pitch)} {
            error "pins on the $edge edge of $pin_scale_def stand $closest apart, not on whole $layer tracks"
        }
        set last_end {}
        foreach run $runs {
            set first [lindex $run 0 0]
            set span [expr {[lindex $run end 0] - $first}]
            set start [expr {round(($first + $span / 2.0) * $scale - $span / 2.0)}]
            set start [expr {$track_origin + round(double($start - $track_origin) / $track_pitch) * $track_pitch}]
            if {$last_end ne {} && $start < $last_end + $closest} {
                set start [expr {$last_end + $closest}]
                puts "pins: the run from [lindex $run 0 1] on the $edge edge is pushed to [microns $start] um"
            }
            foreach pin $run {
                lassign $pin along name status origin_x origin_y shapes
                set new_along [expr {$start + $along - $first}]
                switch $edge {
                    bottom { set x $new_along; set y $origin_y }
                    top { set x $new_along; set y [expr {$height - ($source_height - $origin_y)}] }
                    left { set x $origin_x; set y $new_along }
                    right { set x [expr {$width - ($source_width - $origin_x)}]; set y $new_along }
                }
                set bterm [[block] findBTerm $name]
                if {$bterm eq "NULL"} {
                    error "pin $name of $pin_scale_def is not a port of this design"
                }
                foreach bpin [$bterm getBPins] {
                    odb::dbBPin_destroy $bpin
                }
                set bpin [odb::dbBPin_create $bterm]
                foreach {match shape_layer x0 y0 x1 y1} $shapes {
                    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $shape_layer] [expr {$x + $x0}] \
                        [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
                }
                $bpin setPlacementStatus [string map {PLACED PLACED FIXED FIRM} $status]
                incr placed
            }
            set last_end [expr {$start + $span}]
            if {$start < 0 || $last_end > $length} {
                error "pins on the $edge edge run past the die from [lindex $run 0 1]"
            }
        }
        puts [format "pins: %d on the %s edge in %d runs, scaled by %.4f" [llength $pins] $edge [llength $runs] $scale]
    }
    set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [[block] getBTerms] {$bterm getSigType}] \
        {POWER|GROUND}]]
    if {$placed != $signal_ports} {
        error "scaled $placed pins from $pin_scale_def for $signal_ports signal ports"
    }
} else {
    set scan_slots [list 0 1 2 3 4 5 6 7 16 8 9 10 11 12 13 14 15]
    lassign $scan_pin_span scan_low scan_high
    set slot_step [expr {($scan_high - $scan_low) * $die_height / [llength $scan_slots]}]
    set y [expr {$scan_high * $die_height - $slot_step / 2}]
    foreach chain $scan_slots {
        place_pin -pin_name "scan_in\[$chain\]" -layer $horizontal_pin_layer -location [list 0 [expr {$y + 0.5}]] \
            -force_to_die_boundary
        place_pin -pin_name "scan_out\[$chain\]" -layer $horizontal_pin_layer -location [list 0 [expr {$y - 0.5}]] \
            -force_to_die_boundary
        set y [expr {$y - $slot_step}]
    }

    foreach {edge from to patterns} $pin_groups {
        set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
        set names [lmap port [get_ports $patterns] {get_full_name $port}]
        set_io_pin_constraint -pin_names $names \
            -region $edge:[format %.3f [expr {$from * $length}]]-[format %.3f [expr {$to * $length}]]
    }
    place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer
}

# M7 TRACKS KEPT FREE
# The top level runs its buses on every third M7 track over the whole block. Each such track gets a
# routing obstruction of one wire width from the south to the north edge of the die.
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set reserved_half [expr {[microns [$reserved getWidth]] / 2}]
set track_grid [[block] findTrackGrid $reserved]
set index 0
foreach x [$track_grid getGridX] {
    if {$index % $reserved_period == $reserved_phase} {
        set center [microns $x]
        create_obstruction -layer $reserved_layer \
            -region [list [expr {$center - $reserved_half}] 0 [expr {$center + $reserved_half}] $die_height]
    }
    incr index
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, strap pairs on M5 and M6, and the main grid on M8 and M9. Each M8 strap is
# centered over an M6 strap of its net, so the M6 and M8 straps are spread evenly rather than paired.
set m6_even [expr {$m6_pitch / 2 - $m6_width}]
set m8_even [expr {$m6_pitch / 2 - $m8_width}]
set m9_even [expr {$m9_pitch / 2 - $m9_width}]
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_even -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_even -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_even -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_cut_pitch

# The SRAMs draw most of the current, so their M4 supply pins get M5 straps at a finer pitch.
define_pdn_grid -name sram -macro -cells [list $request_sram $scoreboard_sram] -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_macro_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# pdngen reports the M8 and M9 straps cut off from the rest. They are, until the stacks below join
# them to M6.
pdngen

# M6 TO M8
# Each M8 strap meets the M6 strap under it through a stack of V6 and V7 cuts on a short M7 pad.
# The pads stand on free M7 tracks under the M9 straps of their net, where the current comes down.
proc via_stack {swire x y_low y_high} {
    set tech [ord::get_db_tech]
    set m7 [$tech findLayer M7]
    set half [expr {[$m7 getWidth] / 2}]
    odb::dbSBox_create $swire $m7 [expr {$x - $half}] $y_low [expr {$x + $half}] $y_high STRIPE
    set cut_pitch [dbu $::m6_cut_pitch]
    set first [expr {($y_low + $y_high - ($::stack_cuts - 1) * $cut_pitch) / 2}]
    for {set cut 0} {$cut < $::stack_cuts} {incr cut} {
        set y [expr {$first + $cut * $cut_pitch}]
        odb::dbSBox_create $swire [$tech findVia VIA67] $x $y STRIPE
        odb::dbSBox_create $swire [$tech findVia VIA78] $x $y STRIPE
    }
}

set m7_tracks [$track_grid getGridX]
foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    set m6_straps {}
    set m9_centers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set horizontal [expr {[$box getDX] > [$box getDY]}]
            if {$layer eq "M6" && $horizontal} {
                lappend m6_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {$layer eq "M9"} {
                lappend m9_centers [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set stack_wire [odb::dbSWire_create $net ROUTED]
    foreach center [lsort -integer -unique $m9_centers] {
        # nearest free M7 track
        set best {}
        set index 0
        foreach x $m7_tracks {
            if {$index % $reserved_period != $reserved_phase} {
                if {$best eq {} || abs($x - $center) < abs($best - $center)} {
                    set best $x
                }
            }
            incr index
        }
        foreach strap $m6_straps {
            lassign $strap x0 y0 x1 y1
            if {$best > $x0 && $best < $x1} {
                via_stack $stack_wire $best $y0 $y1
            }
        }
    }
}

# BUMP FEEDS
# The points serve the drop analysis here and the sign-off configuration.
source [file join [file dirname [info script]] bumps.tcl]
set feeds [dict create]
foreach {net_name origin voltage} [list VDD $bump_vdd_origin $ir_voltage VSS $bump_vss_origin 0.0] {
    set points [bump_feeds $net_name $origin]
    write_bump_feeds $results_dir/bump_feeds_$net_name.csv $points $voltage
    dict set feeds $net_name $points
    puts "bump feeds: $net_name [llength $points] points"
}
write_power_sources $reports_dir/power_sources.toml [list \
    "Feed points at the bump pads, written by flow/floorplan.tcl from the power grid." \
    "$power_sources_copy is a copy of this file, renewed by make sources."] $feeds

# CHECKS
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}
report_design_area

write_stage 1_floorplan
