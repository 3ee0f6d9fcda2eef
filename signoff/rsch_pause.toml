include = ["signoff/rsch.limits.toml", "signoff/power_sources.toml"]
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

# SLOT OF RELEASE 1.0
# Release 1.1 is a new placement and route of its function, and must drop into 1.0's slot.
[frozen]
start = "build/rsch/final/rsch.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V7", "V8", "M9"]
reason = "release 1.1 takes release 1.0's place on the chip: the same outline, pins, pin order and power layers, with placement and routing of its own"
