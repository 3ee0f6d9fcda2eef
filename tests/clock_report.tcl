source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow clock_arrivals.tcl]

set failures 0
proc check {name passed detail} {
    puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# TARGETS
set skew_limit 80.0                  ;# ps, flops and SRAM clock pins with the SRAM latency
set insertion_limit 350.0            ;# ps at the slow corner
set sram_latency {slow 100.0 fast 50.0}

# LAYOUT AND LIBERTY
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_libraries {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro [list $request_sram $scoreboard_sram] {
    read_lef $platform_dir/lef/$macro.lef
}
set library_issues {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt $vt_libraries {
        foreach {group issue} $library_issues {
            read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${issue}.lib*]
        }
    }
    foreach macro [list $request_sram $scoreboard_sram] {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}
read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A routed layout is extracted, or takes the SPEF files given for it. A placed one gets the
# flow's estimate, with clock wires on M5.
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
    set parasitics "SPEF"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(REPORTS_DIR)/clock_report.spef
    read_spef $::env(REPORTS_DIR)/clock_report.spef
    set parasitics "extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "parasitics: $parasitics"

# ARRIVALS
set sram_pins {}
foreach cell [get_cells -filter "ref_name == $request_sram || ref_name == $scoreboard_sram" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend sram_pins $pin
        }
    }
}
check sram_pins [expr {[llength $sram_pins] == 20}] "[llength $sram_pins] SRAM clock pins on a clock, 20 expected"

set arrival [dict create]
foreach clock {clk reg_clk} {
    dict set flops $clock [flop_clock_pins $clock]
}
foreach corner {slow fast} {
    foreach pin [concat [dict get $flops clk] [dict get $flops reg_clk] $sram_pins] {
        set time [clock_arrival $pin $corner]
        if {$time eq {}} {
            report_arrival -scene $corner $pin
            error "[get_full_name $pin]: no rising clock edge at the $corner corner"
        }
        dict set arrival $corner [get_full_name $pin] $time
    }
}

# SKEW
# Each SRAM samples its pins later than its clock pin by its internal latency, so that latency is
# added to the pin's arrival before the spread is taken.
foreach corner {slow fast} {
    set latency [dict get $sram_latency $corner]
    set times [lmap pin [dict get $flops clk] {dict get $arrival $corner [get_full_name $pin]}]
    set flop_low [tcl::mathfunc::min {*}$times]
    set flop_high [tcl::mathfunc::max {*}$times]
    set sram_times [lmap pin $sram_pins {expr {[dict get $arrival $corner [get_full_name $pin]] + $latency}}]
    set low [tcl::mathfunc::min $flop_low {*}$sram_times]
    set high [tcl::mathfunc::max $flop_high {*}$sram_times]
    set skew [expr {$high - $low}]
    check skew_clk_$corner [expr {$skew <= $skew_limit}] [format \
        "%.1f ps (flops %.1f to %.1f, SRAMs with %.0f ps %.1f to %.1f), limit %.0f" $skew \
        $flop_low $flop_high $latency [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] $skew_limit]

    set times [lmap pin [dict get $flops reg_clk] {dict get $arrival $corner [get_full_name $pin]}]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    check skew_reg_clk_$corner [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %.0f" $skew $skew_limit]
}

# INSERTION DELAY
set latest 0.0
set latest_pin {}
dict for {pin time} [dict get $arrival slow] {
    if {$time > $latest} {
        set latest $time
        set latest_pin $pin
    }
}
check insertion [expr {$latest <= $insertion_limit}] [format "%.1f ps at %s, limit %.0f" $latest $latest_pin $insertion_limit]

# HAND-OFF REPORT
# For each SRAM clock pin, the arrival there and at the flops that drive the macro's inputs and
# that capture its outputs, at both corners.
proc spread {pins corner} {
    global arrival
    set times {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $arrival $corner $name]} {
            lappend times [dict get $arrival $corner $name]
        }
    }
    if {![llength $times]} {
        return [list 0 - - -]
    }
    return [list [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [mean $times]] \
        [format %.1f [tcl::mathfunc::max {*}$times]]]
}

proc register_clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        if {![[sta::sta_to_db_inst $cell] isBlock]} {
            lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        }
    }
    return $pins
}

set report_path $::env(REPORTS_DIR)/clock_report.txt
set report [open $report_path w]
puts $report "Clock arrival in ps, midway between early and late, parasitics: $parasitics"
puts $report "The SRAM's own sampling edge is assumed to follow its pin by [dict get $sram_latency slow] ps at the slow corner\
 and [dict get $sram_latency fast] ps at the fast one (column inside)."
puts $report [format "%-42s %-6s %8s %8s | %-29s | %-29s" "" "" "" "" "flops into the SRAM" "flops from the SRAM"]
puts $report [format "%-42s %-6s %8s %8s | %5s %7s %7s %7s | %5s %7s %7s %7s" \
    "SRAM clock pin" corner pin inside count min mean max count min mean max]
foreach pin [lsort -dictionary [lmap pin $sram_pins {get_full_name $pin}]] {
    set cell [get_cells -of_objects [get_pins $pin]]
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set launch_clocks [register_clock_pins [get_fanin -to $inputs -flat -only_cells]]
    set capture_clocks [register_clock_pins [get_fanout -from $outputs -flat -only_cells]]
    foreach corner {slow fast} {
        set time [dict get $arrival $corner $pin]
        puts $report [format "%-42s %-6s %8.1f %8.1f | %5s %7s %7s %7s | %5s %7s %7s %7s" $pin $corner \
            $time [expr {$time + [dict get $sram_latency $corner]}] {*}[spread $launch_clocks $corner] \
            {*}[spread $capture_clocks $corner]]
    }
}
close $report
puts "hand-off report: $report_path"

if {$failures} {
    puts "$failures clock check(s) failed"
    exit 1
}
