set reports_dir $::env(REPORTS_DIR)
set table_path $reports_dir/sram_paths.txt

# CORNER ROWS
set rows {}
foreach corner {slow fast} {
    set path $reports_dir/sram_paths_$corner.rows
    if {![file isfile $path]} {
        error "missing $path, run the $corner corner first"
    }
    set source [open $path]
    set lines [split [string trim [read $source]] \n]
    close $source
    if {[llength $lines] != 2} {
        error "$path: expected 2 rows, found [llength $lines]"
    }
    foreach line $lines {
        if {[llength $line] != 12 || [lindex $line 1] ne $corner} {
            error "$path: cannot read '$line'"
        }
        foreach value [lrange $line 2 end] {
            if {![string is double -strict $value]} {
                error "$path: '$value' is not a number in '$line'"
            }
        }
        lappend rows $line
    }
}

# TABLE
# The branch moves at both corners at once, so the window of a type is the overlap of its corners.
set table [open $table_path w]
puts $table "SRAM paths in mode func, routed layout with SPEF, worst slack in ps"
puts $table ""
puts $table [format "%-11s %-7s %9s %9s %9s %9s %9s %9s" group corner "setup out" "hold out" "setup in" "hold in" \
    early late]
foreach group {request scoreboard} {
    set early {}
    set late {}
    foreach row $rows {
        lassign $row name corner setup_out hold_out setup_in hold_in row_early row_late
        if {$name ne $group} {
            continue
        }
        puts $table [format "%-11s %-7s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $group $corner $setup_out $hold_out \
            $setup_in $hold_in $row_early $row_late]
        lappend early $row_early
        lappend late $row_late
    }
    puts $table [format "%-11s %-7s %39s %9.1f %9.1f" $group both "" [tcl::mathfunc::min {*}$early] \
        [tcl::mathfunc::min {*}$late]]
}
puts $table ""
puts $table "Early and late are how far the SRAM branch's clock may move from where it stands before a group fails."
puts $table ""

# BRANCH POSITION
puts $table "Clock arrival in ps, midway between early and late"
puts $table ""
puts $table [format "%-11s %-7s %9s %9s %9s %9s %9s %9s" group corner "SRAM pins" flops ahead latency \
    "in SDC" "late left"]
set short {}
foreach row $rows {
    lassign $row name corner - - - - - late pins flops latency constrained
    set left [expr {$late - ($latency - $constrained)}]
    puts $table [format "%-11s %-7s %9.1f %9.1f %9.1f %9.0f %9.0f %9.1f" $name $corner $pins $flops \
        [expr {$flops - $pins}] $latency $constrained $left]
    if {$left < 0} {
        lappend short "$name at $corner [format %.1f $left] ps"
    }
}
puts $table ""
puts $table "ESTIMATE. Every figure here rests on the SRAMs' typical-only views (one view for both corners, 10%"
puts $table "derate) and on the assumed internal clock latency of 100 ps at the slow and 50 ps at the fast corner."
puts $table "The clock tree sets the SRAM pins ahead of the flops by about that latency (column ahead). The views"
puts $table "give the macros no latency, so the slacks are taken at the pins, with the part of the latency that the"
puts $table "constraints carry as hold uncertainty at the SRAM clock pins (column in SDC) already in the hold"
puts $table "slacks. The rest of the latency counts as a late shift, and late left is what remains of the late"
puts $table "allowance once a macro samples and launches the whole assumed latency after its pin."
close $table

puts "sram paths: $table_path"
if {[llength $short]} {
    puts "sram paths: FAIL, the late allowance does not cover the assumed latency: [join $short {, }]"
    exit 1
}
puts "sram paths: the late allowance covers the assumed latency at both corners"
