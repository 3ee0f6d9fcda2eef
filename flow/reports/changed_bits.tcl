source [file join [file dirname [info script]] session.tcl]

# CHANGED BITS
# Slack at the D pin of each bit that the metal revision changed, setup at the slow corner and hold
# at the fast one, so that the base layout and the revision can be set side by side.
source $::env(CHANGE)
set check [expr {$corner eq "slow" ? "max" : "min"}]
set report [open $reports_dir/changed_bits_$corner.txt w]
puts $report "bit\t[expr {$check eq "max" ? "setup" : "hold"}]_slack_ps\tstartpoint"
foreach {flop_name rtl_name old_value new_value} $metal_eco_bits {
    set pin [get_pins -quiet [string map {\\ ""} $flop_name]/D]
    if {$pin eq ""} {
        error "no D pin of $flop_name"
    }
    set path [find_timing_paths -path_delay $check -to $pin -group_path_count 1]
    if {$path eq ""} {
        error "no timed path to $flop_name/D"
    }
    puts $report [format "%s\t%.1f\t%s" [string map {\\ ""} $rtl_name] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}
close $report
puts "changed bits: $reports_dir/changed_bits_$corner.txt"
