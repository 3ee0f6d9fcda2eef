# Clock arrival at a pin for one corner, midway between its early and late latency, so that the
# derates do not count as skew. Empty when the pin sees no rising edge of a clock.
proc clock_arrival {pin corner} {
    sta::redirect_string_begin
    set failed [catch {report_arrival -scene $corner -digits 3 $pin} message]
    set report [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return {}
}

# The register clock pins of a clock, flops only. Clock gates drive a clock themselves and are
# left out, and so are the macros.
proc flop_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[sta::sta_to_db_inst $cell] isBlock]} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
