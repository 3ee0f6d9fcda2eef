include = ["signoff/rsch.limits.toml", "signoff/power_sources.toml", "signoff/rsch_pause_removed.toml"]
name = "rsch_pause"
design = "eco/rsch_pause.json"
patience = 3

[files]
synth = "build/rsch_pause/synth/rsch.v"
def = "build/rsch_pause/final/rsch.def"
gds = "build/rsch_pause/final/rsch.gds"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/rsch_pause/src/model/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rsch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsch_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in layout; the RTL ties scan_out low"

[power]
workload = "test=workload"
macro_mw.fakeram7_256x34 = 1.8
macro_mw.fakeregfile_128x64 = 2.5

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_in", "u_regport.core_ack"]
reason = "the register port's request into clk and its acknowledge back into reg_clk, each through rsch_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own rsch_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.addr_in", "u_regport.write_in", "u_regport.wdata_in"]
reason = "address, direction and write data are held by the four-phase protocol and sampled on clk once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_rdata"]
reason = "read data is held by the core until the request falls and sampled on reg_clk once the synchronized acknowledge is seen"

# ECO ON RELEASE 1.0
[frozen]
start = "build/rsch/final/rsch.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "V7", "V8", "M9"]
reason = "the queue pause change is an ECO on release 1.0's routed database; the cells under except (signoff/rsch_pause_removed.toml) are gates of 1.0 that the sweep removed once the change left them without a load"

# TARGETS OF THE ECO
# Derived in the specification, Engineering changes.
[[goal]]
figure = "cells_added"
max = 1600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6500

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"
