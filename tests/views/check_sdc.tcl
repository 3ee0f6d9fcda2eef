source [file join [file dirname [info script]] netlist_session.tcl]

set label [file tail $::env(SDC)]

# PLAIN CONSTRAINTS
# Braced words are names and are passed over. What is left may hold no variable, no procedure and no
# command substitution other than the object queries.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins list all_inputs all_outputs all_clocks all_registers}
set file [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set faults {}
set line_number 0
foreach line [split $text \n] {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    regsub -all {\{[^{}]*\}} $line {} bare
    if {[regexp {^\s*(source|proc|set|expr|eval|namespace|package)\M} $bare -> word]} {
        lappend faults "line $line_number: $word"
    }
    if {[string first "\$" $bare] >= 0} {
        lappend faults "line $line_number: variable"
    }
    foreach {whole command} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
        if {$command ni $queries} {
            lappend faults "line $line_number: $command"
        }
    }
}
check plain_$label [expr {[llength $faults] == 0 && $line_number > 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "$line_number lines of plain constraints"}]

# READ ON THE NETLIST
set messages [captured [list read_sdc $::env(SDC)]]
set found [regexp -all -line {^.*(Warning|Error).*$} $messages]
check reads_$label [expr {$found == 0}] \
    [expr {$found ? [join [lrange [split [string trim $messages] \n] 0 4] {; }] \
        : "read at the $corner corner with no warning, clocks [lmap clock [all_clocks] {list [get_name $clock] [get_property $clock period]}]"}]

finish SDC
