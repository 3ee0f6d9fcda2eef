source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_libraries {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro [list $request_sram $scoreboard_sram] {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The picture shows cells, macros and signal pins, so the grid wiring and its pins are dropped
# from the session, and the M7 obstructions are not drawn.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}

# Below 1000 pixels the cells are too small to be drawn.
save_image -width 1000 -display_option {Blockages/Routing false} $::env(PICTURE_PNG)
