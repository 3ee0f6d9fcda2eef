# CLOCKS
set clk_period 1111
set reg_clk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# No shift in functional mode, and the SRAM enables are free.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_clk [at_mean_arrival reg_clk]

# North edge, queue manager
set north_inputs [get_ports -filter "direction == input" {rq_* cr_*}]
set north_outputs [get_ports {rq_ready rl_*}]
set_input_delay {*}$core -max 610 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 555 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# South edge, memory controller
set_output_delay {*}$core -max 390 [get_ports cmd_*]
set_output_delay {*}$core -min 0 [get_ports cmd_*]
set_input_delay {*}$core -max 445 [get_ports cp_*]
set_input_delay {*}$core -min 0 [get_ports cp_*]

# East edge, write scheduler
set_input_delay {*}$core -max 500 [get_ports ws_*]
set_input_delay {*}$core -min 0 [get_ports ws_*]

# West edge, register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$port_clk -max 4000 $register_inputs
set_input_delay {*}$port_clk -min 0 $register_inputs
set_output_delay {*}$port_clk -max 4000 $register_outputs
set_output_delay {*}$port_clk -min 0 $register_outputs

# West edge, scan (chain 16 is on reg_clk)
set port_chain_in [get_ports {scan_in[16]}]
set port_chain_out [get_ports {scan_out[16]}]
set core_scan_inputs [delete_from_list [get_ports {scan_en scan_mode scan_in[*]}] $port_chain_in]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] $port_chain_out]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$port_clk -max [expr {0.4 * $reg_clk_period}] $port_chain_in
set_input_delay {*}$port_clk -min 0 $port_chain_in
set_output_delay {*}$port_clk -max [expr {0.4 * $reg_clk_period}] $port_chain_out
set_output_delay {*}$port_clk -min 0 $port_chain_out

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
