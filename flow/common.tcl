source [file join [file dirname [info script]] settings.tcl]

# A speed grade's own settings come after 1.0's and replace only what they set.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir
set_thread_count $::env(THREADS)

# LIBERTY
# The cell libraries come first because the first one read sets the units (ps, fF). The SRAMs have
# a typical view only, which serves both corners.
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt $vt_libraries {
        foreach {group date} $library_dates {
            set library [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
            read_liberty -corner $corner $library
        }
    }
    foreach macro [list $request_sram $scoreboard_sram] {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}

# DESIGN
if {[info exists stage_input]} {
    read_db $results_dir/$stage_input
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
} elseif {[info exists stage_def]} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_libraries {
        set tag [string map {VT ""} $vt]
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro [list $request_sram $scoreboard_sram] {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $stage_def
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_libraries {
        set tag [string map {VT ""} $vt]
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro [list $request_sram $scoreboard_sram] {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $::env(NETLIST)
    link_design $design
}
read_sdc $::env(SDC)

# PARASITICS
# The kit's table stops at M7. M8 and M9 carry only the grid and get the extraction rules'
# resistance, so that the drop analysis runs.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

set_dont_use $dont_use_cells

# SHARED PROCEDURES
source [file join [file dirname [info script]] spares.tcl]

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

# From the stage that places the spare cells on, every stage holds them to their list first.
proc write_stage {name} {
    if {[odb::dbBoolProperty_find [block] spares_placed] ne "NULL"} {
        check_spares $name
    }
    write_db $::results_dir/$name.odb
    write_def $::results_dir/$name.def
}

# PORT BUFFERS
# The setup repair may take out the buffer behind an input port where that shortens a path, which
# leaves the port on logic (rst_n at 1,000 ps). Such a port gets a buffer again, inside the core
# next to its pin, and the stage's legalization then places it.
proc restore_port_buffers {} {
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set core [[block] getCoreArea]
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
        if {$name in $clock_ports || [llength $loads] == 0} {
            continue
        }
        set bare [lsearch -all -inline -not -glob [lmap pin $loads {get_property [get_cells -of_objects $pin] ref_name}] BUF*]
        if {[llength $bare] == 0} {
            continue
        }
        set pin_box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
        set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax])}]
        set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax])}]
        insert_buffer -buffer_cell [get_lib_cells */BUFx2_ASAP7_75t_R] -load_pins $loads \
            -location [list [microns $x] [microns $y]] -buffer_name port_buffer -net_name port_buffer
        puts "port buffers: $name drove [llength $bare] cells other than buffers, and has a buffer again"
    }
}
