set stage_input 1_floorplan.odb
source [file join [file dirname [info script]] common.tcl]

# SYNCHRONIZERS
# Every rsch_sync and rsch_reset_sync instance holds a first_stage register, and all flops under
# such an instance stay plain flops, out of the chains.
set sync_prefixes {}
foreach inst [[block] getInsts] {
    if {[regexp [format {^(.*)\.%s[\\$]} $sync_stage_name] [$inst getName] -> prefix]} {
        lappend sync_prefixes $prefix.
    }
}
set sync_prefixes [lsort -unique $sync_prefixes]
if {[llength $sync_prefixes] == 0} {
    error "no synchronizer found by its $sync_stage_name register"
}

proc is_sync {name} {
    foreach prefix $::sync_prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# SWAP
# DFFHQNxN becomes SDFHxN of the same threshold voltage. Both have only QN, so the functional path
# keeps its polarity, and scan_en drives every SE pin.
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set name [$inst getName]
    if {[is_sync $name]} {
        lappend kept "$name [$master getName]"
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
        error "$name: [$master getName] has no scan twin"
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $twin $name]
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# CLOCK GATE TEST ENABLES
# Gates that synthesis infers come with SE tied low, which would stop their flops in shift. scan_en
# takes over each such SE, and a tie cell left without loads goes.
set test_enabled 0
set tie_nets [dict create]
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set tie_net [$test_pin getNet]
    if {$tie_net eq "NULL" || $tie_net eq $scan_enable} {
        continue
    }
    set drivers [lsearch -all -inline -not [lmap iterm [$tie_net getITerms] {
        expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : ""}
    }] ""]
    if {[llength $drivers] != 1 || ![string match TIELO* [[lindex $drivers 0] getName]]} {
        error "[$inst getName]: SE is on [$tie_net getName], neither scan_en nor a tie-low cell"
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    dict set tie_nets [$tie_net getName] $tie_net
    incr test_enabled
}
set ties_removed 0
foreach net [dict values $tie_nets] {
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        odb::dbNet_destroy $net
        incr ties_removed
    }
}
global_connect

set report [open $reports_dir/2_scan_swap.txt w]
puts $report "scan flops $swapped"
puts $report "synchronizer flops [llength $kept]"
puts $report "clock gates given scan_en $test_enabled, tie cells removed $ties_removed"
foreach line [lsort $kept] {
    puts $report "  $line"
}
close $report
puts "scan swap: $swapped flops, [llength $kept] synchronizer flops kept"

write_stage 2_scan_swap
