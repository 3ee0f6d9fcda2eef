include = ["signoff/rsch_1g.limits.toml", "signoff/power_sources.toml"]
name = "rsch_1g_a1"
design = "grades/rsch_1g_a1.json"
patience = 3

[files]
synth = "build/rsch_1g_a1/synth/rsch.v"
def = "build/rsch_1g_a1/final/rsch.def"
gds = "build/rsch_1g_a1/final/rsch.gds"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/rsch_1g_a1/src/model/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rsch_1g_func.sdc"]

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
macro_mw.fakeram7_256x34 = 2.0
macro_mw.fakeregfile_128x64 = 2.78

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

# METAL REVISION OF THE GRADE
# A1 changes only the wiring of A0, the grade's routed design with spare cells.
[frozen]
start = "build/rsch_1g/final/rsch.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "A1 is a metal-only revision of the grade: the base layers and every mask from V4 up stay as in A0, and the change is routed on M2 to M4"

# TARGETS OF THE REVISION
# Derived in the specification, Spare cells and metal revisions.
[[goal]]
figure = "nets_rerouted"
max = 60

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
