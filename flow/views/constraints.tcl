source [file join [file dirname [info script]] libraries.tcl]

set_thread_count $::env(THREADS)
define_corners slow fast
foreach corner {slow fast} {
    read_corner_liberty $::env(PLATFORM_DIR) $corner $corner
}
read_db $::env(HANDOFF_DB)
read_spef $::env(SPEF)

# The port budgets count from the registers' mean clock arrival, so the constraints are read as for
# a built tree and written with the reference pins and numbers that this layout gives them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(SDC_OUT)

# The driving cell is written with the name of the slow library, which a fast-corner session does
# not have. The library name is dropped, so that the cell is found at either corner.
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1} text
set file [open $::env(SDC_OUT) w]
puts -nonewline $file $text
close $file
