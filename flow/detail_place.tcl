set stage_input 4_scan_stitch.odb
source [file join [file dirname [info script]] common.tcl]

# REPAIR
# The functional mode holds scan_en and scan_mode at 0, and a constant net is never buffered. Their
# cases are lifted for the repair, so that every input port gets its own buffer and scan_en a
# buffer tree to every SE pin, and set again after.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Setup at the slow corner, by sizing and buffering the paths that wires made long.
repair_timing -setup -setup_margin 5 -skip_pin_swap
restore_port_buffers

# LEGALIZATION
detailed_placement
check_placement -verbose

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set timing [open $reports_dir/5_placed_timing.txt w]
puts $timing "wns [format %.1f [worst_slack -max -scene slow]] ps"
puts $timing "tns [format %.1f [total_negative_slack -max -scene slow]] ps"
close $timing
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports_dir/5_placed_timing.txt

# Worst endpoints by unit, the first part of the endpoint's instance path.
set units [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set unit [lindex [split [string map {\\ ""} $endpoint] ./] 0]
    regsub {\[[0-9]+\]$} $unit {[*]} unit
    set slack [get_property $path slack]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 $slack]
    }
    lassign [dict get $units $unit] count worst
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
}
set summary [open $reports_dir/5_placed_units.txt w]
puts $summary [format "%-20s %10s %12s" unit endpoints worst_ps]
dict for {unit entry} $units {
    puts $summary [format "%-20s %10d %12.1f" $unit {*}$entry]
}
close $summary

# UTILIZATION
report_design_area > $reports_dir/5_placed_area.txt

# STATIC DROP
# Cells take their power at the default activity, and the SRAMs the figures of the architecture.
foreach cell [get_cells -filter "ref_name == $request_sram" *] {
    set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$request_sram_mw * 1e-3}] -corner slow
}
foreach cell [get_cells -filter "ref_name == $scoreboard_sram" *] {
    set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$scoreboard_sram_mw * 1e-3}] -corner slow
}
set drop_report [open $reports_dir/5_placed_ir.txt w]
foreach {net_name supply} [list VDD $ir_voltage VSS 0.0] {
    analyze_power_grid -net $net_name -corner slow -vsrc $results_dir/bump_feeds_$net_name.csv \
        -voltage_file $reports_dir/5_ir_$net_name.csv
    set voltages [open $reports_dir/5_ir_$net_name.csv]
    gets $voltages
    set worst 0.0
    while {[gets $voltages line] >= 0} {
        set drop [expr {abs([lindex [split $line ,] 5] - $supply)}]
        if {$drop > $worst} {
            set worst $drop
            set place [lrange [split $line ,] 3 4]
        }
    }
    close $voltages
    puts $drop_report [format "%s worst drop %.2f mV, %.2f%% of %.2f V, at (%.1f, %.1f) um" \
        $net_name [expr {$worst * 1e3}] [expr {100 * $worst / $ir_voltage}] $ir_voltage {*}$place]
}
close $drop_report

write_stage 5_detail_place
