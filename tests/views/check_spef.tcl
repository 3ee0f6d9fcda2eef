source [file join [file dirname [info script]] netlist_session.tcl]

set label [file tail $::env(SPEF)]
set messages [captured [list read_spef $::env(SPEF)]]
check reads_$label [expr {![regexp {Warning|Error} $messages]}] \
    [expr {[string trim $messages] eq {} ? "read on the netlist" : [string trim $messages]}]

# ANNOTATION
# A driver whose net has no load, or an output pin left without a net (the unused carry of a full
# adder, a spare cell's output), has no wire in the layout and none in the file, so such drivers are
# counted apart. Every other driver must be annotated in full. The timer gives NULL, not an empty
# list, for the net of a pin that has none.
set report [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    check annotated_$label 0 "no annotation counts in the report"
    finish SPEF
}
set loadless 0
set missing {}
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq {} || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq {} ? {} : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne {} && ($net in {{} NULL} || ([llength [get_pins -quiet -of_objects $net]] == 1
            && [llength [get_ports -quiet -of_objects $net]] == 0))} {
        incr loadless
    } else {
        lappend missing $name
    }
}
set nets 0
set file [open $::env(SPEF)]
while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr nets
    }
}
close $file
check annotated_$label [expr {[llength $missing] == 0 && $partial == 0 && $nets > 0}] \
    "$nets nets in the file, [llength $missing] drivers unannotated [lrange $missing 0 4], $partial in part,\
 $loadless without a load"

finish SPEF
