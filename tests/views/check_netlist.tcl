source [file join [file dirname [info script]] netlist_session.tcl]

# PHYSICAL CELLS
set physical [get_cells -quiet -filter "ref_name =~ TAPCELL* || ref_name =~ FILLER* || ref_name =~ DECAP*" *]
check physical_cells [expr {[llength $physical] == 0}] \
    "[llength $physical] taps, fillers or decaps among [llength [get_cells *]] cells"

# PORTS
set floating {}
foreach port [get_ports *] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq {} || [llength [get_pins -quiet -of_objects $net]] == 0} {
        lappend floating [get_full_name $port]
    }
}
check ports_connected [expr {[llength $floating] == 0 && [llength [get_ports *]] > 0}] \
    [expr {[llength $floating] ? "not connected: [lrange $floating 0 9]" : "[llength [get_ports *]] ports, each on a cell pin"}]

# SCAN PORTS
# Each scan input must reach a scan flop's SI pin, each scan output must come from a register, and
# the enable must reach the flops' SE pins.
set faults {}
set chains 0
foreach port [get_ports {scan_in[*]}] {
    set ends [get_fanout -from $port -flat -endpoints_only]
    if {![llength [lsearch -all -glob [lmap pin $ends {get_full_name $pin}] */SI]]} {
        lappend faults "[get_full_name $port] reaches no SI pin"
    }
    incr chains
}
foreach port [get_ports {scan_out[*]}] {
    set starts [get_fanin -to $port -flat -startpoints_only]
    if {![llength [lsearch -all -glob [lmap pin $starts {get_full_name $pin}] */CLK]]} {
        lappend faults "[get_full_name $port] is driven by no register"
    }
}
set enables [llength [lsearch -all -glob [lmap pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {get_full_name $pin}] */SE]]
if {$enables == 0} {
    lappend faults "scan_en reaches no SE pin"
}
check scan_ports [expr {[llength $faults] == 0 && $chains > 0}] \
    [expr {[llength $faults] ? [join $faults {; }] : "$chains chains from scan_in to scan_out, scan_en on $enables SE pins"}]

finish netlist
