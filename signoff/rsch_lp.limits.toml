# Bowline-RSCH read scheduler, low-power derivative: release 1.1's function at 900 MHz in the
# compact derivative's outline, with its standard cells drawing at most 80% of the compact
# derivative's power on the sustained workload. Every target of the compact derivative holds.
kind = "block"
kit = "asap7"
cells = 94000                   # twice the 47,000-cell unit estimate; a ceiling, not the plan

[limits]
ir_drop_pct = 3                 # static drop on each rail

[routing]
top_layer = "M7"                # signal and clock; every third M7 track stays free for the top level
top_supply_layer = "M9"         # M8 and M9 carry power

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# PORTS, FUNCTIONAL MODE
# North edge, queue manager: intake and credits in, release and rq_ready out
[[timing.port]]
name = ["rq_*", "cr_*", "rl_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# South edge, memory controller: commands out, completions in
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["cp_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# East edge, write scheduler status
[[timing.port]]
name = ["ws_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# West edge, register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan ports in functional mode, and clocks and resets
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT AND LATENCY, from the testbench's FIGURE lines
[[goal]]
figure = "bench_read_gbps"      # sustained workload, one four-burst bundle per slot
min = 28.8

# The other queues while some are paused (release 1.1's pause registers)
[[goal]]
figure = "bench_pause_one_read_gbps"
min = 28.8

[[goal]]
figure = "bench_pause_several_read_gbps"
min = 28.8

[[goal]]
figure = "bench_free_to_act_cycles"   # bank free to its activate leaving the block, no contention
max = 12

# OUTLINE: a ceiling of 85% of the 900 MHz block's die (0.85 x 29,628 um2); the
# specification derives the derivative's own outline, 1.6:1 with long edges north and south
[[goal]]
figure = "die_area_um2"
max = 25184.0

# POWER: the sustained workload at the typical corner, with the SRAM power that the
# specification assumes at full rate added to each macro's own view
[power]
workload = "test=workload"
mode = "func"
corner = "TT"
macro_mw.fakeram7_256x34 = 1.8
macro_mw.fakeregfile_128x64 = 2.5

# The whole workload run is measured, as the compact derivative's 6,964.951 ns.
[[goal]]
figure = "workload_ns"
min = 6964.0

# Standard cells with the clock tree: at most 80% of the compact derivative's 7.614 mW
# (power_mw 92.199 less macro_power_mw 84.585 on its final views)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 6.09

# Every SRAM clock runs on every edge, as its view charges (16 x 2.550 + 2 x 4.971 mW) with
# the assumed 33.8 mW: the SRAMs' power is the specification's assumption, not recovered here.
[[goal]]
figure = "macro_power_mw"
min = 84.5
