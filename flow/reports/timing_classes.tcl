# SETUP BY CLASS
# Classes follow the design's data flow. A path belongs to the first class whose rule it meets, so
# port, clock gate enable and pause paths are taken out before the units are.
proc timing_class {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_port [sta::Pin_is_top_level_port $start]
    set end_port [sta::Pin_is_top_level_port $end]
    if {$start_port || $end_port} {
        return ports
    }
    if {[string match ICG* [get_property [sta::Pin_instance $end] ref_name]]} {
        return clock_gates
    }
    if {[regexp {^u_config\.pause|^u_weight\.paused} $start_name]
        || [regexp {^u_config\.pause|^u_weight\.paused} $end_name]} {
        return pause
    }
    set start_unit [lindex [split $start_name ./] 0]
    set end_unit [lindex [split $end_name ./] 0]
    if {$start_unit eq "u_scoreboard" || $end_unit eq "u_scoreboard"} {
        return scoreboard
    }

    # The request SRAMs' reads go to the bank slices' matcher-side registers, and their address
    # and data come from the slices.
    if {[get_property [sta::Pin_instance $start] ref_name] eq $::request_sram} {
        return sram_to_matcher
    }
    if {[get_property [sta::Pin_instance $end] ref_name] eq $::request_sram} {
        return matcher_to_sram
    }
    if {$start_unit eq "u_matcher" && $end_unit eq "u_matcher"} {
        return grant_accept
    }
    if {$start_unit eq "u_weight" || $end_unit eq "u_weight"} {
        return weights
    }
    if {$end_unit eq "u_intake" || [string match g_bank* $end_unit]} {
        return intake
    }
    if {$end_unit in {u_cmd_builder u_bank_timers} || $start_unit in {u_cmd_builder u_bank_timers}} {
        return command_builder
    }
    return rest
}

set timing_classes {grant_accept sram_to_matcher matcher_to_sram weights scoreboard intake command_builder
    pause clock_gates ports rest}

# One line a class: endpoints, endpoints under 0 and under 20 ps, and the worst path, at the slow
# corner in mode func.
proc report_timing_classes {file_name title scene_args} {
    global timing_classes
    set table [dict create]
    foreach class $timing_classes {
        dict set table $class [list 0 0 0 Inf {} {}]
    }
    # The worst path to a slice register seldom starts at an SRAM, so the SRAM reads are timed
    # again from the macros, and such a register then counts in both classes.
    set paths [find_timing_paths -path_delay max {*}$scene_args -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
    set reads [find_timing_paths -path_delay max {*}$scene_args -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack -from [get_cells -filter "ref_name == $::request_sram" *]]
    foreach path [concat $paths $reads] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        set class [timing_class $start $end]
        lassign [dict get $table $class] count failing close worst worst_start worst_end
        incr count
        if {$slack < 0.0} {
            incr failing
        }
        if {$slack < 20.0} {
            incr close
        }
        if {$slack < $worst} {
            set worst $slack
            set worst_start [get_full_name $start]
            set worst_end [get_full_name $end]
        }
        dict set table $class [list $count $failing $close $worst $worst_start $worst_end]
    }
    set report [open $file_name w]
    puts $report "# $title"
    puts $report [format "%-16s %9s %7s %7s %9s  %s" class endpoints "< 0" "< 20" worst_ps "worst path"]
    foreach class $timing_classes {
        lassign [dict get $table $class] count failing close worst worst_start worst_end
        set worst_text [expr {$count ? [format %.1f $worst] : "-"}]
        puts $report [format "%-16s %9d %7d %7d %9s  %s" $class $count $failing $close $worst_text \
            [expr {$count ? "$worst_start -> $worst_end" : ""}]]
    }
    close $report
}
