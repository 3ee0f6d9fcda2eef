# Bowline-RSCH

Bowline-RSCH is the HBM3 read scheduler of one pseudo-channel of a packet
buffer chip. It keeps bundle read requests from the queue manager in sixteen
per-bank request SRAMs, pairs queues with free banks in a two-iteration
request-grant-accept matcher every four-cycle slot, sends each bundle's
activate and reads to the memory controller within tRC, tRRD, tFAW and tCCD_L,
and releases finished bundles in request order from a completion scoreboard in
two SRAMs. It is one flat ASAP7 block at 900 MHz with 24 queues, about 53,000
cells and 18 SRAMs, taken from SystemVerilog to GDS with the team's own Tcl
flow driven by make.

![Routed layout: the 18 SRAMs by bank, the standard cells coloured by unit, the pins by interface](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/index.rst).

## Status

The whole sign-off has run from a clean checkout of commit 3738755 with an
empty build folder (`make signoff`, run F3 in
[runs/signoff_release.rst](runs/signoff_release.rst)): **SIGNOFF PASS** in both
modes (`func`, `shift`) at every corner, and every own check on the final views
passed. Its figures are recorded in `runs/signoff.csv`, which the sign-off
command's `--record` generated.

**Release 1.0 is commit 6dae4d7**, which adds that record. From a clean
checkout of it with an empty build folder, `make signoff
SIGNOFF_ARGS=--release` gave SIGNOFF PASS under the release bars with every own
check passing, and `make handoff` built and checked every hand-off view (run R1,
at the end of the same run record). Later commits change only documents and
records.

## Targets and results

Figures come from run F3 on commit 3738755. A source named after a check
(`slack`, `bench`) is the sign-off command's; "own" is one of the project's
scripts, which `make signoff` ran on the same final views in the same
checkout. Figures marked as estimates rest on the SRAMs' typical-only views or
assumed latency and power.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 35 ps setup uncertainty | 1,111 ps | setup slack +93.8 ps | F3 `slack` |
| hold at FF, no waiver, both modes | 0 ps | +8.8 ps | F3 `slack` |
| hold into the SRAMs at FF with the assumed latency | 0 ps | +16.9 ps request, +19.2 ps scoreboard (estimate) | F3 build, own `make sram-paths` |
| sustained throughput (`FIGURE read_gbps`) | at least 28.8 GB/s | 28.803 GB/s | F3 `bench`, `test=workload` |
| bank free to activate (`FIGURE free_to_act_cycles`) | at most 12 cycles | 9 | F3 `bench`, `test=latency` |
| clock skew, flops and SRAM clock pins with the assumed latency | 80 ps | 39.7 ps SS, 24.8 ps FF (estimate) | F3 build, own `make clock_report` |
| insertion delay | 350 ps | 339.5 ps to the latest flop at SS; 315 ps mean | own `make clock_report`; F3 `clocks` |
| hold buffers | under 10% of cell area | 3.50% (3,179 cells) | F3 build, own `make cell_mix` |
| SLVT cells | at most 35% | 3.6% (2,164 cells) | F3 build, own `make cell_mix` |
| static IR drop per rail | 3% | 2.33% VDD, 1.77% VSS (estimate, pessimistic for the SRAMs) | F3 `ir` |
| power on the workload | none | 92.2 mW at TT (estimate, SRAMs counted twice over) | F3 `power` |
| cells | about 50,000 | 53,033 synthesized | F3 `size` |
| outline | 1.6:1, long edges north and south, frozen | die 217.728 x 136.080 um, 29,628 um2 | F3 `goals` |
| starting utilization | 48% | 48% at the first placement; 50.98% routed | floorplan; own `make check` |
| signal layers | M1 to M7, every third M7 track free | M2 to M7, 1,134 of 3,402 M7 tracks free, no signal wire on them | own `make check` on the routed DEF |
| scan | every flop but the synchronizers on a chain | 17 chains, 7,061 flops, shift simulation passes | own `make scan-shift` on the final netlist |
| reset | no control output unknown after reset | passes on the RTL and the final netlist | own `make reset-x` |
| line and branch coverage | 90% | 100% and 100% | F3 `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 100% | F3 `mutants` |
| DRC, LVS, routing | clean | 0 violations (stock markers aside), LVS clean | F3 `drc`, `lvs`, `routing` |

## Open items and known weaknesses

The list of open items against the limits, `tb/pending`, is empty. Still open
or resting on assumptions:

- Every figure that involves the SRAMs is an estimate. Their views are typical
  only, state no internal clock latency (100 ps at SS and 50 ps at FF are
  assumed), and give power that the sign-off adds to the assumed 1.8 and
  2.5 mW. Hold into the SRAMs at FF has 16.9 ps left once the assumed latency
  is counted (own, `make sram-paths`).
- Power and the sign-off's IR drop count the SRAMs twice over, once from their
  views and once from the stated figures, so both are pessimistic for the
  SRAMs (see the run record).
- Margins are thin in three places: the insertion delay is 339.5 ps against
  350 ps, the routed utilization 50.98% against the own check's 51%, and hold
  +8.8 ps at FF (scan and register-port paths). A change that adds cells or
  tree depth must be judged against them.
- The Liberty models of `make handoff` leave out the max-delay exceptions
  between `clk` and `reg_clk`, which bound only the register port's internal
  crossings. The GDS view has no check of its own beyond the sign-off's DRC
  and LVS.
- One mutant (the head pointer's reset value) survives and is argued
  equivalent in [tb/README.rst](tb/README.rst).
- The Murphi models of the release protocol run outside CI (`make model`,
  `make model-bad`); see [doc/models.rst](doc/models.rst).

## RTL freeze

The RTL is frozen at the commit that adds this section. At freeze:
`NUM_QUEUES` = 24, 53,051 cells at synthesis (7,061 registers), die 217.73 x
136.08 um (29,628 um2), core 215.57 x 133.92 um (28,869 um2), 48% of the core
filled by cells after scan, taps and macros at the first placement (49.2%
after placement repair). The outline stands in the locked limits as the goal
on `die_area_um2`. Later RTL changes need a reason from a report, a review or
a failing test; none has been made since.

## Using the repository

Tools needed: the sign-off command `signoff` (it judges the design and is the
project's sign-off), OpenROAD and OpenSTA, KLayout, Verilator, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which lists their versions and which one
runs each step. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants in sign-off, the flow through detailed placement, equivalence of the placed netlist, the early sign-off, the floorplan and scan check, the scan shift and reset runs on the placed netlist |
| `make sim` | the twelve testbench runs in the simulator |
| `make place`, `make final` | the flow to placement, or to the final DEF, netlist, SPEF and GDS in `build/rsch/final/` |
| `make eco` | the ECO stage on the routed database, with its own extraction |
| `make signoff` | rebuilds from a clean checkout to GDS, runs the whole sign-off, then every own check on the final views; fails unless the verdict is SIGNOFF PASS and every check passes (`SIGNOFF_ARGS=--record` or `--release` are passed on) |
| `make handoff` | writes every hand-off view into `build/rsch/handoff/` and checks each, beside its damaged copy |
| `make scan-shift`, `make reset-x`, `make check` | scan shift through every chain, the four-state reset run, the floorplan and scan check, each on `TEST_STAGE` or `CHECK_STAGE` |
| `make clock_report`, `make cell_mix` | skew and insertion with the SRAM latency; hold buffers and Vt mix |
| `make hold-margin`, `make sram-paths` | hold endpoints under 20 ps at FF by class; the SRAM paths and the branch's allowance |
| `make layout-picture` | the layout picture and a cell density map |
| `make model`, `make model-bad` | the Murphi models of the release protocol; each model once more with a fault put in, which must fail |

`build/` is a working folder; it may be a link to a cache folder. Every result
is rebuilt from committed files, and a stage reruns when its inputs' content
changes. The hand-off views are not committed; `make handoff` builds them.
