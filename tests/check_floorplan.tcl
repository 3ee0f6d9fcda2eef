source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

set failures 0
proc check {name passed detail} {
    puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# TARGETS
set utilization_band {45.0 51.0}    ;# percent of the core: 48 at the first placement, and the repairs on top
# An ECO on the frozen outline adds its net cell area on top, so its build passes its own upper bound.
if {[info exists ::env(UTILIZATION_MAX)] && $::env(UTILIZATION_MAX) ne ""} {
    lset utilization_band 1 $::env(UTILIZATION_MAX)
}
set aspect_band {1.55 1.65}
set channel_band {16.0 32.0}        ;# um between the faces of a pair
set halo 2.0                        ;# um kept free of cells around each macro
set top_signal_layer M7
set grid_layers {M8 M9}
set chain_spread 2                  ;# flops between the longest and shortest clk chain
set edges {
    top    {rq_* cr_* rl_*}
    bottom {cmd_* cp_* clk rst_n}
    right  {ws_*}
    left   {reg_* scan_*}
}

# LAYOUT
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_libraries {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro [list $request_sram $scoreboard_sram] {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
proc plain {name} {
    return [string map {\\ ""} $name]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE AND UTILIZATION
set aspect [expr {$die_width / $die_height}]
check outline [expr {$aspect >= [lindex $aspect_band 0] && $aspect <= [lindex $aspect_band 1]}] \
    [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
check utilization [expr {$utilization >= [lindex $utilization_band 0] && $utilization <= [lindex $utilization_band 1]}] \
    [format "%.2f%% of the core (cells, taps and macros)" $utilization]

# MACROS
set outside {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [plain [$macro getName]]
    }
}
check macros_in_core [expr {[llength $macros] == 18 && [llength $outside] == 0}] \
    "[llength $macros] macros, outside the core: [expr {[llength $outside] ? $outside : {none}}]"

set halo_dbu [expr {round($halo * [$tech getDbUnitsPerMicron])}]
set keepouts {}
set overlaps 0
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $macro && [$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] \
                && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            incr overlaps
        }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell [$inst getBBox]
    set x0 [$cell xMin]
    set y0 [$cell yMin]
    set x1 [$cell xMax]
    set y1 [$cell yMax]
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
            incr intruders
        }
    }
}
check macro_halos [expr {$intruders == 0 && $overlaps == 0}] \
    "$intruders cells within $halo um of a macro, $overlaps macro overlaps"

# Request SRAMs by bank: 0 to 7 west to east along the north edge, 8 to 15 along the south edge,
# each pair an MY macro and an R0 macro facing across a channel.
set banks [dict create]
set scoreboard {}
foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {$master eq $request_sram && [regexp $bank_pattern [$macro getName] -> bank]} {
        dict set banks $bank $macro
    } elseif {$master eq $scoreboard_sram} {
        lappend scoreboard $macro
    }
}
set row_faults {}
set channels {}
set row_height_dbu [expr {round($row_height * [$tech getDbUnitsPerMicron])}]
for {set bank 0} {$bank < 16} {incr bank} {
    if {![dict exists $banks $bank]} {
        lappend row_faults "bank $bank missing"
        continue
    }
    set macro [dict get $banks $bank]
    set box [$macro getBBox]
    if {$bank < 8} {
        set flush [expr {[$core yMax] - [$box yMax] < $row_height_dbu}]
    } else {
        set flush [expr {[$box yMin] - [$core yMin] < $row_height_dbu}]
    }
    if {!$flush} {
        lappend row_faults "bank $bank off its edge"
    }
    set want [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    if {[$macro getOrient] ne $want} {
        lappend row_faults "bank $bank [$macro getOrient] not $want"
    }
    if {$bank % 8 != 0 && [dict exists $banks [expr {$bank - 1}]]} {
        set west [[dict get $banks [expr {$bank - 1}]] getBBox]
        if {[$west xMax] > [$box xMin]} {
            lappend row_faults "bank $bank not east of bank [expr {$bank - 1}]"
        }
        if {$bank % 2 == 1} {
            lappend channels [um [expr {[$box xMin] - [$west xMax]}]]
        }
    }
}
foreach width $channels {
    if {$width < [lindex $channel_band 0] || $width > [lindex $channel_band 1]} {
        lappend row_faults "channel of [format %.2f $width] um"
    }
}
check request_rows [expr {[llength $row_faults] == 0 && [llength $channels] == 8}] \
    [expr {[llength $row_faults] ? [join $row_faults ", "] : "16 banks in order, MY west and R0 east, channels [lsort -unique [lmap width $channels {format %.2f $width}]] um"}]

set board_faults {}
if {[llength $scoreboard] != 2} {
    lappend board_faults "[llength $scoreboard] scoreboard SRAMs"
} elseif {$scoreboard_arrangement eq "stacked"} {
    # One over the other on the east edge, both R0 with their pins facing west
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $scoreboard] south north
    foreach macro [list $south $north] {
        set box [$macro getBBox]
        if {[$macro getOrient] ne "R0"} {
            lappend board_faults "[plain [$macro getName]] [$macro getOrient], not R0"
        }
        if {[$box xMin] < [[[dict get $banks 7] getBBox] xMax] || [$box xMin] < [[[dict get $banks 15] getBBox] xMax]} {
            lappend board_faults "[plain [$macro getName]] west of the request rows' east end"
        }
        # within its halo of the east edge, so that no row stands east of it
        if {[$core xMax] - [$box xMax] >= round($halo * [$tech getDbUnitsPerMicron])} {
            lappend board_faults "[plain [$macro getName]] off the east edge"
        }
    }
    if {[[$south getBBox] xMin] != [[$north getBBox] xMin] || [[$south getBBox] yMax] > [[$north getBBox] yMin]} {
        lappend board_faults "not stacked in one column"
    }
    set channel [um [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
} else {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $scoreboard] west east
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        lappend board_faults "orientations [$west getOrient] and [$east getOrient], not MY and R0"
    }
    set north_bottom [[[dict get $banks 0] getBBox] yMin]
    set south_top [[[dict get $banks 8] getBBox] yMax]
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    foreach macro [list $west $east] {
        set box [$macro getBBox]
        if {[$box yMin] < $south_top || [$box yMax] > $north_bottom} {
            lappend board_faults "[plain [$macro getName]] outside the middle band"
        }
        if {[$box xMin] < [[[dict get $banks 7] getBBox] xMax]} {
            lappend board_faults "[plain [$macro getName]] west of the request rows' east end"
        }
    }
    if {$channel < [lindex $channel_band 0] || $channel > [lindex $channel_band 1]} {
        lappend board_faults "channel [format %.2f $channel] um"
    }
}
if {[llength $board_faults] == 0 && $scoreboard_arrangement eq "stacked"} {
    set board_summary "R0 pair stacked [format %.2f $channel] um apart, [format %.2f [um [expr {[$core xMax] - [[$south getBBox] xMax]}]]] um from the east edge, pins facing west"
} elseif {[llength $board_faults] == 0} {
    set board_summary "MY and R0 facing across [format %.2f $channel] um at the east end of the middle band"
}
check scoreboard_pair [expr {[llength $board_faults] == 0}] \
    [expr {[llength $board_faults] ? [join $board_faults ", "] : $board_summary}]

# PINS
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    set gaps [list \
        [expr {[$die yMax] - [$box yMax]}] top \
        [expr {[$box yMin] - [$die yMin]}] bottom \
        [expr {[$die xMax] - [$box xMax]}] right \
        [expr {[$box xMin] - [$die xMin]}] left]
    return [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
}

set misplaced {}
set high_pins {}
set signal_pins 0
set top_number [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set wanted {}
    foreach {edge patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    if {[edge_of $bterm] ne $wanted} {
        lappend misplaced "$name on [edge_of $bterm] not '$wanted'"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
                lappend high_pins $name
            }
        }
    }
}
check pin_edges [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "$signal_pins signal pins on the edges of the interface table"}]

# ROUTING LAYERS
# Routed wires are read from the DEF text, since the database's wire shapes are not reachable from
# Tcl. Each segment or patch gives its layer and its span in x, for the M7 check below.
proc routed_shapes {def_path} {
    set tech [ord::get_db_tech]
    set shapes {}
    set in_nets 0
    set net ""
    set def [open $def_path]
    while {[gets $def line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS } $line]
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set net $name
        }
        if {![regexp {(?:ROUTED|NEW) (\S+) (.*)$} $line -> layer_name rest]} {
            continue
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "unknown layer $layer_name in the routing of $net"
        }
        set half [expr {[$layer getWidth] / 2}]
        set xs {}
        set x ""
        foreach {- px py} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} [regsub {RECT \([^)]*\)} $rest ""]] {
            if {$px ne "*"} {
                set x $px
            }
            if {![string is integer -strict $x]} {
                error "unreadable point in the routing of $net: $line"
            }
            lappend xs $x
        }
        if {![llength $xs]} {
            error "no point in the routing of $net: $line"
        }
        if {[regexp {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $rest -> left - right -]} {
            set low [expr {[lindex $xs 0] + $left}]
            set high [expr {[lindex $xs 0] + $right}]
        } else {
            set low [expr {[tcl::mathfunc::min {*}$xs] - $half}]
            set high [expr {[tcl::mathfunc::max {*}$xs] + $half}]
        }
        lappend shapes [list $net $layer_name [$layer getRoutingLevel] $low $high]
    }
    close $def
    if {!$in_nets} {
        error "no NETS section in $def_path"
    }
    return $shapes
}

set wire_shapes [routed_shapes $::env(DEF)]
set high_wires {}
foreach shape $wire_shapes {
    if {[lindex $shape 2] > $top_number} {
        lappend high_wires [lindex $shape 0]
    }
}
set grid_found {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in $grid_layers} {
                lappend grid_found $net_name/[[$box getTechLayer] getName]
            }
        }
    }
}
set grid_found [lsort -unique $grid_found]
check routing_layers [expr {$max_routing_layer eq $top_signal_layer && [llength $high_wires] == 0 \
        && [llength $high_pins] == 0 && [llength $grid_found] == 4}] \
    "signal layers $min_routing_layer-$max_routing_layer, [llength $high_pins] pins and [llength [lsort -unique $high_wires]] nets above $top_signal_layer, grid on [join $grid_found { }]"

# M7 TRACKS KEPT FREE
set m7 [$tech findLayer $reserved_layer]
set half [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set blocked [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        if {[$box getDX] == 2 * $half} {
            dict set blocked [expr {[$box xMin] + $half}] 1
        }
    }
}
set missing 0
set extra 0
set supply_on_reserved 0
set index 0
set reserved_x {}
foreach x $tracks {
    set wanted [expr {$index % 3 == $reserved_phase}]
    if {$wanted && ![dict exists $blocked $x]} {
        incr missing
    }
    if {!$wanted && [dict exists $blocked $x]} {
        incr extra
    }
    if {$wanted} {
        dict set reserved_x $x 1
    }
    incr index
}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $reserved_layer} {
                set center [expr {([$box xMin] + [$box xMax]) / 2}]
                if {[dict exists $reserved_x $center]} {
                    incr supply_on_reserved
                }
            }
        }
    }
}
set reserved_sorted [lsort -integer [dict keys $reserved_x]]
set wires_on_reserved 0
set m7_segments 0
foreach shape $wire_shapes {
    lassign $shape net layer_name level low high
    if {$layer_name ne $reserved_layer} {
        continue
    }
    incr m7_segments
    foreach x $reserved_sorted {
        if {$low < $x + $half && $high > $x - $half} {
            incr wires_on_reserved
            break
        }
    }
}
check m7_reserved [expr {$missing == 0 && $extra == 0 && $supply_on_reserved == 0 && $wires_on_reserved == 0 \
        && [dict size $reserved_x] > 0}] \
    "[dict size $reserved_x] of [llength $tracks] tracks kept free over the die height, $missing unblocked, $extra blocked besides, $supply_on_reserved grid shapes and $wires_on_reserved of $m7_segments signal segments on them"

# SCAN CHAINS
proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# Walks back from a pin through buffers and inverters; returns the port reached and the inversions.
proc source_port {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver [driver_of $net]
        if {$driver eq {}} {
            return [list {} $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            return [list {} $inversions]
        }
    }
    return [list {} $inversions]
}

# Scan inputs and output ports that a net reaches through buffers and inverters.
proc reach {net} {
    set sinks {}
    set ports {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks $inst
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend frontier $output
                }
            }
        }
    }
    return [list $sinks $ports]
}

set sync_prefixes {}
foreach inst [$block getInsts] {
    if {[regexp [format {^(.*)\.%s[\\$]} $sync_stage_name] [$inst getName] -> prefix]} {
        lappend sync_prefixes $prefix.
    }
}
set sync_prefixes [lsort -unique $sync_prefixes]
proc is_sync {name} {
    foreach prefix $::sync_prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

set on_chain [dict create]
set lengths {}
set chain_faults {}
set chain_count [expr {$scan_chains + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain < $scan_chains ? "clk" : "reg_clk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set last {}
    while 1 {
        lassign [reach $net] sinks ports
        if {[llength $sinks] == 0 && "scan_out\[$chain\]" in $ports} {
            break
        }
        if {[llength $sinks] != 1} {
            lappend chain_faults "chain $chain branches or stops after $length flops"
            break
        }
        set flop [lindex $sinks 0]
        if {[dict exists $on_chain [$flop getName]]} {
            lappend chain_faults "chain $chain meets [plain [$flop getName]] a second time"
            break
        }
        dict set on_chain [$flop getName] $chain
        if {[lindex [source_port [[$flop findITerm CLK] getNet]] 0] ne $clock} {
            lappend chain_faults "chain $chain: [plain [$flop getName]] is not on $clock"
        }
        set last $flop
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain: [plain [$flop getName]] drives nothing"
            break
        }
    }
    if {$last ne {} && [is_sync [$last getName]]} {
        lappend chain_faults "chain $chain ends on synchronizer [plain [$last getName]]"
    }
    lappend lengths $length
}
set core_lengths [lrange $lengths 0 [expr {$scan_chains - 1}]]
set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : 0}]
if {$spread > $chain_spread} {
    lappend chain_faults "clk chains differ by $spread flops"
}
check scan_chains [expr {[llength $chain_faults] == 0 && [llength $lengths] == $chain_count}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] ", "] : "[llength $lengths] chains, lengths $lengths"}]

# Spare flops stay off the chains by the spare plan, and are named here one by one.
set spare_flop_kinds {}
if {[info exists spare_group]} {
    foreach {kind cell} $spare_group {
        if {[string match SDFH* $cell]} {
            lappend spare_flop_kinds $kind
        }
    }
}
proc is_spare_flop {name} {
    foreach kind $::spare_flop_kinds {
        if {[regexp "^spare_\[0-9\]+_$kind\$" $name]} {
            return 1
        }
    }
    return 0
}

set plain_flops {}
set off_chain {}
set wrong_enable {}
set spare_flops {}
set flops 0
set sync_flops 0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    incr flops
    set name [$inst getName]
    if {[is_spare_flop $name]} {
        if {[dict exists $on_chain $name]} {
            lappend off_chain "[plain $name] (spare) on chain [dict get $on_chain $name]"
        } else {
            lappend spare_flops $name
            puts "     spare flop $name is off the chains by the spare plan"
        }
        continue
    }
    if {[is_sync $name]} {
        incr sync_flops
        if {[dict exists $on_chain $name]} {
            lappend off_chain "[plain $name] (synchronizer) on chain [dict get $on_chain $name]"
        }
        continue
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        lappend plain_flops [plain $name]
        continue
    }
    if {![dict exists $on_chain $name]} {
        lappend off_chain [plain $name]
    }
    lassign [source_port [[$inst findITerm SE] getNet]] port inversions
    if {$port ne "scan_en" || $inversions % 2 != 0} {
        lappend wrong_enable [plain $name]
    }
}
check scan_flops [expr {[llength $plain_flops] == 0 && [llength $off_chain] == 0 && [llength $wrong_enable] == 0}] \
    "$flops flops, $sync_flops in [llength $sync_prefixes] synchronizers and [llength $spare_flops] spare flops left out, [llength $plain_flops] plain flops, [llength $off_chain] off the chains, [llength $wrong_enable] without scan_en on SE"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
