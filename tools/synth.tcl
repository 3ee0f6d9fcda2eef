set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set report_dir $::env(SYNTH_REPORTS)
file mkdir $out_dir $report_dir

set_thread_count $::env(THREADS)

# LIBRARIES
foreach library $::env(LIBERTY) {
    read_liberty $library
}

# DFFHQx4 has no scan twin and scan flops come with the scan swap. The fractional drives stay
# barred, as in the kit's platform settings, so that repair in layout draws on the same cells.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# SOURCES
read_rtl -top $top {*}$::env(RTL_FILES)
foreach folder $::env(RTL_INCLUDES) {
    read_rtl -include $folder
}

# REGISTERS
# Registers keep their names, polarity and duplicates, so that the layout can be proved register
# by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The units keep their borders, so that every cell can be counted to one of them. Across the
# borders (-all -across) the build was 4% smaller, but a sixth of the cells then fell to the top.
set units {
    rsch_intake rsch_bank_slice rsch_weight rsch_matcher rsch_bank_timers rsch_cmd_builder
    rsch_scoreboard rsch_regport rsch_config rsch_reset_sync
}
set_keep_hierarchy -in_place $units

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

# CLOCK GATING
# A build that names a gate cell gets one for each enable of its free-running registers. Registers
# behind the RTL's own gates keep their multiplexers, since a second gate in series pairs with no
# register of the RTL in the equivalence check.
set clock_gate_cell $::env(CLOCK_GATE_CELL)
if {$clock_gate_cell ne ""} {
    set_clock_gating -cells $clock_gate_cell -not_behind_gates
}

# SYNTHESIS
synthesize -stages $out_dir/stages
if {$clock_gate_cell ne ""} {
    write_hints $out_dir/hints
}

# RESULTS
write_netlist -flat -paths $out_dir/$top.v
report_results > $report_dir/results.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/paths.txt
report_cell_usage > $report_dir/cells_by_module.txt
report_self_check > $report_dir/self_check.txt

# CELLS PER UNIT
# A cell name begins with its instance path, so the first level of the path names the unit.
set counts [dict create]
foreach cell [get_cells *] {
    if {![regexp {^([^/.]+)[/.]} [get_full_name $cell] -> unit]} {
        set unit "(top)"
    }
    regsub {\[[0-9]+\]$} $unit {[*]} unit
    if {![dict exists $counts $unit]} {
        dict set counts $unit {0 0 0.0}
    }
    lassign [dict get $counts $unit] cells registers area
    incr cells
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
        incr registers
    }
    set area [expr {$area + [get_property $cell area]}]
    dict set counts $unit [list $cells $registers $area]
}
set table [open $report_dir/cells_by_unit.txt w]
puts $table [format "%-16s %8s %10s %10s" instance cells registers area_um2]
set total {0 0 0.0}
foreach unit [lsort [dict keys $counts]] {
    lassign [dict get $counts $unit] cells registers area
    puts $table [format "%-16s %8d %10d %10.1f" $unit $cells $registers $area]
    set total [lmap sum $total part [list $cells $registers $area] {expr {$sum + $part}}]
}
puts $table [format "%-16s %8d %10d %10.1f" total {*}$total]
close $table
