source [file join [file dirname [info script]] .. .. flow views libraries.tcl]

set failures 0
proc check {name passed detail} {
    puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc finish {view} {
    if {$::failures} {
        puts "$::failures $view check(s) failed"
        exit 1
    }
}

# Runs a command and returns what the timer printed, warnings included.
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        append text "\n$message"
    }
    return $text
}

# NETLIST
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
read_corner_liberty $::env(PLATFORM_DIR) $corner
read_verilog $::env(NETLIST)
if {![link_design $design]} {
    check netlist_links 0 "$::env(NETLIST) does not link against the $corner libraries"
    exit 1
}
