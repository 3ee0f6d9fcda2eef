# SETUP BY CLASS ON THE FINAL VIEWS
# The final DEF with the SPEF given, one corner in the session.
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] timing_classes.tcl]

report_timing_classes $reports_dir/classes_final_$corner.txt \
    "final DEF, [file tail $::env(SPEF)], propagated clocks, setup at the $corner corner" {}
