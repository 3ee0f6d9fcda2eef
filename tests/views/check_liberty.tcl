source [file join [file dirname [info script]] netlist_session.tcl]

set netlist_ports [lsort [lmap port [get_ports *] {list [get_full_name $port] [get_property $port direction]}]]

# MODELS
foreach path $::env(LIBERTY) {
    set label [file tail $path]
    set before [lmap library [get_libs *] {get_name $library}]
    set messages [captured [list read_liberty $path]]
    set added [lmap library [get_libs *] {
        if {[get_name $library] in $before} continue
        get_name $library
    }]
    set cell [expr {[llength $added] == 1 ? [get_lib_cells -quiet [lindex $added 0]/$design] : {}}]
    check reads_$label [expr {$cell ne {} && ![regexp {Warning|Error} $messages]}] \
        [expr {$cell ne {} ? "library $added, cell $design" : "no cell $design read from $path"}][string trim " $messages"]
    if {$cell eq {}} {
        continue
    }

    # Bus pins come with their bits, and only the bits are compared.
    set model_ports {}
    set clocks {}
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[$pin is_bus] || [$pin is_bundle]} {
            continue
        }
        lappend model_ports [list [get_name $pin] [get_property $pin direction]]
        if {[get_property $pin is_clock]} {
            lappend clocks [get_name $pin]
        }
    }
    set model_ports [lsort $model_ports]
    set missing {}
    set extra {}
    foreach port $netlist_ports {
        if {$port ni $model_ports} {
            lappend missing $port
        }
    }
    foreach port $model_ports {
        if {$port ni $netlist_ports} {
            lappend extra $port
        }
    }
    check ports_$label [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
        [expr {[llength $missing] + [llength $extra] ? "missing [lrange $missing 0 5], not in the netlist [lrange $extra 0 5]" \
            : "[llength $model_ports] ports as in the netlist, clock pins [lsort $clocks]"}]

    set file [open $path]
    set text [read $file]
    close $file
    set arcs [regexp -all {timing\s*\(\s*\)} $text]
    set kinds {}
    foreach kind {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} {
        lappend kinds $kind [regexp -all "timing_type\\s*:\\s*$kind\\M" $text]
    }
    check arcs_$label [expr {[llength $clocks] > 0 && 0 ni [dict values $kinds]}] "$arcs arcs: $kinds"
}

finish Liberty
