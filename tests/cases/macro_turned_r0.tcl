source [file join [file dirname [info script]] .. .. flow settings.tcl]

# A placed layout whose bank 0 SRAM is turned from MY to R0 in place, so its pins face the west
# edge of the die instead of its channel. The floorplan check must fail on it.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_libraries {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro [list $request_sram $scoreboard_sram] {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

set turned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $request_sram && [regexp $bank_pattern [$inst getName] -> bank] && $bank == 0} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr turned
    }
}
if {$turned != 1} {
    error "bank 0 SRAM not found"
}
write_def $::env(DAMAGED_DEF)
