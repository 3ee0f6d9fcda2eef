source [file join [file dirname [info script]] session.tcl]

set margin 20.0
set report_path $reports_dir/hold_margin_$mode.txt

# Class of a hold path. SRAM paths come first, then scan, crossing and port paths.
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {[is_sram $start]} {
        return "SRAM output to flop"
    }
    if {[is_sram $end]} {
        return "flop to SRAM input"
    }
    if {(![sta::Pin_is_top_level_port $end] && [sta::Pin_port_name $end] eq "SI")
        || ([sta::Pin_is_top_level_port $start] && [string match scan_in* [get_full_name $start]])} {
        return "scan path"
    }
    if {$start_clock ne "NULL" && $end_clock ne "NULL" && [get_name $start_clock] ne [get_name $end_clock]} {
        return "crossing"
    }
    if {[sta::Pin_is_top_level_port $start] || [sta::Pin_is_top_level_port $end]} {
        return "port"
    }
    return "flop to flop"
}

# ENDPOINTS UNDER THE MARGIN
set close [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $close $name]} {
        dict set close $name [path_class $path]
    }
}
set by_class [dict create]
dict for {name class} $close {
    dict incr by_class $class
}

# WORST PATHS
set worst [lrange [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
if {![llength $worst]} {
    error "no hold paths in mode $mode"
}
set worst_slack [get_property [lindex $worst 0] slack]
if {![string is double -strict $worst_slack] || abs($worst_slack) > 1e6} {
    error "no finite hold slack in mode $mode"
}

# The SRAM's clock pin is the launch pin for its outputs and the capture pin for its inputs. A hold
# check launches on the early edge and captures on the late one, so those are the arrivals shown.
proc sram_clock {path class} {
    global report latency
    if {$class eq "SRAM output to flop"} {
        set clock_pin [sta::Edge_from_pin [lindex [get_timing_edges -to [get_property $path startpoint]] 0]]
        set arrival [lindex [clock_edge_arrival $clock_pin] 0]
        set inside [expr {[get_property $path slack] + $latency}]
    } elseif {$class eq "flop to SRAM input"} {
        set clock_pin [get_property $path endpoint_clock_pin]
        set arrival [lindex [clock_edge_arrival $clock_pin] 1]
        set inside [expr {[get_property $path slack] - ($latency - $::sram_hold_latency)}]
    } else {
        return
    }
    puts $report [format "             SRAM clock pin %s at %.1f ps, assumed internal latency %.0f ps" \
        [get_full_name $clock_pin] $arrival $latency]
    puts $report [format "             slack %.1f ps should the macro work that latency after its pin" $inside]
}

# REPORT
# The constraints already take part of the latency as hold uncertainty at the SRAM clock pins.
if {![info exists ::sram_hold_latency]} {
    error "the constraints set no sram_hold_latency"
}
set latency [dict get $sram_latency $corner]
set report [open $report_path w]
puts $report "Hold margin in mode $mode at the $corner corner ([dict get $corner_tags $corner] cells),\
    routed layout with SPEF"
puts $report "Inputs: $::env(DEF), $::env(SPEF), $::env(SDC)"
puts $report ""
puts $report [format "Hold endpoints under %.0f ps: %d" $margin [dict size $close]]
puts $report [format "Worst hold slack: %.1f ps" $worst_slack]
puts $report ""
puts $report [format "%-22s %9s" "class" endpoints]
foreach class [lsort [dict keys $by_class]] {
    puts $report [format "%-22s %9d" $class [dict get $by_class $class]]
}
puts $report ""
puts $report "Worst ten hold paths, one for each endpoint, slack in ps"
puts $report ""
set classes {}
set number 0
foreach path $worst {
    incr number
    set class [path_class $path]
    lappend classes $class
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $report [format "%2d %8.1f  %s" $number [get_property $path slack] $class]
    puts $report "             from [get_full_name $start]"
    puts $report "             to   [get_full_name $end]"
    sram_clock $path $class
}

# SRAM PATHS
puts $report ""
puts $report "Worst hold path into and out of each SRAM type, slack in ps"
puts $report ""
dict for {group cells} $sram_cells {
    set inputs [get_pins -of_objects $cells -filter "direction == input && is_clock == 0"]
    foreach {class query} [list "SRAM output to flop" [list -from $cells] "flop to SRAM input" [list -to $inputs]] {
        set path [lindex [find_timing_paths -path_delay min {*}$query -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            error "no hold path for $group, $class"
        }
        puts $report [format "   %8.1f  %s, %s" [get_property $path slack] $group $class]
        puts $report "             from [get_full_name [get_property $path startpoint]]"
        puts $report "             to   [get_full_name [get_property $path endpoint]]"
        sram_clock $path $class
    }
}
puts $report ""
puts $report "SRAM timing rests on the typical-only views. The views give no internal clock latency. The slacks"
puts $report "above carry the $::sram_hold_latency ps of hold uncertainty that the constraints add at the SRAM clock pins, and"
puts $report "the second figure shows the slack should the macro sample its inputs and launch its outputs the whole"
puts $report "assumed latency after its clock pin."
close $report

set counts [dict create]
foreach class $classes {
    dict incr counts $class
}
set summary [join [lmap {class count} $counts {format "%d %s" $count $class}] ", "]
puts [format "hold margin %s: %d endpoints under %.0f ps, worst %.1f ps, worst ten: %s" $mode [dict size $close] \
    $margin $worst_slack $summary]
puts "hold margin $mode: $report_path"
