set stage_input 5_detail_place.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the tree runs on M5 at 19. The estimate takes
# M5, or the tree is built with far more buffers and insertion delay than it needs.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, clocked well ahead of the flops. Their
# clock pins are taken off the clock here and hung on the register tree once it stands.
set sram_clock_pins [dict create]
foreach inst [[block] getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]
        if {[sta::is_clock $pin]} {
            dict lappend sram_clock_pins [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
        }
    }
}
if {[dict size $sram_clock_pins] != 18} {
    error "expected 18 SRAMs on a clock, found [dict size $sram_clock_pins]"
}
dict for {name pins} $sram_clock_pins {
    foreach entry $pins {
        disconnect_pin [lindex $entry 1] [get_full_name [get_cells $name]]/[lindex $entry 0]
    }
}

# TREES
# Each clock gets its own tree from its port, clk from the south edge and reg_clk from the west.
# Options that only the tree builder in use knows come from CTS_ARGS, among them the skew bound that
# keeps it from spending skew on timing and leaves the SRAM branch its share of the 80 ps budget. The
# tree's nets get no non-default rule, because timing repair after the tree can stop on them
# (ODB-0445).
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis {*}$cts_args -apply_ndr none
report_cts -out_file $reports_dir/6_cts_tree.txt
estimate_parasitics -placement

# SRAM BRANCH
# The SRAMs get a branch of their own, balanced by the tree builder, whose root buffer hangs on the
# output of the register tree's first buffer. Delay buffers ahead of that root then bring the pins
# ahead of the mean flop arrival by the SRAMs' assumed internal latency. Where the branch is late
# even from there, its root moves up to the port's own net.
set sram_latency {slow 100.0 fast 50.0}
set sram_tolerance 4.0
set root_cell BUFx16f_ASAP7_75t_SL
set delay_cell BUFx2_ASAP7_75t_R

set port_net [[[block] findBTerm clk] getNet]
set tree_root {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set tree_root [$iterm getInst]
    }
}
set tap_net [[[$tree_root findITerm Y] getNet] getName]
set port_net [$port_net getName]
lassign [$tree_root getLocation] x y
set root_x [microns $x]
set root_y [expr {[microns $y] + $row_height}]

make_net sram_clock
make_instance sram_clock_root [get_lib_cells */$root_cell]
set root [[block] findInst sram_clock_root]
$root setLocation [dbu $root_x] [dbu $root_y]
$root setPlacementStatus PLACED
connect_pin $tap_net sram_clock_root/A
connect_pin sram_clock sram_clock_root/Y
set sram_pins {}
dict for {name pins} $sram_clock_pins {
    foreach entry $pins {
        set pin [get_full_name [get_cells $name]]/[lindex $entry 0]
        connect_pin sram_clock $pin
        lappend sram_pins $pin
    }
}
clock_tree_synthesis {*}$cts_args -clk_nets sram_clock -apply_ndr none
report_cts -out_file $reports_dir/6_cts_sram_tree.txt
estimate_parasitics -placement

set flop_pins [flop_clock_pins clk]
set target [dict create]
foreach corner {slow fast} {
    set arrivals [lmap pin $flop_pins {clock_arrival $pin $corner}]
    dict set target $corner [expr {[mean $arrivals] - [dict get $sram_latency $corner]}]
}

# How far the SRAM pins land from their target, negative when early, at the worse corner
proc sram_error {} {
    global sram_pins target
    set worst 0.0
    foreach corner {slow fast} {
        set error [expr {[mean [lmap pin $sram_pins {clock_arrival $pin $corner}]] - [dict get $target $corner]}]
        if {abs($error) > abs($worst)} {
            set worst $error
        }
    }
    return $worst
}

if {[sram_error] > $sram_tolerance} {
    puts [format "sram branch: %.1f ps late on %s" [sram_error] $tap_net]
    disconnect_pin $tap_net sram_clock_root/A
    connect_pin $port_net sram_clock_root/A
    set tap_net $port_net
    estimate_parasitics -placement
}
puts "sram branch: root on $tap_net"

# Each delay buffer adds about 20 ps at the slow corner, so the root cell and the last delay
# buffer are sized too, and the count with the smallest miss is kept.
proc try_trims {} {
    global delays root_trims delay_trims
    set best [list Inf {} {}]
    set last [expr {[llength $delays] ? [lindex $delays end] : {}}]
    foreach root $root_trims {
        replace_cell sram_clock_root [get_lib_cells */$root]
        foreach cell [expr {$last eq {} ? {{}} : $delay_trims}] {
            if {$cell ne {}} {
                replace_cell $last [get_lib_cells */$cell]
            }
            estimate_parasitics -placement
            set error [sram_error]
            if {abs($error) < abs([lindex $best 0])} {
                set best [list $error $root $cell]
            }
        }
    }
    return [concat [llength $delays] $best]
}

set root_trims {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set delay_trims {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set delays {}
set best [try_trims]
replace_cell sram_clock_root [get_lib_cells */$root_cell]
estimate_parasitics -placement
while {[sram_error] < -$sram_tolerance && [llength $delays] < 12} {
    set buffer [insert_buffer -buffer_cell [get_lib_cells */$delay_cell] -load_pins [get_pins sram_clock_root/A] \
        -location [list $root_x [expr {$root_y + $row_height * ([llength $delays] + 1)}]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay]
    lappend delays [get_full_name $buffer]
    set trial [try_trims]
    if {abs([lindex $trial 1]) < abs([lindex $best 1])} {
        set best $trial
    }
    replace_cell sram_clock_root [get_lib_cells */$root_cell]
    replace_cell $buffer [get_lib_cells */$delay_cell]
    estimate_parasitics -placement
}

# Delay buffers beyond the best count come out again, the one next to the root first.
lassign $best count error root cell
while {[llength $delays] > $count} {
    set buffer [lindex $delays end]
    set input [get_nets -of_objects [get_pins $buffer/A]]
    set output [get_nets -of_objects [get_pins $buffer/Y]]
    disconnect_pin $output sram_clock_root/A
    disconnect_pin $input $buffer/A
    disconnect_pin $output $buffer/Y
    connect_pin $input sram_clock_root/A
    delete_instance $buffer
    delete_net $output
    set delays [lrange $delays 0 end-1]
}
replace_cell sram_clock_root [get_lib_cells */$root]
if {$cell ne {}} {
    replace_cell [lindex $delays end] [get_lib_cells */$cell]
}
estimate_parasitics -placement
puts [format "sram branch: %d delay buffers, %.1f ps from target (slow %.1f, fast %.1f)" [llength $delays] \
    [sram_error] [dict get $target slow] [dict get $target fast]]

# The repairs leave the branch as it is.
set branch [list sram_clock_root {*}$delays]
set frontier [list [[block] findNet sram_clock]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend branch [$inst getName]
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set frontier $next
}
set_dont_touch [get_cells $branch]
global_connect
estimate_parasitics -placement

# PORT BUDGETS
# The port delays count from the mean register arrival, which exists only now.
read_constraints_on_tree

# REPAIR
# Setup binds at the slow corner and hold at the fast one, and each repair looks at both.
repair_timing -setup
repair_timing -hold -hold_margin 10
restore_port_buffers

# LEGALIZATION
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 6_cts
write_stage 6_cts
