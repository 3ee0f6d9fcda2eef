set stage_input 3_global_place.odb
source [file join [file dirname [info script]] common.tcl]

# SPARE CELLS
# Placed here, once the logic has its global placement, and left out of the chains below.
if {[spare_groups_planned]} {
    place_spare_groups
}

# CLOCK OF EACH SCAN FLOP
# A flop's clock is found by walking from its CLK pin back through clock gates and buffers to a
# port.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

set domains [dict create clk {} reg_clk {}]
set clock_of_net [dict create]
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_of_net $net]} {
        dict set clock_of_net $net [clock_port $net]
    }
    set clock [dict get $clock_of_net $net]
    if {![dict exists $domains $clock]} {
        error "[$inst getName]: clock pin not reached from clk or reg_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
}

# CHAIN ORDER
# The clk flops are cut into bands of equal count from north to south, one band a chain, and the
# chains take the bands in the order of their pins down the west edge. Each chain runs east along
# the upper half of its band and back west along the lower half, so both ends lie near its pins.
proc snake {flops} {
    set flops [lsort -real -index 2 -decreasing $flops]
    set half [expr {([llength $flops] + 1) / 2}]
    set upper [lsort -real -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    set lower [lsort -real -index 1 -decreasing [lrange $flops $half end]]
    return [concat $upper $lower]
}

proc pin_y {name} {
    set box [[[block] findBTerm $name] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chain_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chain_pins [list $chain [pin_y "scan_in\[$chain\]"]]
}
set chain_order [lsort -real -index 1 -decreasing $chain_pins]

set core_flops [lsort -real -index 2 -decreasing [dict get $domains clk]]
set count [llength $core_flops]
set chains [dict create]
set first 0
for {set band 0} {$band < $scan_chains} {incr band} {
    set last [expr {($band + 1) * $count / $scan_chains - 1}]
    set chain [lindex $chain_order $band 0]
    dict set chains $chain [list clk [snake [lrange $core_flops $first $last]]]
    set first [expr {$last + 1}]
}
dict set chains $scan_chains [list reg_clk [snake [dict get $domains reg_clk]]]

# CHAIN ENDS
# A chain that ends on a flop whose output also reaches a port through buffers or inverters makes
# that port and the scan output one signal, which the timing model then declares. Where the
# settings ask for it, the last flop that drives no port moves to the end instead.
proc reaches_port {net depth} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([string match INV* $master] || [string match BUF* $master])} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

if {$scan_end_clear_of_ports} {
    foreach chain [lsort -integer [dict keys $chains]] {
        lassign [dict get $chains $chain] clock flops
        for {set index [expr {[llength $flops] - 1}]} {$index > 0} {incr index -1} {
            set net [[[lindex $flops $index 0] findITerm QN] getNet]
            if {$net eq "NULL" || ![reaches_port $net 3]} {
                break
            }
        }
        if {$index < [llength $flops] - 1} {
            puts "scan chains: chain $chain ends on [[lindex $flops $index 0] getName], not on a flop that drives a port"
            set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
            dict set chains $chain [list $clock $flops]
        }
    }
}

# STITCH
# SDFH has only QN, so every stage inverts the shifted data. The scan outputs are tied low in the
# netlist, and their drivers give way to the last flop of each chain.
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc drop_if_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            drop_if_unloaded $input
        }
    }
}

proc release_output {name} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        drop_if_unloaded $net
    }
}

set report [open $reports_dir/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock\tscan_in\tscan_out"
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clock flops
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set previous [port_net $scan_in]
    set position 0
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        set name [string map {\\ ""} [$inst getName]]
        puts $report "$chain\t$position\t$name\t$clock\t$scan_in\t$scan_out"
        incr position
    }
    # Each chain leaves through a buffer of its own, placed on its last flop, so that no port meets
    # a flop's output directly.
    release_output $scan_out
    set last [lindex $flops end 0]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create [block] scan_out_net_$chain]
    [$buffer findITerm Y] connect $port_net
    [[block] findBTerm $scan_out] connect $port_net
    lappend lengths $position
}
close $report
global_connect
puts "scan chains: [llength $lengths], lengths $lengths"

# CONSTRAINTS
# Once the chains are stitched every SI pin has a driver, so every endpoint must now be timed.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    error "unconstrained endpoints, unclocked registers, loops or faulty generated clocks"
}

write_stage 4_scan_stitch
