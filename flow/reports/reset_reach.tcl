# NETLIST
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# FLOPS WITHOUT RESET
# The register port's acknowledge and read data hold a transfer across a core reset. The core reset
# is asserted asynchronously, so where it reaches their data or enable each flop can take its new
# value or keep its old one on its own.
set held [get_cells {u_regport.core_ack* u_regport.core_rdata*}]
if {[llength $held] != 17} {
    puts "reset-reach: expected 17 acknowledge and read data flops, found [llength $held]"
    exit 1
}
set inputs [get_pins -of_objects $held -filter "direction == input"]
set starts [get_fanin -to $inputs -flat -startpoints_only]

# REACH OF THE RESET SYNCHRONIZER
set reached {}
foreach start $starts {
    set name [get_full_name $start]
    if {[string match "u_core_reset*" $name] || $name eq "rst_n"} {
        lappend reached $name
    }
}
puts "reset-reach: [llength $held] flops, [llength $starts] startpoints of their inputs"
if {[llength $reached] > 0} {
    puts "reset-reach: FAIL, the core reset reaches them from [lsort -unique $reached]"
    exit 1
}
puts "reset-reach: PASS, the core reset reaches none of them"
