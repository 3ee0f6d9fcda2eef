# The router takes up the wires of neighbours and clock trunks around every net it routes, whatever
# their wire type, and a session from the database stops on the special wires below. This session
# therefore reads the DEF, makes every net but the changed ones special with its own shapes as
# special wires, and routes only the changed nets, on the layers that the change may use.
source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_libraries {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro [list $request_sram $scoreboard_sram] {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $results_dir/11_metal_netlist.def
set block [ord::get_db_block]

set file [open $results_dir/metal_eco_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
}
close $file

# HELD NETS
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal eco route: $held nets held as special, [dict size $changed] to route"

# ROUTE
set_routing_layers -signal $metal_eco_bottom_layer-$metal_eco_top_layer
global_route -verbose
detailed_route -output_drc $reports_dir/12_metal_route_drc.rpt -bottom_routing_layer $metal_eco_bottom_layer \
    -top_routing_layer $metal_eco_top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "metal eco route: router violations $violations"
if {$violations} {
    error "metal eco route: $violations violations on the changed nets"
}

foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "metal eco route: $name has no wires"
    }
}
write_def $results_dir/12_metal_route_scratch.def
