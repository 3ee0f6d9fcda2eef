source [file join [file dirname [info script]] .. settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

set platform_dir $::env(PLATFORM_DIR)
set reports_dir $::env(REPORTS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set corner_tags {slow SS fast FF}
set sram_latency {slow 100.0 fast 50.0}
if {![dict exists $corner_tags $corner]} {
    error "unknown corner '$corner', expected slow or fast"
}
foreach input {DEF SPEF SDC} {
    if {![file isfile $::env($input)] || [file size $::env($input)] == 0} {
        error "missing or empty $input: $::env($input)"
    }
}
file mkdir $reports_dir

# LIBRARIES
# One corner in the session. The SRAMs have a typical view only, which serves both corners.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_libraries {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro [list $request_sram $scoreboard_sram] {
    read_lef $platform_dir/lef/$macro.lef
}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set tag [dict get $corner_tags $corner]
foreach vt $vt_libraries {
    foreach {group date} $library_dates {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
}
foreach macro [list $request_sram $scoreboard_sram] {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# DESIGN AND PARASITICS
read_def $::env(DEF)
read_spef $::env(SPEF)

# A SPEF that belongs to another layout leaves most drivers unannotated, and the session stops.
# Outputs that drive no net, such as open spare outputs, have nothing to annotate and are not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "could not read the parasitic annotation report"
}
set unannotated 0
set in_list 0
foreach line [split $annotation \n] {
    if {[string match "Found *" $line]} {
        set in_list [string match "Found * unannotated drivers*" $line]
        continue
    }
    set pin [get_pins -quiet [string trim $line]]
    if {!$in_list || $pin eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
        incr unannotated
    }
}
set net_count [llength [[ord::get_db_block] getNets]]
if {$unannotated > 0.01 * $net_count} {
    error "$unannotated of $net_count nets have no parasitics from $::env(SPEF)"
}

# CONSTRAINTS
# Read as on a built tree, so the clocks propagate and the port budgets count from the mean
# register arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# SRAMS
set sram_cells [dict create]
foreach {group master} [list request $request_sram scoreboard $scoreboard_sram] {
    dict set sram_cells $group [get_cells -filter "ref_name == $master" *]
}
if {[llength [dict get $sram_cells request]] != 16 || [llength [dict get $sram_cells scoreboard]] != 2} {
    error "expected 16 request and 2 scoreboard SRAMs, found [llength [dict get $sram_cells request]] and\
        [llength [dict get $sram_cells scoreboard]]"
}
set sram_masters [list $request_sram $scoreboard_sram]

proc is_sram {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return 0
    }
    return [expr {[get_property [sta::Pin_instance $pin] ref_name] in $::sram_masters}]
}

# Early and late arrival of the rising clock edge at a pin, in ps
proc clock_edge_arrival {pin} {
    with_output_to_variable report [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "no rising clock edge at [get_full_name $pin]"
    }
    return [list $early $late]
}
