# HAND-OFF VIEWS
# The views of the routed, filled design go where the sign-off configuration reads them. An ECO
# writes its own database (10_eco) beside them and leaves final.odb, its input, as the flow wrote it.
proc write_final_views {stage} {
    global results_dir reports_dir platform_dir design

    set final_dir [file join [file dirname $results_dir] final]
    file mkdir $final_dir

    check_placement -verbose
    drt::check_drc -output_file $reports_dir/${stage}_drc.rpt
    set markers [open $reports_dir/${stage}_drc.rpt]
    set violations [regexp -all {violation type} [read $markers]]
    close $markers
    puts "router check: $violations violations"

    write_stage $stage
    write_def $final_dir/$design.def

    # Taps and fillers have no logic and stay out of the netlist.
    set physical_cells {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
                lappend physical_cells [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_cells $final_dir/$design.v

    # The kit has one extraction model, so both corners share their wires and the file serves both.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $final_dir/$design.spef
    read_spef $final_dir/$design.spef
    read_constraints_on_tree
    report_stage_timing $stage
}
