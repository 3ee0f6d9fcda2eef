source [file join [file dirname [info script]] .. settings.tcl]

# KIT VIEWS
# The cell libraries come first because the first one read sets the units (ps, fF). The SRAMs have
# a typical view only, which serves every corner.
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc read_corner_liberty {platform_dir corner {scene {}}} {
    global vt_libraries library_dates request_sram scoreboard_sram
    set tag [dict get {slow SS fast FF} $corner]
    set scene_args [expr {$scene eq {} ? {} : [list -corner $scene]}]
    foreach vt $vt_libraries {
        foreach {group date} $library_dates {
            read_liberty {*}$scene_args [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
        }
    }
    foreach macro [list $request_sram $scoreboard_sram] {
        read_liberty {*}$scene_args $platform_dir/lib/NLDM/$macro.lib
    }
}

proc read_kit_lef {platform_dir} {
    global vt_libraries request_sram scoreboard_sram
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_libraries {
        read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
    foreach macro [list $request_sram $scoreboard_sram] {
        read_lef $platform_dir/lef/$macro.lef
    }
}
