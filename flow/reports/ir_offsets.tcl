# STATIC DROP AGAINST THE BUMP OFFSET
# Where the chip places the block decides which M9 points its bumps feed. Every offset in y of
# bump_offsets_y must keep the drop of both nets within ir_limit_pct of the supply.
set stage_db $::env(STAGE_DB)
if {![file isfile $stage_db]} {
    error "no database $stage_db"
}
if {[file normalize [file dirname $stage_db]] ne [file normalize $::env(RESULTS_DIR)]} {
    error "$stage_db does not lie in RESULTS_DIR ($::env(RESULTS_DIR))"
}
set stage_input [file tail $stage_db]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. bumps.tcl]

if {![info exists bump_offsets_y]} {
    set bump_offsets_y {}
    for {set dy 0} {$dy <= 48} {incr dy 2} {
        lappend bump_offsets_y $dy
    }
}
if {![info exists ir_limit_pct]} {
    set ir_limit_pct 3.0
}
set work_dir $reports_dir/ir_offsets
file mkdir $work_dir

# CELL PLACES
# A stage before placement has its cells at no place, and the cells of a global placement stand off
# the rails, so the power of either would reach no grid. They are placed or legalized here in memory
# only, and the database is never written.
set unplaced 0
foreach inst [[block] getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    global_placement -density $place_density
    detailed_placement
    set placement "$unplaced unplaced cells were placed in memory for this analysis by a quick global placement and legalization. The database was not written."
} elseif {[catch {check_placement}]} {
    detailed_placement
    set placement "The cells were legalized in memory for this analysis. The database was not written."
} else {
    set placement "All cells stand where the database places them."
}
estimate_parasitics -placement

# POWER
# Cells take their power at the default activity and the SRAMs the figures of the architecture,
# unless POWER_TSV gives the sign-off's own power of each instance.
set power_tsv [expr {[info exists ::env(POWER_TSV)] ? $::env(POWER_TSV) : ""}]
set faults {}
if {$power_tsv eq ""} {
    foreach cell [get_cells -filter "ref_name == $request_sram" *] {
        set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$request_sram_mw * 1e-3}] -corner slow
    }
    foreach cell [get_cells -filter "ref_name == $scoreboard_sram" *] {
        set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$scoreboard_sram_mw * 1e-3}] -corner slow
    }
    set power "Cells at the default activity, request SRAMs at $request_sram_mw mW and scoreboard SRAMs at $scoreboard_sram_mw mW."
} else {
    set table [open $power_tsv]
    set columns [split [gets $table] \t]
    set name_column [lsearch -exact $columns instance]
    set power_column [lsearch -exact $columns total_w]
    if {$name_column < 0 || $power_column < 0} {
        error "$power_tsv has no instance or total_w column"
    }
    set table_power [dict create]
    set table_total 0.0
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        set watts [lindex $fields $power_column]
        if {![string is double -strict $watts]} {
            error "$power_tsv: no power in line '$line'"
        }
        dict set table_power [lindex $fields $name_column] $watts
        set table_total [expr {$table_total + $watts}]
    }
    close $table

    # The table names instances without the escapes of the database. It must be the power of this
    # very layout, so an instance on one side only is a fault.
    set matched 0
    set missing 0
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set key [string map {\\ {}} $name]
        if {[dict exists $table_power $key]} {
            set_pdnsim_inst_power -inst $name -power [dict get $table_power $key] -corner slow
            dict unset table_power $key
            incr matched
        } else {
            incr missing
        }
    }
    # Fillers of the table draw no power and may be missing from a stage before fill.
    set unmatched 0
    set unmatched_power 0.0
    dict for {name watts} $table_power {
        if {$watts != 0.0} {
            incr unmatched
            set unmatched_power [expr {$unmatched_power + $watts}]
        }
    }
    if {$missing} {
        lappend faults "$missing cells of the database are not in $power_tsv"
    }
    if {$unmatched} {
        lappend faults [format "%d instances of %s, %.3f mW, are not in the database" \
            $unmatched $power_tsv [expr {$unmatched_power * 1e3}]]
    }
    set power [format "Sign-off power of %s, %.2f mW, on %d instances." $power_tsv [expr {$table_total * 1e3}] $matched]
}

# ANALYSIS AT EACH OFFSET
# A failed analysis or an empty voltage file is recorded as a fault of its offset, and the
# other offsets still run.
set results [dict create]
set worst_offset {}
set worst_pct -1.0
# The chip's VSS sites lie on multiples of the pitch and its VDD sites half a pitch off, so dy is
# the copy's Y modulo the pitch, whatever offset the build's own feeds were written for.
set half_pitch [expr {$bump_pitch / 2}]
foreach dy $bump_offsets_y {
    set feeds [dict create]
    foreach {net_name origin supply} [list VDD [list $half_pitch $half_pitch] $ir_voltage VSS {0.0 0.0} 0.0] {
        lassign $origin x0 y0
        set points [bump_feeds $net_name [list $x0 [expr {$y0 - $dy}]]]
        dict set feeds $net_name $points
        set feed_file $work_dir/feeds_${dy}_$net_name.csv
        set voltage_file $work_dir/voltages_$net_name.csv
        write_bump_feeds $feed_file $points $supply
        file delete $voltage_file
        if {![llength $points]} {
            lappend faults "dy $dy um: $net_name has no feed point"
            dict set results $dy $net_name {}
            continue
        }
        if {[catch {analyze_power_grid -net $net_name -corner slow -vsrc $feed_file -voltage_file $voltage_file} message]} {
            lappend faults "dy $dy um: $net_name analysis failed ($message)"
            dict set results $dy $net_name {}
            continue
        }
        if {![file exists $voltage_file]} {
            lappend faults "dy $dy um: $net_name analysis wrote no voltages"
            dict set results $dy $net_name {}
            continue
        }
        set voltages [open $voltage_file]
        gets $voltages
        set rows 0
        set worst -1.0
        while {[gets $voltages line] >= 0} {
            set fields [split $line ,]
            set drop [expr {abs([lindex $fields 5] - $supply)}]
            if {$drop > $worst} {
                set worst $drop
                set place [lrange $fields 3 4]
            }
            incr rows
        }
        close $voltages
        if {!$rows} {
            lappend faults "dy $dy um: $net_name analysis gave no voltages"
            dict set results $dy $net_name {}
            continue
        }
        set pct [expr {100 * $worst / $ir_voltage}]
        dict set results $dy $net_name [list $pct [expr {$worst * 1e3}] {*}$place [llength $points]]
        if {$pct > $ir_limit_pct} {
            lappend faults [format "dy %s um: %s drops %.2f%% (%.2f mV), over the %.1f%% limit" \
                $dy $net_name $pct [expr {$worst * 1e3}] $ir_limit_pct]
        }
        if {$pct > $worst_pct} {
            set worst_pct $pct
            set worst_offset $dy
        }
    }
    if {$worst_offset eq $dy} {
        set worst_feeds $feeds
    }
}

# REPORT
proc drop_columns {result} {
    if {$result eq {}} {
        return [format "%6s %6s %-16s %6s" - - "no result" -]
    }
    lassign $result pct millivolts x y count
    return [format "%6.2f %6.2f %-16s %6d" $pct $millivolts [format "(%.1f, %.1f)" $x $y] $count]
}

set report [open $reports_dir/ir_offsets.txt w]
puts $report "Static drop at the slow corner ($ir_voltage V) with the bump arrays moved south by dy, x offset 0"
puts $report "Database: $stage_db"
puts $report $placement
puts $report $power
puts $report "Limit: $ir_limit_pct% of the supply on each net"
puts $report ""
puts $report [format "%5s  %6s %6s %-16s %6s   %6s %6s %-16s %6s" dy VDD VDD VDD VDD VSS VSS VSS VSS]
puts $report [format "%5s  %6s %6s %-16s %6s   %6s %6s %-16s %6s" um % mV "worst at, um" feeds % mV "worst at, um" feeds]
foreach dy $bump_offsets_y {
    puts $report [format "%5s  %s   %s" $dy [drop_columns [dict get $results $dy VDD]] [drop_columns [dict get $results $dy VSS]]]
}
puts $report ""
if {$worst_offset ne {}} {
    set worst_drops {}
    foreach net_name {VDD VSS} {
        set result [dict get $results $worst_offset $net_name]
        lappend worst_drops [expr {$result eq {} ? "$net_name no result" : [format "%s %.2f%%" $net_name [lindex $result 0]]}]
    }
    puts $report "Worst offset: dy $worst_offset um ([join $worst_drops {, }])"
    write_power_sources $reports_dir/power_sources_worst.toml [list \
        "Feed points at the bump pads with the arrays moved south by $worst_offset um, the worst offset" \
        "of the drop analysis on $stage_db, written by flow/reports/ir_offsets.tcl."] $worst_feeds
} else {
    puts $report "Worst offset: none, no analysis gave a result"
}
foreach fault $faults {
    puts $report "FAIL $fault"
}
if {![llength $faults]} {
    puts $report "PASS every offset within $ir_limit_pct%"
}
close $report

foreach fault $faults {
    puts "ir offsets: FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}
