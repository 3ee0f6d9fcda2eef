source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc check {name passed detail} {
    puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# TARGETS
set hold_area_limit 10.0             ;# percent of the cell area
set slvt_limit 35.0                  ;# percent of the cells
set hold_prefix hold                 ;# instances that hold repair adds

# LAYOUT
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_libraries {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro [list $request_sram $scoreboard_sram] {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# CENSUS
# Taps, fillers and decaps carry no logic and are left out, and so are the macros.
set cells 0
set slvt 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set vt_counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match {TAPCELL*} [$master getName]]} {
        continue
    }
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
    dict incr vt_counts $vt
    if {$vt eq "SL"} {
        incr slvt
    }
    if {[string match $hold_prefix* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $cell_area}]
    }
}
check cells [expr {$cells > 0}] "$cells cells, [format %.1f $area] um2, by threshold: $vt_counts"

set hold_pct [expr {100.0 * $hold_area / $area}]
check hold_buffers [expr {$hold_pct < $hold_area_limit}] \
    [format "%d cells, %.1f um2, %.2f%% of the cell area, limit %.0f%%" $hold_cells $hold_area $hold_pct $hold_area_limit]

set slvt_pct [expr {100.0 * $slvt / $cells}]
check slvt_share [expr {$slvt_pct < $slvt_limit}] \
    [format "%d cells, %.1f%% of the cells, limit %.0f%%" $slvt $slvt_pct $slvt_limit]

if {$failures} {
    puts "$failures cell mix check(s) failed"
    exit 1
}
