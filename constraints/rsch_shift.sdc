# CLOCKS
# Both clocks shift at 100 MHz and stay asynchronous to each other.
set clk_period 10000
set reg_clk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# The chains shift, and scan_mode holds every SRAM disabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have typical views only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# SRAM CLOCK PINS
# The macros are assumed to sample their inputs an internal latency after their clock pin, which
# their views do not state, so hold into them carries the fast corner's 50 ps as more uncertainty.
# One constraint serves both corners, so the slow corner's 100 ps is checked by the SRAM path report.
# A pin's uncertainty takes the place of its clock's for setup as well as hold, so the pins get
# both from one value, and setup into the macros carries 60 ps where the clock carries 35.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x34 || ref_name == fakeregfile_128x64" *] \
    -filter "is_clock == 1"]
set sram_hold_latency 50
set_clock_uncertainty -setup -hold [expr {10 + $sram_hold_latency}] $sram_clock_pins

# PORT BUDGETS
# Every port of the tester takes 40% of its clock's period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_clk [at_mean_arrival reg_clk]

# Register port and chain 16, on reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[16]}]
set_input_delay {*}$port_clk -max [expr {0.4 * $reg_clk_period}] $register_inputs
set_input_delay {*}$port_clk -min 0 $register_inputs
set_output_delay {*}$port_clk -max [expr {0.4 * $reg_clk_period}] $register_outputs
set_output_delay {*}$port_clk -min 0 $register_outputs

# Everything else, on clk
set resets [get_ports {rst_n reg_rst_n}]
set core_inputs [delete_from_list [all_inputs -no_clocks] [concat $register_inputs $resets]]
set core_outputs [delete_from_list [all_outputs] $register_outputs]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RESETS
# rst_n and reg_rst_n assert their rsch_reset_sync pair asynchronously, and release is retimed there.
# The pin-to-synchronizer path is bounded at one period of its domain, and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK CROSSINGS
# The register request and acknowledge cross through rsch_sync, and the address, direction and data
# are held by the handshake until the far side has seen the synchronized strobe. Each path between
# the clocks is bounded at one period of the capturing clock, clock latency ignored, with no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
