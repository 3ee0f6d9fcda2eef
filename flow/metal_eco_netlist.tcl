set stage_input ../../rsch_1g/pnr/final.odb
source [file join [file dirname [info script]] common.tcl]

# The bits found by flow/metal_eco_change.py, with their reset register
source $results_dir/metal_eco_change.tcl
set base_dir [file join $results_dir .. .. rsch_1g]
file copy -force [file join $base_dir pnr spares.tsv] [file join $results_dir spares_base.tsv]
file copy -force [file join $base_dir pnr spares.tsv] [spare_list_path]

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set pins_before [dict create]
foreach net [[block] getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# RESET TREE
# Nets from the reset register through buffers and inverters, each with its polarity: high where the
# net is rst, low where it is its inverse. The register's QN gives the inverse.
set reset_inst {}
foreach inst [[block] getInsts] {
    if {[string first "$metal_eco_reset_register\$_" [$inst getName]] == 0} {
        set reset_inst $inst
    }
}
if {$reset_inst eq {}} {
    error "metal eco: no register $metal_eco_reset_register"
}
set output [$reset_inst findITerm QN]
set polarity low
if {$output eq "NULL"} {
    set output [$reset_inst findITerm Q]
    set polarity high
}
set reset_nets [dict create]
set frontier [list [list [$output getNet] $polarity]]
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net polarity
        if {[dict exists $reset_nets [$net getName]]} {
            continue
        }
        dict set reset_nets [$net getName] $polarity
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
                continue
            }
            set flip [expr {[string match INV* $master] ? ($polarity eq "low" ? "high" : "low") : $polarity}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend next [list [$out getNet] $flip]
                }
            }
        }
    }
    set frontier $next
}
puts "metal eco: reset tree of [dict size $reset_nets] nets from [$reset_inst getName]"

# Highest routing level that a net's wires or vias reach
proc wire_top_level {net} {
    set top 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

# The tap of a group is the reset net with a pin nearest to it. A tap is routed again whole, so a
# net with wires above the change's top layer is never taken.
set top_level [[[ord::get_db_tech] findLayer $metal_eco_top_layer] getRoutingLevel]
dict for {name polarity} $reset_nets {
    if {[wire_top_level [[block] findNet $name]] > $top_level} {
        dict unset reset_nets $name
    }
}
puts "metal eco: [dict size $reset_nets] reset nets routed on $metal_eco_top_layer and below"

proc nearest_reset_net {point} {
    set best {}
    dict for {name polarity} $::reset_nets {
        set net [[block] findNet $name]
        foreach iterm [$net getITerms] {
            set d [distance $point [centre [$iterm getInst]]]
            if {$best eq {} || $d < [lindex $best 0]} {
                set best [list $d $name $polarity]
            }
        }
    }
    return $best
}

# SPARE GROUPS
set groups [dict create]
foreach inst [[block] getInsts] {
    if {[regexp {^(spare_[0-9]+)_(.+)$} [$inst getName] -> group kind]} {
        dict set groups $group $kind $inst
    }
}
set free [dict create]
dict for {group members} $groups {
    dict for {kind inst} $members {
        if {[regexp {^(inv|nand2|nor2)_[0-9]+$} $kind]} {
            dict lappend free $group $kind
        }
    }
}

proc take {group prefix} {
    set kinds [dict get $::free $group]
    set index [lsearch -glob $kinds ${prefix}_*]
    if {$index < 0} {
        return {}
    }
    dict set ::free $group [lreplace $kinds $index $index]
    return [dict get $::groups $group [lindex $kinds $index]]
}

proc has {group prefix} {
    return [expr {[lsearch -glob [dict get $::free $group] ${prefix}_*] >= 0}]
}

# A used spare and its tie net leave dont_touch for the rewiring, and mark_spares sets it again.
proc tie_pin {inst pin net} {
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
}

# MAPPING
# A bit that now resets to 1 takes old D or rst, one that now resets to 0 takes old D and not rst.
# With a tap that carries rst the gate is a NOR2, with its inverse a NAND2, each with an inverter:
#   to 1, tap rst:      D = INV(NOR2(rst, old D))
#   to 1, tap inverse:  D = NAND2(rst_n, INV(old D))
#   to 0, tap rst:      D = NOR2(rst, INV(old D))
#   to 0, tap inverse:  D = INV(NAND2(rst_n, old D))
set used {}
set index 0
foreach {flop_name rtl_name old_value new_value} $metal_eco_bits {
    set flop [[block] findInst $flop_name]
    if {$flop eq "NULL"} {
        error "metal eco: no register $flop_name in the base layout"
    }
    set d_pin [$flop findITerm D]
    set old_d [$d_pin getNet]
    set place [centre $flop]

    set choice {}
    foreach group [lsort -command [list apply {{place a b} {
            expr {[distance $place [centre [dict get $::groups $a inv_0]]] -
                  [distance $place [centre [dict get $::groups $b inv_0]]]}}} $place] [dict keys $free]] {
        lassign [nearest_reset_net [centre [dict get $groups $group inv_0]]] tap_distance tap polarity
        set gate [expr {$polarity eq "high" ? "nor2" : "nand2"}]
        if {[has $group $gate] && [has $group inv]} {
            set choice [list $group $tap $polarity $gate]
            break
        }
    }
    if {$choice eq {}} {
        error "metal eco: no spare group left for $rtl_name"
    }
    lassign $choice group tap polarity gate
    set gate_inst [take $group $gate]
    set inv_inst [take $group inv]
    set tap_net [[block] findNet $tap]

    set inner [odb::dbNet_create [block] a1_${index}_inner]
    set new_d [odb::dbNet_create [block] a1_${index}_d]
    $d_pin disconnect
    if {$new_value == 1 && $polarity eq "high"} {
        tie_pin $gate_inst A $tap_net
        tie_pin $gate_inst B $old_d
        tie_pin $gate_inst Y $inner
        tie_pin $inv_inst A $inner
        tie_pin $inv_inst Y $new_d
    } elseif {$new_value == 1} {
        tie_pin $inv_inst A $old_d
        tie_pin $inv_inst Y $inner
        tie_pin $gate_inst A $tap_net
        tie_pin $gate_inst B $inner
        tie_pin $gate_inst Y $new_d
    } elseif {$polarity eq "high"} {
        tie_pin $inv_inst A $old_d
        tie_pin $inv_inst Y $inner
        tie_pin $gate_inst A $tap_net
        tie_pin $gate_inst B $inner
        tie_pin $gate_inst Y $new_d
    } else {
        tie_pin $gate_inst A $tap_net
        tie_pin $gate_inst B $old_d
        tie_pin $gate_inst Y $inner
        tie_pin $inv_inst A $inner
        tie_pin $inv_inst Y $new_d
    }
    $d_pin connect $new_d
    foreach inst [list $gate_inst $inv_inst] {
        lappend used [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] $rtl_name \
            $old_value $new_value $tap $polarity [microns [distance $place [centre $inst]]]]
    }
    incr index
}

# NETS TO ROUTE
# Every net whose pins changed loses its wires, and only those are routed again.
set changed_nets {}
foreach net [[block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
        continue
    }
    lappend changed_nets $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set changed_nets [lsort $changed_nets]
set list [open $results_dir/metal_eco_nets.txt w]
puts $list [join $changed_nets \n]
close $list

# CHANGED SINKS
# Of the pins that the base layout had, only the D pins of the changed bits and spare inputs may
# now sit on another net.
set moved_sinks {}
dict for {name pins} $pins_before {
    set net [[block] findNet $name]
    foreach pin $pins {
        if {$net eq "NULL" || $pin ni [net_pins $net]} {
            lappend moved_sinks $pin
        }
    }
}
set unexpected [lsearch -all -inline -not -regexp $moved_sinks {^spare_[0-9]+_}]
set d_pins [lmap {flop_name rtl_name old_value new_value} $metal_eco_bits {string cat $flop_name /D}]
if {[lsort $unexpected] ne [lsort $d_pins]} {
    error "metal eco: pins other than the changed bits' D pins moved: [lsort $unexpected]"
}

# SPARE LIST
# Spares that the change leaves unused must stand in the list exactly as in the base layout.
mark_spares
write_spare_list
set used_names [lmap entry $used {lindex $entry 0}]
proc read_lines {path} {
    set file [open $path]
    set lines [lrange [split [string trimright [read $file] \n] \n] 1 end]
    close $file
    return $lines
}
set base_lines [lsearch -all -inline -not -regexp [read_lines $results_dir/spares_base.tsv] "^([join $used_names |])\t"]
set now_lines [lsearch -all -inline -not -regexp [read_lines [spare_list_path]] "^([join $used_names |])\t"]
if {$base_lines ne $now_lines} {
    error "metal eco: unused spares differ from the base layout's list"
}

# REPORT
set report [open $reports_dir/11_metal_netlist.txt w]
puts $report "bits changed [expr {[llength $metal_eco_bits] / 4}]"
puts $report "spares used [llength $used]"
puts $report "nets to route [llength $changed_nets]"
puts $report "moved sinks [llength $unexpected], the D pins of the changed bits"
puts $report "spare\tcell\tx_um\ty_um\tbit\told\tnew\treset_tap\ttap_polarity\tfrom_flop_um"
foreach entry $used {
    lassign $entry name cell x y rtl_name old_value new_value tap polarity gap
    puts $report [join [list $name $cell [microns $x] [microns $y] $rtl_name $old_value $new_value $tap $polarity \
        [format %.1f $gap]] \t]
}
puts $report "nets"
foreach name $changed_nets {
    puts $report "  $name"
}
close $report
puts "metal eco: [llength $used] spares used, [llength $changed_nets] nets to route"

write_stage 11_metal_netlist
