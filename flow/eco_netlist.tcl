set stage_input ../../rsch/pnr/final.odb
source [file join [file dirname [info script]] common.tcl]

# The change found by flow/eco_cones.py: new registers, copied gates and their connections, the
# sinks that move to new nets and the unit inputs whose loads move.
source $results_dir/eco_change.tcl

remove_fillers
set base_cells [dict create]
foreach inst [[block] getInsts] {
    dict set base_cells [$inst getName] 1
}

# PINS OF EVERY NET
# Nets whose pins change lose their wires at the end and are routed again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

set pins_before [dict create]
foreach net [[block] getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# The routing layers are derated as in the flow's global route, and the routes of 1.0 are the
# start of the incremental global route.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.10
global_route -start_incremental
set scan_enable [[[block] findBTerm scan_en] getNet]

# NETS OF THE CHANGE
proc change_net {value} {
    lassign $value kind name
    switch $kind {
        net {
            set net [[block] findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] $name]
            }
        }
        pin {
            set split [string last / $name]
            set inst [[block] findInst [string range $name 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance [string range $name 0 [expr {$split - 1}]]"
            }
            set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] "[$inst getName]_[$iterm getMTerm]"]
                $iterm connect $net
            }
        }
        port {
            # an input port's loads sit behind its port buffer
            set net [[[block] findBTerm $name] getNet]
            set buffers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend buffers [$iterm getInst]
                }
            }
            if {[llength $buffers] == 1 && [string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
                set net [[[lindex $buffers 0] findITerm Y] getNet]
            }
        }
        default {
            error "eco: unknown net reference $value"
        }
    }
    return $net
}

# Net behind a pin, through buffers and inverter pairs: repair may have put either in front of a
# load.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

proc source_net {net} {
    for {set step 0} {$step < 100} {incr step} {
        set driver [net_driver $net]
        if {$driver eq {}} {
            return $net
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[string match INV* $master]} {
            set behind [net_driver [[$driver findITerm A] getNet]]
            if {$behind ne {} && [string match INV* [[$behind getMaster] getName]]} {
                set net [[$behind findITerm A] getNet]
                continue
            }
        }
        return $net
    }
    error "eco: no end to the buffers behind [$net getName]"
}

set loosened {}
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::loosened [$old getName]
    }
    $iterm connect $net
}

# NEW REGISTERS
# Each new flop is placed as the scan twin of its synthesized cell, as the scan swap does in the
# flow, with scan_en on SE.
set new_flops {}
foreach entry $eco_registers {
    lassign $entry name master
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        error "eco: $name is a $master, which has no scan twin"
    }
    set flop [odb::dbInst_create [block] [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$flop findITerm SE] connect $scan_enable
    lappend new_flops $flop
}

# COPIED GATES
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name ($master)"
    }
    lappend new_cells $inst
}
foreach entry $eco_connections {
    lassign $entry name pin value
    [[[block] findInst $name] findITerm $pin] connect [change_net $value]
}

# SINKS
# A new flop's clock pin joins the tree later, at the branch of its clock gate.
set clock_gate_of [dict create]
foreach entry $eco_sinks {
    lassign $entry name pin value
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    if {$pin eq "CLK" && [lsearch -exact $new_flops $inst] >= 0} {
        dict set clock_gate_of $name [lindex [split [lindex $value 1] /] 0]
        continue
    }
    move_pin [$inst findITerm $pin] [change_net $value]
}

# MOVED LOADS
# The load pin is the input whose net, behind any buffers, is the unit's old input. Repair may
# have swapped like pins, so the pin name of the synthesized netlist is not trusted.
set moved 0
# Where repair replaced the old input's net, the pin is the one input whose net is none of the
# cell's other inputs.
foreach entry $eco_moved_loads {
    lassign $entry name pin old_name value others
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    set target {}
    set strangers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
            continue
        }
        set source [[source_net [$iterm getNet]] getName]
        if {$source eq $old_name} {
            lappend target $iterm
        } elseif {[lsearch -exact $others $source] < 0} {
            lappend strangers $iterm
        }
    }
    if {[llength $target] == 0} {
        set target $strangers
    }
    if {[llength $target] != 1} {
        error "eco: $name has [llength $target] inputs that can be $old_name"
    }
    move_pin [lindex $target 0] [change_net $value]
    incr moved
}

# DEAD GATES
# Gates whose outputs no longer reach a load are removed, back through their inputs. Registers,
# clock gates, macros and physical cells are never removed.
proc unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

set removed {}
set pending $loosened
while {[llength $pending] > 0} {
    set net [[block] findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || ![unloaded $net]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        continue
    }
    set driver [lindex $drivers 0]
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set outputs_free 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
            set outputs_free 0
        }
    }
    if {!$outputs_free} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
        } else {
            lappend outputs [$iterm getNet]
        }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    set input_names {}
    foreach input $inputs {
        lappend input_names [$input getName]
    }
    foreach output $outputs {
        odb::dbNet_destroy $output
    }
    lappend pending {*}$input_names
}

# PLACEMENT
# New cells start at the mean of the placed pins that they connect to, repeated so that cells that
# connect only to new cells follow, and are then legalized with every cell of 1.0 locked. Nets of
# more than 20 pins (scan_en) do not pull.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set movable [concat $new_flops $new_cells]
set placed [dict create]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $movable {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
                    || [llength [$net getITerms]] > 20} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $::base_cells [$other_inst getName]] || [dict exists $placed $other_inst]} {
                    lassign [pin_centre $other] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        # a new flop is drawn halfway to its clock gate, whose single driver limits the clock's arrival
        if {$count > 0 && [dict exists $clock_gate_of [$inst getName]]} {
            lassign [pin_centre [[[block] findInst [dict get $clock_gate_of [$inst getName]]] findITerm GCLK]] x y
            incr sum_x [expr {$x * $count}]
            incr sum_y [expr {$y * $count}]
            incr count $count
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
}
foreach inst $movable {
    if {![dict exists $placed $inst]} {
        error "eco: [$inst getName] connects to nothing placed"
    }
}

# CLOCKS OF THE NEW FLOPS
# A new flop joins the leaf net of its clock gate's tree whose buffer lies nearest.
proc tree_leaves {net} {
    set leaves {}
    set drives_flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
            lappend leaves {*}[tree_leaves [[[$iterm getInst] findITerm Y] getNet]]
        } elseif {[$master isSequential]} {
            set drives_flops 1
        }
    }
    if {$drives_flops} {
        lappend leaves $net
    }
    return $leaves
}

proc net_driver_centre {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_centre $iterm]
        }
    }
    error "eco: no driver on [$net getName]"
}

# Each leaf takes at most two new flops, so that the arrival at the flops of 1.0 on it barely moves.
# Flops that find no leaf with room left get buffers of their own, at the depth of the nearest
# leaf, which the legalization then places with them.
set leaf_room 2
set buffer_load 24
set eco_clock_buffer BUFx4f_ASAP7_75t_R
set clock_report {}
set added_loads [dict create]
set overflow [dict create]
foreach flop $new_flops {
    set gate [[block] findInst [dict get $clock_gate_of [$flop getName]]]
    set leaves [tree_leaves [[$gate findITerm GCLK] getNet]]
    if {[llength $leaves] == 0} {
        error "eco: the tree of [$gate getName] has no leaf"
    }
    lassign [pin_centre [$flop findITerm CLK]] x y
    set best {}
    set best_distance {}
    set nearest {}
    set nearest_distance {}
    foreach leaf $leaves {
        lassign [net_driver_centre $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq {} || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
        if {[dict exists $added_loads $leaf] && [dict get $added_loads $leaf] >= $leaf_room} {
            continue
        }
        if {$best eq {} || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        # the buffers of the flops left over hang on the net that feeds the nearest leaf's driver
        set leaf_driver [net_driver $nearest]
        if {[string match ICG* [[$leaf_driver getMaster] getName]]} {
            set parent_net $nearest
        } else {
            set parent_net [[$leaf_driver findITerm A] getNet]
        }
        dict lappend overflow $parent_net [list $flop $x $y [$gate getName]]
        continue
    }
    [$flop findITerm CLK] connect $best
    dict incr added_loads $best
    lappend clock_report "[$flop getName] [$gate getName] [$best getName] [format %.1f [microns $best_distance]]"
}

# Flops left over are taken from west to east in groups of buffer_load, each with a buffer of its
# own at the group's centre.
set own_buffers 0
dict for {parent_net flops} $overflow {
    set flops [lsort -integer -index 1 $flops]
    for {set first 0} {$first < [llength $flops]} {incr first $buffer_load} {
        set group [lrange $flops $first [expr {$first + $buffer_load - 1}]]
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $eco_clock_buffer] "eco_clock_buffer_$own_buffers"]
        incr own_buffers
        [$buffer findITerm A] connect $parent_net
        set buffer_net [odb::dbNet_create [block] "[$buffer getName]_clk"]
        $buffer_net setSigType CLOCK
        [$buffer findITerm Y] connect $buffer_net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend movable $buffer
        foreach entry $group {
            lassign $entry flop x y gate_name
            [$flop findITerm CLK] connect $buffer_net
            lappend clock_report "[$flop getName] $gate_name [$buffer_net getName] own buffer"
        }
    }
}

set locked {}
foreach inst [[block] getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# Every clk chain takes three of the 48 new flops, so the chains stay within two flops of each
# other. Each flop goes in behind the nearest flop of a chain with room left.
set chain_file $results_dir/../../rsch/reports/scan_chains.tsv
set table [open $chain_file]
gets $table header
set chains [dict create]
while {[gets $table line] >= 0} {
    lassign [split $line \t] chain position name clock scan_in scan_out
    dict lappend chains $chain [list $name $clock $scan_in $scan_out]
}
close $table

set per_chain [expr {int(ceil(double([llength $new_flops]) / $scan_chains))}]
set taken [dict create]
set inserted [dict create]
set by_row {}
foreach flop $new_flops {
    lappend by_row [list $flop [lindex [$flop getLocation] 1]]
}
foreach pair [lsort -integer -index 1 $by_row] {
    set flop [lindex $pair 0]
    lassign [$flop getLocation] x y
    set best {}
    foreach chain [dict keys $chains] {
        if {$chain >= $scan_chains || ([dict exists $taken $chain] && [dict get $taken $chain] >= $per_chain)} {
            continue
        }
        set position 0
        foreach entry [dict get $chains $chain] {
            set other [[block] findInst [lindex $entry 0]]
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq {} || $distance < [lindex $best 2]} {
                set best [list $chain $position $distance]
            }
            incr position
        }
    }
    lassign $best chain position
    dict incr taken $chain
    dict lappend inserted $chain [list $position $flop]
}

# Insertion from the chain's end backwards keeps the positions of the earlier flops valid.
foreach chain [dict keys $inserted] {
    set entries [dict get $chains $chain]
    foreach pair [lsort -integer -decreasing -index 0 [dict get $inserted $chain]] {
        lassign $pair position flop
        # the next stage's SI, or the chain's output buffer, takes the new flop's output
        if {$position + 1 < [llength $entries]} {
            set next [[block] findInst [lindex $entries [expr {$position + 1}] 0]]
            set next_si [$next findITerm SI]
        } else {
            set next_si [[[block] findInst scan_out_buffer_$chain] findITerm A]
        }
        set flop_out [[$flop findITerm QN] getNet]
        if {$flop_out eq "NULL"} {
            error "eco: the output of [$flop getName] drives nothing"
        }
        [$flop findITerm SI] connect [$next_si getNet]
        $next_si disconnect
        $next_si connect $flop_out
        lassign [lindex $entries $position] name clock scan_in scan_out
        set plain [string map {\\ ""} [$flop getName]]
        set entries [linsert $entries [expr {$position + 1}] [list $plain $clock $scan_in $scan_out]]
    }
    dict set chains $chain $entries
}
set table [open $reports_dir/scan_chains.tsv w]
puts $table $header
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach entry [dict get $chains $chain] {
        lassign $entry name clock scan_in scan_out
        puts $table "$chain\t$position\t$name\t$clock\t$scan_in\t$scan_out"
        incr position
    }
}
close $table
global_connect

# DRIVERS
# Every input of a new cell must be driven, by a cell or an input port.
set undriven {}
foreach inst $movable {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set driven [expr {[llength [$net getBTerms]] > 0}]
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driven 1
            }
        }
        if {!$driven} {
            lappend undriven "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $undriven] > 0} {
    error "eco: [llength $undriven] inputs of new cells are undriven, [lrange $undriven 0 4]"
}

# TOUCHED NETS
set touched 0
foreach net [[block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
global_route -end_incremental -congestion_report_file $reports_dir/11_eco_congestion.rpt

# REPORT
set report [open $reports_dir/11_eco_netlist.txt w]
puts $report "new flops [llength $new_flops]"
puts $report "copied gates [llength $new_cells]"
puts $report "sinks moved [expr {[llength $eco_sinks] - [dict size $clock_gate_of]}]"
puts $report "unit input loads moved $moved"
puts $report "removed gates [llength $removed]"
puts $report "nets routed again $touched"
foreach line [lsort $removed] {
    puts $report "  removed $line"
}
foreach line $clock_report {
    puts $report "  clock $line"
}
foreach chain [lsort -integer [dict keys $inserted]] {
    puts $report "  chain $chain takes [llength [dict get $inserted $chain]] flops"
}
close $report
puts "eco netlist: [llength $new_flops] flops and [llength $new_cells] gates added, [llength $removed] gates removed, $touched nets routed again"

write_stage 11_eco_netlist
