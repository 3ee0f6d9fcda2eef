include = ["signoff/rsch_lp.limits.toml", "signoff/rsch_compact_power.toml"]
name = "rsch_lp"
design = "grades/rsch_lp.json"
patience = 3

[vars]
build = "rsch_lp"

[files]
synth = "build/$build/synth/rsch.v"
def = "build/$build/final/rsch.def"
gds = "build/$build/final/rsch.gds"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/rsch_lp/src/model/fakeregfile_128x64.v"]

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

# OUTLINE
# The compact derivative's die, 200.556 x 125.55 um (specification, Compact derivative, Outline)
[[goal]]
figure = "die_area_um2"
min = 25179.0
max = 25180.0

# PORTS OF RELEASE 1.0
# A new outline, so pins move with its edges, but every port and the order of the pins along each
# edge stay as in 1.0.
[frozen]
start = "build/rsch/final/rsch.def"
keep = ["ports", "pin_order"]
reason = "the derivative takes the compact derivative's place on the next chip: 1.0's ports on the same edges in the same order, in the compact outline"
