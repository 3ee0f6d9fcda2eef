# STAGE TIMING
# Setup at the slow corner and hold at the fast one, with the constraints' derates and uncertainty.
proc report_stage_timing {stage} {
    set summary [format "%s: setup slow wns %.1f ps tns %.1f ps, hold fast wns %.1f ps tns %.1f ps, hold slow wns %.1f ps" \
        $stage [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [worst_slack -min -corner slow]]
    puts $summary
    set path $::reports_dir/${stage}_timing.txt
    set report [open $path w]
    puts $report $summary
    close $report
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $path
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $path
    report_design_area >> $path
}

# CONSTRAINTS ON THE TREE
# A stage's database comes with the constraints read as for ideal clocks. Once its parasitics are in
# place they are read again as for a built tree, which propagates the clocks and counts the port
# budgets from the mean register arrival.
proc read_constraints_on_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
}
