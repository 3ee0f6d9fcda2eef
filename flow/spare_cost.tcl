source [file join [file dirname [info script]] reports session.tcl]
source [file join [file dirname [info script]] reports timing_classes.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set endpoint_pattern $::env(ENDPOINT_PATTERN)
set dump [open $::env(OUT) w]
puts $dump "case $::env(CASE)"
puts $dump "layout $::env(DEF)"
puts $dump "parasitics $::env(SPEF)"
puts $dump "unannotated $unannotated"
puts $dump [format "worst %.4f" [worst_slack -max]]

proc pin_location {name} {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
        set box [[sta::sta_to_db_port $port] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "no pin $name"
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        error "$name has no shape"
    }
    return [list $x $y]
}

# The output of a report as a string. with_output_to_variable runs its command outside the calling
# procedure, so the redirection is made here and ended even when the report fails.
proc captured {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message options]
    set text [sta::redirect_string_end]
    if {$failed} {
        return -options $options $message
    }
    return $text
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# SPARE CELLS
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        puts $dump "spare [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]]\
            [microns [$box yMax]]"
    }
}

# One path: the report with the clocks expanded, then the place of every pin on it and the
# parasitics of every net.
proc dump_path {role class start end} {
    global dump
    # The start of a path is the register's output pin, which only -through takes.
    set start_port [get_ports -quiet $start]
    set from [expr {[llength $start_port] == 1 ? [list -from $start_port] : [list -through [get_pins $start]]}]
    set end_port [get_ports -quiet $end]
    set to [expr {[llength $end_port] == 1 ? [list -to $end_port] : [list -to [get_pins $end]]}]
    set paths [find_timing_paths -path_delay max {*}$from {*}$to]
    if {[llength $paths] == 0} {
        puts $dump "path $role $class none $start $end"
        return
    }
    puts $dump [format "path %s %s %.4f %s %s" $role $class [get_property [lindex $paths 0] slack] $start $end]
    set report [captured report_checks -path_delay max {*}$from {*}$to -format full_clock_expanded \
        -fields {input_pin slew cap fanout net} -digits 4]
    if {![string match "*slack (*" $report]} {
        error "no report of the path from $start to $end"
    }
    set nets {}
    foreach line [split $report \n] {
        puts $dump "| $line"
        if {[regexp {^\s+(\S+) \(net\)$} $line -> net_name]} {
            lappend nets $net_name
        } elseif {[regexp {\s[v^] (\S+) \((\S+)\)$} $line -> pin_name master]} {
            lassign [pin_location $pin_name] x y
            puts $dump "pin $pin_name [microns $x] [microns $y]"
        }
    }
    foreach net_name [lsort -unique $nets] {
        set net_report [captured report_net -digits 4 $net_name]
        if {![regexp {Pin capacitance: (?:\S+-)?([-0-9.]+)} $net_report -> pin_cap]
            || ![regexp {Wire capacitance: (?:\S+-)?([-0-9.]+)} $net_report -> wire_cap]
            || ![regexp {Number of loads: (\d+)} $net_report -> loads]} {
            error "could not read the report of net $net_name"
        }
        puts $dump "net $net_name $loads $pin_cap $wire_cap"
    }
}

# WORST PATH OF EACH CLASS
# As in the class report, with the SRAM reads timed again from the macros, and only the endpoints
# that match the pattern counted. Each search is read before the next one starts, because a search
# frees the paths of the one before.
set worst_paths [dict create]
set class_counts [dict create]
set matched 0

proc take_worst {paths} {
    global worst_paths class_counts matched endpoint_pattern
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {![regexp $endpoint_pattern [get_full_name $end]]} {
            continue
        }
        incr matched
        set class [timing_class $start $end]
        set slack [get_property $path slack]
        dict incr class_counts $class
        if {![dict exists $worst_paths $class] || $slack < [lindex [dict get $worst_paths $class] 0]} {
            dict set worst_paths $class [list $slack [get_full_name $start] [get_full_name $end]]
        }
    }
}

take_worst [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
take_worst [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack \
    -from [get_cells -filter "ref_name == $::request_sram" *]]
if {$matched == 0} {
    error "no endpoint matches $endpoint_pattern"
}
puts $dump "matched $matched"
foreach class $timing_classes {
    if {[dict exists $worst_paths $class]} {
        lassign [dict get $worst_paths $class] slack start end
        puts $dump [format "class %s %d %.4f %s %s" $class [dict get $class_counts $class] $slack $start $end]
    } else {
        puts $dump "class $class 0 none"
    }
}
dict for {class worst} $worst_paths {
    dump_path own $class [lindex $worst 1] [lindex $worst 2]
}

# PAIRS OF THE OTHER BUILD
# The start and end of each class's worst path in the other build, timed here.
if {[info exists ::env(PAIRS)] && $::env(PAIRS) ne ""} {
    set pairs_file [open $::env(PAIRS)]
    set pair_count 0
    while {[gets $pairs_file line] >= 0} {
        set words [split $line " "]
        if {[lindex $words 0] eq "class" && [lindex $words 2] > 0} {
            dump_path other [lindex $words 1] [lindex $words 4] [lindex $words 5]
            incr pair_count
        }
    }
    close $pairs_file
    if {$pair_count == 0} {
        error "$::env(PAIRS) names no class path"
    }
}
puts $dump "end"
close $dump
