# Bowline-RSCH read scheduler, compact derivative: release 1.1's function at 900 MHz
# in a smaller 1.6:1 outline. The 900 MHz block's clock, port, layer, power and throughput
# targets hold. The die is at most 85% of the block's 29,628 um2, so its 48% start does not.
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
