# Bowline-RSCH

Bowline-RSCH is the HBM3 read scheduler of one pseudo-channel of a packet
buffer chip. It keeps bundle read requests from the queue manager in sixteen
per-bank request SRAMs, pairs queues with free banks in a two-iteration
request-grant-accept matcher every four-cycle slot, and sends each bundle's
activate and reads to the memory controller within tRC, tRRD, tFAW and tCCD_L.
A completion scoreboard in two SRAMs releases finished bundles in request
order. The block is flat ASAP7 at 900 MHz with 24 queues, about 53,000 cells
and 18 SRAMs, taken from SystemVerilog to GDS by the team's own Tcl flow driven
by make. Release 1.1 adds two registers that pause chosen queues and is laid
out in 1.0's outline, pins and power layers. The 1.0 GHz speed grade lays
1.1's function out in the same slot, with spare cells at the head (A0), and
its metal revision A1 resets the bank timing registers to 1.0's times by
rewiring spares only. The compact derivative lays 1.1's function out again at
900 MHz, with spare cells, in a die of 85% of the block's for the next chip.
The low-power derivative takes the compact derivative's place with clock gates
on the registers that hold their value on most cycles, so that its standard
cells draw at most 80% of the compact derivative's power on the workload.

![Routed layout of 1.0 (run U1): the 18 SRAMs by bank, the standard cells coloured by unit, the pins by interface](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/index.rst); the layouts and sign-offs of the present sources are
in [runs/uncertainty.rst](runs/uncertainty.rst), the RTL mend's is
[runs/mend.rst](runs/mend.rst), the
queue pause ECO's is [runs/eco_pause.rst](runs/eco_pause.rst), that of the spare
cells and A1 is [runs/spares_a1.rst](runs/spares_a1.rst), the
compact derivative's is [runs/compact.rst](runs/compact.rst), and the low-power
derivative's is [runs/low_power.rst](runs/low_power.rst).

## Releases

A release is named by its commit and by the run that signed it off under the
release bars from a clean checkout of that commit.

| release | commit | run | what it holds |
|---|---|---|---|
| 1.0 | 6dae4d7 | R1 | the block (`rsch`) |
| 1.1 | 1bde060 | R2 | 1.0 and the queue pause ECO (`rsch_pause`) |
| 1.2 | 8b40baa | R3 | 1.0, 1.1 and the 1.0 GHz grade without spare cells (`rsch_1g`) |
| 1.3 | d2683af | R4 | 1.0, 1.1, the grade with spare cells (A0, `rsch_1g`) and its metal revision A1 (`rsch_1g_a1`) |
| 1.4 | ea0acac | R5 | the four builds of 1.3 and the compact derivative (`rsch_compact`) |

Every release run also built and checked the hand-off views. The history of
each release and the RTL freeze are in [runs/releases.rst](runs/releases.rst).

Releases 1.0 to 1.4 carry three RTL faults that the present sources mend: a
queue passed over for ever at a bank whose free slots recur every
`NUM_QUEUES` slots, reads of a held bank after the window the controller
allows for, and a core reset race into the register port's acknowledge (design
review, RTL faults under legal traffic). Their constraints also time setup
into the SRAMs with no uncertainty at all, where the present constraints give
the SRAM clock pins 60 ps for setup and hold (specification, Clocking). Each of
the six builds of the present sources was laid out anew and passed its whole
sign-off (runs U1 to U6 below), but not in a release run from a clean
checkout, so no release holds the mend or the constraints yet. The queue pause ECO's stages, which carried 1.1 into 1.0's routed
database, stay in the tree outside the build and CI (`eco/eco_layout.mk` with
`flow/eco_*.tcl`, `flow/eco_cones.py` and `signoff/rsch_pause_removed.toml`).
They run at commit bf53e76, whose layouts are release 1.4's.

## Targets and results

A source named after a check (`slack`, `bench`) is the sign-off command's, and
"own" is one of the project's scripts run on the same final views. Estimates
rest on the SRAMs' typical-only views or assumed latency and power. The grade's
limits are 1.0's but for the clock (1,000 ps), the throughput (32.0 GB/s) and
its own utilization bound. Runs U1 to U6 are whole sign-offs with `--record` of
the layouts that the sources of commit e4a3698 build, by one `make signoff`
with an empty build folder but for 1.0's flow, and the own checks ran on the
same views. The two derivatives' views are those of their repair ECO stage.

| target | limit | 1.0 (U1) | 1.1 (U2) | 1.0 GHz grade with spares, A0 (U3) | A1 (U4) | compact derivative (U5) | low-power derivative (U6) | source |
|---|---|---|---|---|---|---|---|---|
| core clock at SS, 5% OCV, 35 ps setup uncertainty (60 ps into the SRAMs) | 1,111 ps | setup slack +51.3 ps | +34.2 ps | +31.6 ps at 1,000 ps | +31.6 ps at 1,000 ps | +30.7 ps | +51.7 ps | `slack` |
| hold at FF, no waiver, both modes | 0 ps | +9.4 ps | +9.1 ps | +10.0 ps | +10.0 ps | +12.4 ps | +12.9 ps | `slack` |
| hold into the SRAMs at FF with the assumed latency | 0 ps | +19.2 / +21.4 ps (estimate) | +10.7 / +18.3 ps (estimate) | +28.1 / +16.8 ps (estimate) | the same, A0's clock tree (estimate) | +29.6 / +28.3 ps (estimate) | +28.7 / +29.1 ps (estimate) | own `make sram-paths` (request / scoreboard) |
| sustained throughput on the workload's traffic (`FIGURE read_gbps`) | at least 28.8 GB/s | 28.803 GB/s | 28.803 GB/s | 32.0 GB/s against at least 32.0, `T_FAW` programmed to 16 cycles | the same; 30.1 GB/s by the formula at A1's defaults | 28.803 GB/s | 28.803 GB/s | `bench`, `test=workload` |
| throughput of the other queues with queues paused | at least 28.8 GB/s | n/a | 28.803 GB/s with one and with four paused | 32.0 GB/s with one and with four paused | the same | 28.803 GB/s with one and with four paused | 28.803 GB/s with one and with four paused | `bench`, `test=pause` |
| bank free to activate (`FIGURE free_to_act_cycles`) | at most 12 cycles | 9 | 9 | 9 | 9 | 9 | 9 | `bench`, `test=latency` |
| every queue served at a bank free once in `NUM_QUEUES` slots | every request served while the load lasts | at most 23 grants to other queues while a queue waits | the same | the same | the same | the same | the same | `bench`, `test=fairness` |
| no command of a held bank after 4 + `T_RCD` + 8 x `T_CCD_L` cycles | interface note, Rules for the controller | holds in every bench run; latest 23 of 33 and 28 of 43 cycles in `test=hold_window` | the same | the same | the same | the same | the same | `bench`; own `make window-test` on the builder |
| command payloads at 0 while their valid is low | interface note, Figures for verification | holds at every `clk` edge of every bench run | the same | the same | the same | the same | the same | `bench` |
| clock skew, flops and SRAM clock pins with the assumed latency | 80 ps | 30.0 ps SS, 22.1 ps FF (estimate) | 35.0 ps SS, 19.7 ps FF (estimate) | 25.2 ps SS, 21.7 ps FF (estimate) | the same (estimate) | 28.4 ps SS, 23.2 ps FF (estimate) | 40.8 ps SS, 26.9 ps FF (estimate) | own `make clock_report` |
| insertion delay | 350 ps | 302.0 ps (latest flop, SS) | 306.8 ps | 315.4 ps | 315.4 ps | 327.3 ps | 332.9 ps | own `make clock_report` |
| hold buffers | under 10% of cell area | 3.45% (3,154 cells) | 3.76% (3,440 cells) | 4.00% (3,848 cells) | the same | 4.54% (4,493 cells) | 4.52% (4,437 cells) | own `make cell_mix` |
| SLVT cells | at most 35% | 2.0% | 3.8% | 2.8% | 2.8% | 3.2% | 1.7% | own `make cell_mix` |
| static IR drop per rail | 3% | 2.33% VDD, 1.77% VSS (estimate) | 2.32% VDD, 1.77% VSS (estimate) | 2.58% VDD, 1.97% VSS (estimate, SRAMs at 2.0 and 2.78 mW) | the same (estimate) | 2.13% at the worst bump offset; at most 2.34% VDD, 1.89% VSS over the 25 offsets by own `make ir-offsets` (estimate) | 2.13% at the worst bump offset; at most 2.33% VDD, 1.89% VSS over the 25 offsets by own `make ir-offsets` (estimate) | `ir`, on the sign-off's power, which counts the SRAMs twice |
| power on the workload | none | 91.9 mW at TT (estimate, SRAMs counted twice: 50.8 mW by their models and 33.8 mW assumed) | 91.7 mW (estimate) | 102.4 mW (estimate, SRAMs counted twice: 56.2 and 37.6 mW) | 102.4 mW (estimate) | 92.2 mW (estimate) | 90.5 mW (estimate, SRAMs counted twice) | `power` |
| power for the chip's budget: cells with the clock tree, SRAMs at the assumed figures | none | 41.1 mW at TT (estimate; cells 7.3, SRAMs 33.8) | 40.9 mW (estimate) | 46.2 mW (estimate; cells 8.6, SRAMs 37.6) | 46.2 mW (estimate) | 41.4 mW (estimate; cells 7.6, SRAMs 33.8) | 39.7 mW (estimate; cells 5.9, SRAMs 33.8) | `power`'s instance report, `make power-split` (the low-power derivative's by hand: its configuration states no assumed SRAM power) |
| cells | about 50,000 | 53,181 synthesized | 54,073 synthesized | 53,763 synthesized, 1,456 spares placed | 53,437 resynthesized; A0's cells, none added | 54,073 synthesized, 976 spares placed | 53,819 synthesized, 1,024 spares placed | `size` |
| outline | 1.6:1, frozen | die 217.728 x 136.080 um, 29,628 um2 | the same, frozen against 1.0 | the same, frozen against 1.0 | the same, frozen against A0 | die 200.556 x 125.550 um, 25,180 um2, goal at most 25,184 um2; ports and pin order frozen against 1.0 | the compact derivative's; ports and pin order frozen against 1.0 | `goals`, `frozen` |
| routed utilization | 48% at the first placement | 50.70% (own bound 51%) | 50.77% (bound 52%) | 51.70% (grade bound 53.3%) | 51.70% | 60.84% (own bound 62.0%) | 61.24% (the compact derivative's bound 62.0%) | own `make check` |
| signal layers | M1 to M7, every third M7 track free | M2 to M7, 1,134 of 3,402 M7 tracks free, none used | the same | the same | the same; A1 changes M1 to M4 and V1 to V3 only | M2 to M7, 1,045 of 3,134 M7 tracks free, none used | M2 to M7, 1,045 of 3,134 M7 tracks free, none used | own `make check` |
| scan | every flop but the synchronizers on a chain | 17 chains, 7,081 flops on them (8 synchronizer flops off), shift passes | 17 chains, 7,129 flops on them, shift passes | 17 chains, 7,129 flops on them, 91 spare flops off by the plan, shift passes | the same; the 26 used spares sit in the D cones of the 13 changed flops, which are on the chains, but no test patterns were generated, so their coverage is not measured | 17 chains, 7,129 flops on them, 61 spare flops off by the plan, shift passes | 17 chains, 7,129 flops on them, 64 spare flops off by the plan, every clock gate on `scan_en`, shift passes | own `make scan-shift`, `make check` |
| reset | no control output unknown after reset | passes on the RTL and the final netlist | passes on the patched RTL and the netlist | passes on the patched RTL and the grade's netlist | passes on A1's RTL and netlist | passes on the patched RTL and the derivative's netlist | passes on the derivative's patched RTL and netlist | own `make reset-x` |
| line and branch coverage | 90% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 97.2% (10 hold branches under gates of the same enable cannot be reached) | `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 93.3% and 95% (two survivors in changed modules, listed) | `mutants` |
| DRC, LVS, routing | clean | 0 violations (stock markers aside), LVS clean | the same | the same | the same | the same | the same | `drc`, `lvs`, `routing` |

The own targets of A1 and the compact derivative are derived in the
specification (Metal revisions, Compact derivative). They stand as goals in
each configuration, with frozen tables (A1's against A0, 1.1's and the
grade's against 1.0):

| A1 target | bound | U4 | source |
|---|---|---|---|
| nets rerouted | at most 60 | 52 | `frozen`, `goals` |
| cells added, removed, moved, resized | 0 | 0 each (26 spares used) | `frozen`, `goals` |
| base layers, and V4, M5, V5, M6, V6, M7, V7, M8, V8, M9 | unchanged | unchanged | `frozen` |
| ports, pins, pin order, outline | unchanged | unchanged | `frozen` |
| equivalence with the resynthesized patched RTL | proved | proved | `equiv` |

| compact target | bound | U5 | source |
|---|---|---|---|
| die area | at most 25,184 um2 (locked); 25,179 to 25,180 um2 (own goal) | 25,179.8 um2 | `goals` |
| ports and pin order | 1.0's | unchanged | `frozen` |
| routed utilization | 62.0% (own bound) | 60.84% | own `make check` |
| static drop at every bump offset of the lattice | 3% | at most 2.34% VDD, 1.89% VSS | own `make ir-offsets` |
| largest distance from a logic cell to a spare group | 30 um | 25.7 um at the spare step | the spare step |
| chip area of 64 copies in columns on the lattice | none | 1.617 mm2 against 1.1's 2.090 mm2 | specification, Placement on the chip |

The low-power derivative's power targets stand as locked goals in its
configuration, and its other targets are the compact derivative's:

| low-power target | bound | U6 | source |
|---|---|---|---|
| standard cells with the clock tree on the workload (`cell_power_mw`) | at most 6.09 mW, 80% of the compact derivative's 7.614 mW (K4) | 5.890 mW, 77.5% of the compact derivative's 7.602 mW in U5 | `goals`, `power` |
| SRAMs by their views and the assumed figures (`macro_power_mw`) | at least 84.5 mW, every SRAM clock on every edge | 84.58 mW | `goals`, `power` |
| workload measured (`workload_ns`) | at least 6,964 ns | 6,964.951 ns | `goals`, `power` |
| cells on another run, `test=pause` | none | 5.726 mW against the compact derivative's 7.441 mW (run U7) | `power` with configuration `rsch_lp_other` |
| power for the chip's budget, 64 copies | none | 109.6 mW less than the compact derivative's | integration notes, Low-power derivative |
| proof against release 1.1's sources, gates read as enables | equivalent | equivalent (CI run C17) | own `make lp-synth-equivalence` |

## Open items and known weaknesses

The list of open items against the limits, `tb/pending`, is empty for all six
builds. Still open or resting on assumptions:

- No release holds the RTL mend or the SRAM clock pins' setup uncertainty. Runs U1 to U6 signed off each build of the present sources in one `make signoff SIGNOFF_ARGS=--record` run in the working tree, which took 1 h 36 min with 1.0's flow already run, but not as a release run from a clean checkout under the release bars. The layouts of the present sources differ from release 1.4's in every build.
- The read window of a held bank rests on the group spacing, the argument in the specification (Command builder and bank timers) and random tests, not on a proof: the window rule in every bench run, `test=hold_window`, and the builder's random test (2,000 episodes in CI; 120,000 episodes with 244 million reads in the mend's record, runs M11 and before). Spacing by 3 x `T_CCD_L` misses the window there, so the bound has no slack to give.
- The layouts of the present sources place their pins anew along the same edges and layers, up to 15.2 um from release 1.4's (`cp_bank_hold`), because the floorplan places them from the logic that reaches them. A chip floorplanned for release 1.4's pins must move its routes to the new positions (integration notes, Pins). 1.1, A0 and A1 keep the new 1.0's pins exactly.
- Fairness is tested at one bank shared by every queue (`test=fairness`). A queue whose requests spread over several banks rests on the ranking's argument in the specification.
- Both derivatives take their views from the repair ECO stage, which added 895 (compact) and 809 (low-power) hold buffers at its 10 ps margin. The flow's own final stage read +10.3 and +9.7 ps of hold at FF before it; the sign-off was not run on those views.
- The low-power derivative's cells draw 5.890 mW (run U6), within 6.09 mW by 3.3%, where release 1.4's layout drew 5.600 mW. How the difference splits between the mend, the new tree and the ECO's 809 hold buffers was not measured, and the tree builder moved the figure by 0.6 mW between two trees of one netlist before (runs W6 and W7).
- The low-power derivative's mutants leave two survivors in changed modules on the bench: `grant_prefer` of bank 13 stuck at 1 in `rsch_grant`, and the valid term of the weight unit's credit hit stuck at 1, which only a payload on `cr_` with `cr_valid` low shows. Own random tests of each against release 1.1's behaviour (`make lp-grant-test`, `make lp-weight-test`, both in CI) fail on them, but the sign-off's count still shows them (28 of 30 and 19 of 20 caught). Ten hold branches under gates with the same enable cannot be reached, so its branch coverage is 97.2%.
- The derivative's proofs against release 1.1 compare with free registers (mode replace), because the checker refuses to pair registers one to one beside the new gates.
- Every figure that involves the SRAMs is an estimate. Their views are typical only and state no internal clock latency (100 ps at SS and 50 ps at FF are assumed). The sign-off adds their power to the assumed 1.8 and 2.5 mW (2.0 and 2.78 mW in the grade), so its power and the IR drop on it count the SRAMs twice. The figure for the chip's budget (cells and assumed SRAM power only, `make power-split`) is in the table above. The IR drop was not analyzed again at that lower power, so its rows stay on the larger total.
- Margins are thin: hold +9.1 to +10.0 ps at FF on scan and port paths in 1.0, 1.1, A0 and A1, hold into 1.1's request SRAMs at FF +10.7 ps with the assumed latency (estimate), and insertion 332.9 of 350 ps in the low-power derivative.
- 1.0 and 1.1 have no spare cells, so a functional change of either is an all-layer change, as the mend was. The grade's spare flops stay off the scan chains. A1's 26 used spares sit in the D cones of the 13 changed flops, which are on the chains, but no test patterns were generated, so their scan coverage is not measured. A1's change finder handles changes of reset values only.
- The Liberty models of `make handoff` leave out the max-delay exceptions between `clk` and `reg_clk`. The models of 1.1, the grade, A1 and the derivatives are compared arc by arc with their base's (same pins and arcs, each change listed), but no bound is set on a change. The GDS view has no check of its own beyond the sign-off's DRC and LVS.
- One mutant (the head pointer's reset value) survives in every build and is argued equivalent in [tb/README.rst](tb/README.rst). The damaged copies of the ECO's RTL (`eco/faults`) run in CI (`make eco-faults`) in the simulator at 1.111 ns and 1.000 ns with one seed only, and those of the read payload's reset (`tests/faults`, `make reset-faults`) in the simulator at 1.111 ns with one seed; in Verilator they were run by hand, and there the bank fault was caught by the first mid-traffic reset, not by the reset taken at a read (testbench notes, Payloads while a valid is low).
- The bench was run at `clk` periods from 0.9 to 1.5 ns, with `reg_clk` within 0.5% of 10 ns. Above about 1.5 ns the pause run's aimed writes may not find their phase in time.
- The 1.0 GHz grade's 32.0 GB/s needs T_FAW of at most 16 cycles (16 ns), and a memory that keeps 17.8 ns gives 28.4 GB/s (specification, Speed grades), and at A1's defaults the formula gives 30.1 GB/s. Their power and IR drop rest on SRAM figures of 2.0 and 2.78 mW that are estimates.
- CI runs its steps in four lanes side by side, within its 20-minute aim. With the payload reset's damaged copies, 23 steps took 8 min 9 s on a clean clone of e4a3698 and 9 min 12 s on one of 3b68860, each with the machine otherwise idle (runs C17 and C18). On a machine with fewer cores the lanes share them, and no such run was timed.
- The Murphi models of the release protocol run outside CI (`make model`, `make model-bad`); see [doc/models.rst](doc/models.rst).

## Using the repository

Tools needed: the sign-off command `signoff` (it judges the design and is the
project's sign-off), OpenROAD and OpenSTA, KLayout, Verilator, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which lists their versions and which one
runs each step. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make grade-TARGET` | any target above on the 1.0 GHz grade's build `build/rsch_1g` (`make grade-final`, `make grade-check`, ...); the grade's settings place the spare cells |
| `make a1-final` | revision A1 on A0's routed database: synthesis of the patched sources, the change finder, the netlist stage on spares, the route of the changed nets with every other net held, the final views and GDS in `build/rsch_1g_a1/final/` |
| `make a1-TARGET` | an own check or hand-off target on A1's build (`make a1-check CHECK_STAGE=13_metal_final`, ...) |
| `make a1-bit-timing` | setup and hold at the D pin of each changed bit on A0's and A1's final views |
| `make power-split` | the sign-off's power of each build split into standard cells, SRAMs by their models and SRAMs at the assumed figures, with the figure for the chip's budget |
| `make timing-classes`, `make final-classes` | worst setup slack by class of path on a stage (`CLASS_STAGE`) or on the final views |
| `make ci` | the test command: bench, coverage and mutants in sign-off for both builds (the ECO's patches must apply), the pause run on the ECO's damaged copies, lock, design and bench of the 1.0 GHz grade, of its revision A1 (whose patches must apply) and of both derivatives, the low-power derivative's patches, its proof against release 1.1's sources and its grant and weight tests, the builder's read window test, the core reset run on A1's damaged copies and on those of the read payload's reset, the flow through detailed placement, equivalence of the placed netlist, the early sign-off, the floorplan and scan check, the scan shift and reset runs on the placed netlist; the steps run in four lanes side by side, each sign-off lane on `CI_JOBS` cores (4) |
| `make sim`, `make sim-verilator` | the twelve testbench runs in the simulator or in Verilator; `TB_PERIOD`, `TB_DESIGN` (`eco/rsch_pause.json` for the ECO), `TB_BUILD` and `TB_RUNS` set the clock period, the build, the folder and the runs |
| `make reset-faults` | the core reset run on release 1.0's sources, which must pass, and on each damaged copy of the read payload's reset in `tests/faults`, each of which must fail on the check that a command payload is 0 while its valid is low |
| `make eco-faults` | the pause run on each damaged copy of the ECO's RTL in `eco/faults` and on 1.0's RTL, each of which must fail, and on the patched sources, which must pass |
| `make place`, `make final` | the flow to placement, or to the final DEF, netlist, SPEF and GDS in `build/rsch/final/` |
| `make eco` | a repair ECO stage on a build's routed database, with its own extraction (`make compact-eco` and `make lp-eco` give the derivatives' views) |
| `make eco-src` | the `eco/` patches applied to a copy of the sources in `build/rsch_pause/src`, which every build of 1.1's function takes |
| `make pause-TARGET` | any target above on release 1.1's build `build/rsch_pause`, laid out from the patched sources with 1.0's flow in 1.0's outline, pins and power layers (`make pause-final`, `make pause-check`, ...) |
| `make a1-src`, `make a1-faults` | the `grades/a1/` patches of revision A1 (the grade's timing defaults) applied on top of the grade's sources in `build/rsch_1g_a1/src`; the core reset run at 1.000 ns on each damaged copy in `grades/a1/faults` and on the grade's sources, each of which must fail, and on the patched sources, which must pass |
| `make signoff` | rebuilds 1.0, 1.1, the 1.0 GHz grade (A0), A1 and the compact and low-power derivatives from a clean checkout to GDS (the derivatives side by side, each through its repair ECO stage), runs the whole sign-off and every own check on each build's final views, two builds side by side on `SIGNOFF_JOBS` cores (7) each; fails unless all six verdicts are SIGNOFF PASS and every check passes (`SIGNOFF_ARGS=--record` or `--release` are passed on) |
| `make handoff` | writes every hand-off view of each build into `build/rsch/handoff/`, `build/rsch_pause/handoff/`, `build/rsch_1g/handoff/`, `build/rsch_1g_a1/handoff/`, `build/rsch_compact/handoff/` and `build/rsch_lp/handoff/` and checks each, beside its damaged copy, then compares 1.1's and the grade's Liberty models with 1.0's, A1's with A0's, the compact derivative's with 1.1's and the low-power derivative's with the compact derivative's arc by arc, and the LEF pins of each with 1.0's (the derivative's by edge, order and track); the grade, A1 and the derivative also get the spare list and its check |
| `make compact-TARGET`, `make compact-bare-TARGET` | any target above on the compact derivative's build `build/rsch_compact` (its views are those of `make compact-eco`), or on its record build without spares `build/rsch_compact_bare` |
| `make lp-TARGET` | any target above on the low-power derivative's build `build/rsch_lp` (its views are those of `make lp-eco`), whose sources are release 1.1's with the patches in `grades/lp/` (`make lp-src`) and whose synthesis gates the enables of free-running registers |
| `make lp-synth-equivalence`, `make lp-proof-bad` | the low-power derivative's synthesized netlist against release 1.1's sources, its clock gates read as enables; the same proof on a copy with a damaged grant gate, which must fail |
| `make lp-weight-test`, `make lp-weight-test-bad` | the low-power derivative's weight unit against release 1.1's on random inputs with any payload on `cr_` while `cr_valid` is low, 20,000 cycles; the same with the credit hit's valid term held at 1, which must fail |
| `make window-test`, `make window-test-bad` | the command builder alone on random reservations and holds over the whole range of every timing register: each bundle's last read within `T_RCD + 8 x T_CCD_L` of its activate, no command of a held bank past the window; two damaged builders (no group spacing, spacing by 3 x `T_CCD_L`), which must fail |
| `make reset-reach`, `REACH_NETLIST=...` | the startpoints of the register port's acknowledge and read data flops, which no reset clears, in a synthesized netlist; fails where the core reset synchronizer is among them |
| `make lp-grant-test`, `make lp-grant-test-bad` | the low-power derivative's grant registers against release 1.1's behaviour on random inputs, 20,000 cycles; the same with the preference flag held at 1, which must fail |
| `make power-table`, `make power-table-bad` | the sign-off's power of a build's final views by part, unit, clock gate and tree level (`POWER_SIGNOFF`, with `POWER_BASE_SIGNOFF` before and after); two damaged copies of its inputs, which must fail |
| `make ir-offsets`, `make ir-offsets-bad` | the static drop of a stage (`CHECK_STAGE`) at every bump offset in y of the placement lattice, with the sign-off's own power where `POWER_TSV` names it; a copy fed by one pad a net must fail |
| `make congestion-map` | usage of a stage's global routes by layer and region of the floorplan, with a heat map |
| `make spare-cost` | the worst setup path of each class in the derivative and in its build without spares, each with its sign-off parasitics, point by point |
| `make path-compare` | the worst grant paths of 1.1 beside the same paths of 1.0, point by point, with the sign-off's SPEF (`COMPARE_SIGNOFF` names the sign-off output of both builds) |
| `make scan-shift`, `make reset-x`, `make check` | scan shift through every chain, the four-state reset run, the floorplan and scan check, each on `TEST_STAGE` or `CHECK_STAGE` |
| `make clock_report`, `make cell_mix` | skew and insertion with the SRAM latency; hold buffers and Vt mix |
| `make hold-margin`, `make sram-paths` | hold endpoints under 20 ps at FF by class; the SRAM paths and the branch's allowance |
| `make layout-picture` | the layout picture and a cell density map |
| `make model`, `make model-bad` | the Murphi models of the release protocol; each model once more with a fault put in, which must fail |

`build/` is a working folder; it may be a link to a cache folder. Every result
is rebuilt from committed files, and a stage reruns when its inputs' content
changes. The hand-off views are not committed; `make handoff` builds them.
