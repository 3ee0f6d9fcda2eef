source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. clock_arrivals.tcl]

if {$mode ne "func"} {
    error "the SRAM paths are reported in mode func, not $mode"
}
set rows_path $reports_dir/sram_paths_$corner.rows
set report_path $reports_dir/sram_paths_$corner.txt

# Worst path of a query, as {slack startpoint endpoint}
proc worst_path {delay args} {
    set path [lindex [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "no $delay path for $args"
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "no finite $delay slack for $args"
    }
    return [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The constraints already take part of the latency as hold uncertainty at the SRAM clock pins.
if {![info exists ::sram_hold_latency]} {
    error "the constraints set no sram_hold_latency"
}

# CLOCK ARRIVALS
# Midway between early and late, as the clock report takes them, to show where the SRAM branch
# stands against the flops.
set flop_mean [mean [lmap pin [flop_clock_pins clk] {clock_arrival $pin default}]]

# SLACKS
# Moving the SRAM clock later by d adds d to the setup slack of the paths into the macro and to the
# hold slack of the paths out of it, and takes d from the other two.
set rows [open $rows_path w]
set report [open $report_path w]
puts $report "Worst SRAM paths in mode func at the $corner corner ([dict get $corner_tags $corner] cells), slack in ps"
puts $report ""
dict for {group cells} $sram_cells {
    set inputs [get_pins -of_objects $cells -filter "direction == input && is_clock == 0"]
    set clock_pins [get_pins -of_objects $cells -filter "direction == input && is_clock == 1"]
    set slacks [dict create]
    foreach {name delay query} [list \
        setup_out max [list -from $cells] hold_out min [list -from $cells] \
        setup_in max [list -to $inputs] hold_in min [list -to $inputs]] {
        lassign [worst_path $delay {*}$query] slack start end
        dict set slacks $name $slack
        puts $report [format "%-10s %-8s %8.1f  from %s" $group $name $slack $start]
        puts $report [format "%-10s %-8s %8s  to   %s" "" "" "" $end]
    }
    set early [expr {min([dict get $slacks setup_in], [dict get $slacks hold_out])}]
    set late [expr {min([dict get $slacks hold_in], [dict get $slacks setup_out])}]
    set sram_mean [mean [lmap pin $clock_pins {clock_arrival $pin default}]]
    puts $report [format "%-10s allowed shift %.1f early, %.1f late" $group $early $late]
    puts $report [format "%-10s clock pins at %.1f ps on average, flops at %.1f ps, assumed internal latency %.0f ps" \
        $group $sram_mean $flop_mean [dict get $sram_latency $corner]]
    puts $report ""
    puts $rows [list $group $corner {*}[dict values $slacks] $early $late $sram_mean $flop_mean \
        [dict get $sram_latency $corner] $::sram_hold_latency]
}
close $rows
close $report
puts "sram paths $corner: $report_path"
