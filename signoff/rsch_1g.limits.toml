# Bowline-RSCH read scheduler, 1.0 GHz speed grade (DFI clock for 8.0 Gb/s pins)
# Same block, function of release 1.1, same outline, pins and power layers; every core port
# budget is the 900 MHz budget scaled by 1.000/1.111, rounded to the picosecond.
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
period_ns = 1.000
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
input_ns = [0.0, 0.549]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# South edge, memory controller: commands out, completions in
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
output_ns = [0.0, 0.351]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["cp_*"]
modes = ["func"]
input_ns = [0.0, 0.401]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# East edge, write scheduler status
[[timing.port]]
name = ["ws_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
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
figure = "bench_read_gbps"      # sustained workload, one four-burst bundle per slot at 1.0 GHz
min = 32.0

# The other queues while some are paused: one bundle per slot at 1.0 GHz as well
[[goal]]
figure = "bench_pause_one_read_gbps"
min = 32.0

[[goal]]
figure = "bench_pause_several_read_gbps"
min = 32.0

[[goal]]
figure = "bench_free_to_act_cycles"   # bank free to its activate leaving the block, no contention
max = 12

# OUTLINE, the 900 MHz grade's: die 217.728 x 136.080 um, 1.6:1
[[goal]]
figure = "die_area_um2"
min = 29628.0
max = 29629.0
