source [file join [file dirname [info script]] views libraries.tcl]

set platform_dir $::env(PLATFORM_DIR)
foreach input {DEF SPEF SDC} {
    if {![file isfile $::env($input)] || [file size $::env($input)] == 0} {
        error "missing or empty $input: $::env($input)"
    }
}
set path_count $::env(PATH_COUNT)
set endpoint_pattern $::env(ENDPOINT_PATTERN)
set dump [open $::env(OUT) w]

# LAYOUT, PARASITICS AND CONSTRAINTS
# As in the sign-off's timing: the slow corner alone, the final DEF and the SPEF that the sign-off
# extracted from it, and the constraints read as on a built tree.
read_kit_lef $platform_dir
read_corner_liberty $platform_dir slow
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set ends {}
foreach pin [all_registers -data_pins] {
    if {[regexp $endpoint_pattern [get_full_name $pin]]} {
        lappend ends $pin
    }
}
if {[llength $ends] == 0} {
    error "no register data pin matches $endpoint_pattern"
}

proc unannotated_nets {} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        error "could not read the parasitic annotation report"
    }
    set net_count [llength [[ord::get_db_block] getNets]]
    if {$count > 0.01 * $net_count} {
        error "$count of $net_count nets have no parasitics"
    }
    return $count
}

# The 1.0 session takes the pairs of the first case in the ECO's dump. The ECO's session takes its
# own worst paths, one for each endpoint. The search gives a path for each edge, so the list is cut
# to distinct endpoints.
proc choose_pairs {} {
    global ends path_count
    if {[info exists ::env(PAIRS)] && $::env(PAIRS) ne ""} {
        set pairs {}
        set cases 0
        set pairs_file [open $::env(PAIRS)]
        while {[gets $pairs_file line] >= 0} {
            if {[lindex $line 0] eq "case" && [incr cases] > 1} {
                break
            }
            if {[lindex $line 0] eq "path"} {
                lappend pairs [lrange $line 3 4]
            }
        }
        close $pairs_file
        if {[llength $pairs] == 0} {
            error "$::env(PAIRS) names no path"
        }
        return $pairs
    }
    set pairs {}
    set seen [dict create]
    foreach path [find_timing_paths -path_delay max -to $ends -group_path_count [expr {4 * $path_count}] \
            -endpoint_path_count 1 -sort_by_slack] {
        set end [get_full_name [get_property $path endpoint]]
        if {[dict exists $seen $end] || [dict size $seen] >= $path_count} {
            continue
        }
        dict set seen $end 1
        lappend pairs [list [get_full_name [get_property $path startpoint]] $end]
    }
    return $pairs
}

# One case: the worst slack, the slack of every grant endpoint and the report of each pair, with
# report_net for every net on it.
proc dump_case {name pairs} {
    global dump ends
    puts $dump "case $name"
    puts $dump "unannotated [unannotated_nets]"
    puts $dump [format "worst %.4f" [worst_slack -max]]
    foreach pin $ends {
        puts $dump [format "endpoint %.4f %s" [get_property $pin slack_max] [get_full_name $pin]]
    }
    set index 0
    foreach pair $pairs {
        lassign $pair start end
        if {[llength [get_ports -quiet $start]] == 1} {
            set from [list -from [get_ports $start]]
        } else {
            set from [list -through [get_pins $start]]
        }
        set paths [find_timing_paths -path_delay max {*}$from -to [get_pins $end]]
        if {[llength $paths] == 0} {
            puts $dump "path $index none $start $end"
            incr index
            continue
        }
        puts $dump [format "path %d %.4f %s %s" $index [get_property [lindex $paths 0] slack] $start $end]
        sta::redirect_string_begin
        report_checks -path_delay max {*}$from -to [get_pins $end] -format full_clock_expanded \
            -fields {input_pin slew cap fanout net} -digits 4
        set report [sta::redirect_string_end]
        if {![string match "*slack (*" $report]} {
            error "no report of the path from $start to $end"
        }
        foreach line [split $report \n] {
            puts $dump "| $line"
            if {[regexp {^\s+(\S+) \(net\)$} $line -> net_name]} {
                sta::redirect_string_begin
                report_net -digits 4 $net_name
                foreach net_line [split [sta::redirect_string_end] \n] {
                    puts $dump "> $net_line"
                }
            }
        }
        incr index
    }
}

proc read_masters {path} {
    set masters {}
    set masters_file [open $path]
    while {[gets $masters_file line] >= 0} {
        lappend masters [lrange $line 0 1]
    }
    close $masters_file
    if {[llength $masters] == 0} {
        error "$path lists no cell"
    }
    return $masters
}

proc put_masters {masters} {
    foreach entry $masters {
        lassign $entry name master
        set cell [get_cells -quiet $name]
        set lib_cell [get_lib_cells -quiet */$master]
        if {[llength $cell] != 1 || [llength $lib_cell] == 0} {
            error "cannot put $master on $name"
        }
        replace_cell $cell [lindex $lib_cell 0]
        if {[get_property $cell ref_name] ne $master} {
            error "$name did not take $master"
        }
    }
}

# LAYOUT AS IT STANDS
set case_name $::env(CASE)
set pairs [choose_pairs]
dump_case $case_name $pairs

# EXPERIMENTS ON THE ECO
# The cells that the ECO gave another master get 1.0's back, with the ECO's parasitics. Then 1.0's
# parasitics are read for the nets whose pins did not change, and last the ECO's masters return.
# Every swap keeps the cell's pins, so the parasitics stay on their nets.
if {[info exists ::env(MASTERS)] && $::env(MASTERS) ne ""} {
    set base_masters [read_masters $::env(MASTERS)]
    set eco_masters {}
    foreach entry $base_masters {
        lappend eco_masters [list [lindex $entry 0] [get_property [get_cells [lindex $entry 0]] ref_name]]
    }
    put_masters $base_masters
    dump_case ${case_name}_masters $pairs

    read_spef $::env(OVERLAY_SPEF)
    dump_case ${case_name}_both $pairs

    put_masters $eco_masters
    dump_case ${case_name}_wires $pairs
}
puts $dump "end"
close $dump
