source [file join [file dirname [info script]] libraries.tcl]

# One corner a session, because with both loaded the fast model takes the slow clock-to-output.
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
read_corner_liberty $::env(PLATFORM_DIR) $corner
read_db $::env(HANDOFF_DB)
read_spef $::env(SPEF)

# The constraints come without set_driving_cell, which the model would count into every arc through
# the clock port. They are read as for a built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_checks -path_delay min_max -format end -group_path_count 3 -digits 1

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIBERTY_OUT)
