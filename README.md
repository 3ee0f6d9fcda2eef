# Bowline-RSCH

Bowline-RSCH is the HBM3 read scheduler of one pseudo-channel of a packet
buffer chip. It keeps bundle read requests from the queue manager in sixteen
per-bank request SRAMs, pairs queues with free banks in a two-iteration
request-grant-accept matcher every four-cycle slot, and sends each bundle's
activate and reads to the memory controller within tRC, tRRD, tFAW and tCCD_L.
A completion scoreboard in two SRAMs releases finished bundles in request
order. The block is flat ASAP7 at 900 MHz with 24 queues, about 53,000 cells
and 18 SRAMs, taken from SystemVerilog to GDS by the team's own Tcl flow driven
by make. Release 1.1 adds two registers that pause chosen queues, as an ECO on
1.0's routed database. The 1.0 GHz speed grade lays 1.1's function out anew in
1.0's outline, pins and power layers, with spare cells at the head (A0), and
its metal revision A1 resets the bank timing registers to 1.0's times by
rewiring spares only. The compact derivative lays 1.1's function out again at
900 MHz, with spare cells, in a die of 85% of the block's for the next chip.
The low-power derivative takes the compact derivative's place with clock gates
on the registers that hold their value on most cycles, so that its standard
cells draw at most 80% of the compact derivative's power on the workload.

![Routed layout: the 18 SRAMs by bank, the standard cells coloured by unit, the pins by interface](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/index.rst); the ECO's is [runs/eco_pause.rst](runs/eco_pause.rst),
that of the spare cells and A1 is [runs/spares_a1.rst](runs/spares_a1.rst), the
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

## Targets and results

A source named after a check (`slack`, `bench`) is the sign-off command's, and
"own" is one of the project's scripts run on the same final views. Estimates
rest on the SRAMs' typical-only views or assumed latency and power. The grade's
limits are 1.0's but for the clock (1,000 ps), the throughput (32.0 GB/s) and
its own utilization bound. F3 ran on a clean checkout of 3738755 and E2 on the
ECO build of 3439344. R1 to R5, B1 and B3 rebuilt the earlier layouts
unchanged, and B2 (commit 62701e8) gave 1.0's and 1.1's bench, coverage and
mutant figures again, unmoved, on the revised bench.

| target | limit | 1.0 (F3) | 1.1 (E2) | 1.0 GHz grade with spares, A0 (G6) | A1 (V2) | compact derivative (K4) | low-power derivative (W7) | source |
|---|---|---|---|---|---|---| --- |---|
| core clock at SS, 5% OCV, 35 ps setup uncertainty | 1,111 ps | setup slack +93.8 ps | +35.8 ps | +29.5 ps at 1,000 ps | +29.5 ps at 1,000 ps | +39.5 ps | +43.4 ps | `slack` |
| hold at FF, no waiver, both modes | 0 ps | +8.8 ps | +8.8 ps | +9.4 ps | +9.4 ps | +9.0 ps | +5.9 ps | `slack` |
| hold into the SRAMs at FF with the assumed latency | 0 ps | +16.9 / +19.2 ps (estimate) | +17.3 / +19.1 ps (estimate) | +21.5 / +25.2 ps (estimate) | the same, A0's clock tree (estimate) | +21.5 / +18.1 ps (estimate) | +18.9 / +5.8 ps (estimate) | own `make sram-paths` (request / scoreboard) |
| sustained throughput on the workload's traffic (`FIGURE read_gbps`) | at least 28.8 GB/s | 28.803 GB/s | 28.803 GB/s | 32.0 GB/s against at least 32.0, `T_FAW` programmed to 16 cycles | the same; 30.1 GB/s by the formula at A1's defaults | 28.803 GB/s | 28.803 GB/s | `bench`, `test=workload` |
| throughput of the other queues with queues paused | at least 28.8 GB/s | n/a | 28.803 GB/s with one and with four paused | 32.0 GB/s with one and with four paused | the same | 28.803 GB/s with one and with four paused | 28.803 GB/s with one and with four paused | `bench`, `test=pause` |
| bank free to activate (`FIGURE free_to_act_cycles`) | at most 12 cycles | 9 | 9 | 9 | 9 | 9 | 9 | `bench`, `test=latency` |
| clock skew, flops and SRAM clock pins with the assumed latency | 80 ps | 39.7 ps SS, 24.8 ps FF (estimate) | 37.6 ps SS, 23.0 ps FF (estimate) | 31.8 ps SS, 18.8 ps FF (estimate) | the same (estimate) | 33.9 ps SS, 24.7 ps FF (estimate) | 40.8 ps SS, 29.4 ps FF (estimate) | own `make clock_report` |
| insertion delay | 350 ps | 339.5 ps (latest flop, SS) | 337.1 ps | 313.1 ps | 313.1 ps | 318.9 ps | 315.0 ps | own `make clock_report` |
| hold buffers | under 10% of cell area | 3.50% (3,179 cells) | 3.48% (3,190 cells) | 3.53% (3,248 cells) | the same | 4.09% (3,985 cells) | 3.50% (3,295 cells) | own `make cell_mix` |
| SLVT cells | at most 35% | 3.6% | 2.7% | 5.6% | 5.6% | 5.3% | 5.2% | own `make cell_mix` |
| static IR drop per rail | 3% | 2.33% VDD, 1.77% VSS (estimate) | 2.33% VDD, 1.77% VSS (estimate) | 2.58% VDD, 1.96% VSS (estimate, SRAMs at 2.0 and 2.78 mW) | the same (estimate) | 2.13% at the worst bump offset; at most 2.33% VDD, 1.89% VSS over the 25 offsets by own `make ir-offsets` (estimate) | 2.13% at the worst bump offset; at most 2.34% VDD, 1.89% VSS over the 25 offsets by own `make ir-offsets` (estimate) | `ir`, on the sign-off's power, which counts the SRAMs twice |
| power on the workload | none | 92.2 mW at TT (estimate, SRAMs counted twice: 50.8 mW by their models and 33.8 mW assumed) | 92.2 mW (estimate) | 102.1 mW (estimate, SRAMs counted twice: 56.2 and 37.6 mW) | 102.1 mW (estimate) | 92.2 mW (estimate) | 90.2 mW (estimate, SRAMs counted twice) | `power` |
| power for the chip's budget: cells with the clock tree, SRAMs at the assumed figures | none | 41.4 mW at TT (estimate; cells 7.6, SRAMs 33.8) | 41.4 mW (estimate) | 46.0 mW (estimate; cells 8.4, SRAMs 37.6) | 46.0 mW (estimate) | 41.4 mW (estimate) | 39.4 mW (estimate; cells 5.6, SRAMs 33.8) | `power`'s instance report, `make power-split` |
| cells | about 50,000 | 53,033 synthesized | 53,740 synthesized | 52,749 synthesized, 1,456 spares placed | 53,018 resynthesized; A0's cells, none added | 53,740 synthesized, 960 spares placed | 53,890 synthesized, 992 spares placed | `size` |
| outline | 1.6:1, frozen | die 217.728 x 136.080 um, 29,628 um2 | the same, frozen against 1.0 | the same, frozen against 1.0 | the same, frozen against A0 | die 200.556 x 125.550 um, 25,180 um2, goal at most 25,184 um2; ports and pin order frozen against 1.0 | the compact derivative's; ports and pin order frozen against 1.0 | `goals`, `frozen` |
| routed utilization | 48% at the first placement | 50.98% (own bound 51%) | 51.21% (ECO bound 52%) | 51.28% (grade bound 53.3%) | 51.28% | 60.73% (57.1% at the first placement, own bound 62.0%) | 60.58% (the compact derivative's bound 62.0%) | own `make check` |
| signal layers | M1 to M7, every third M7 track free | M2 to M7, 1,134 of 3,402 M7 tracks free, none used | the same | the same | the same; A1 changes M1 to M4 and V1 to V3 only | M2 to M7, 1,045 of 3,134 M7 tracks free, none used | M2 to M7, 1,045 of 3,134 M7 tracks free, none used | own `make check` |
| scan | every flop but the synchronizers on a chain | 17 chains, 7,053 flops on them (8 synchronizer flops off), shift passes | 17 chains, 7,101 flops on them, shift passes | 17 chains, 7,101 flops on them, 91 spare flops off by the plan, shift passes | the same; the 26 used spares sit in the D cones of the 13 changed flops, which are on the chains, but no test patterns were generated, so their coverage is not measured | 17 chains, 7,101 flops on them, 60 spare flops off by the plan, shift passes | 17 chains, 7,101 flops on them, 62 spare flops off by the plan, every clock gate on `scan_en`, shift passes | own `make scan-shift`, `make check` |
| reset | no control output unknown after reset | passes on the RTL and the final netlist | passes on the patched RTL and the ECO netlist | passes on the patched RTL and the grade's netlist | passes on A1's RTL and netlist | passes on the patched RTL and the derivative's netlist | passes on the derivative's patched RTL and netlist | own `make reset-x` |
| line and branch coverage | 90% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 97.2% (10 hold branches under gates of the same enable cannot be reached) | `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 96.7% and 95% (a control survivor in a changed module, listed) | `mutants` |
| DRC, LVS, routing | clean | 0 violations (stock markers aside), LVS clean | the same | the same | the same | the same | the same | `drc`, `lvs`, `routing` |

The own targets of the ECO, A1 and the compact derivative are derived in the
specification (Engineering changes, Metal revisions, Compact derivative). They
stand as goals in each configuration, with frozen tables (A1's against A0):

| ECO target | bound | E2 | source |
|---|---|---|---|
| cells added | at most 1,600 | 1,511 | `frozen`, `goals` |
| cells of 1.0 moved | 0 | 0 | `frozen`, `goals` |
| nets rerouted | at most 6,500 | 5,790 | `frozen`, `goals` |
| cells of 1.0 removed by the sweep | listed by name | 829 | `frozen` |
| cells of 1.0 resized | recorded | 2,535 in place with the same width (2,521 threshold voltage swaps, 14 between BUFx4f and BUFx5) | `frozen` |
| ports, pins, pin order, outline, M8/M9 and V7/V8 | unchanged | unchanged | `frozen` |

| A1 target | bound | V2 | source |
|---|---|---|---|
| nets rerouted | at most 60 | 52 | `frozen`, `goals` |
| cells added, removed, moved, resized | 0 | 0 each | `frozen`, `goals` |
| base layers, and V4, M5, V5, M6, V6, M7, V7, M8, V8, M9 | unchanged | unchanged | `frozen` |
| ports, pins, pin order, outline | unchanged | unchanged | `frozen` |
| equivalence with the resynthesized patched RTL | proved | proved | `equiv` |

| compact target | bound | K4 | source |
|---|---|---|---|
| die area | at most 25,184 um2 (locked); 25,179 to 25,180 um2 (own goal) | 25,179.8 um2 | `goals` |
| ports and pin order | 1.0's | unchanged | `frozen` |
| routed utilization | 62.0% (own bound) | 60.73% | own `make check` |
| static drop at every bump offset of the lattice | 3% | at most 2.33% VDD, 1.89% VSS (run I2) | own `make ir-offsets` |
| largest distance from a logic cell to a spare group | 30 um | 28.1 um to a group's tie cell at the spare step; 21.5 um to a group's centre on the final views | the spare step; the hand-off's spare list |
| chip area of 64 copies in columns on the lattice | none | 1.617 mm2 against 1.1's 2.090 mm2 | specification, Placement on the chip |

The low-power derivative's power targets stand as locked goals in its
configuration, and its other targets are the compact derivative's:

| low-power target | bound | W7 | source |
|---|---|---|---|
| standard cells with the clock tree on the workload (`cell_power_mw`) | at most 6.09 mW, 80% of the compact derivative's 7.614 mW | 5.600 mW, 73.6% | `goals`, `power` |
| SRAMs by their views and the assumed figures (`macro_power_mw`) | at least 84.5 mW, every SRAM clock on every edge | 84.58 mW | `goals`, `power` |
| workload measured (`workload_ns`) | at least 6,964 ns | 6,964.951 ns | `goals`, `power` |
| cells on another run, `test=pause` | none | 5.460 mW against the compact derivative's 7.458 mW (run W8) | `power` with configuration `rsch_lp_other` |
| power for the chip's budget, 64 copies | none | 128.9 mW less than the compact derivative's | integration notes, Low-power derivative |
| proof against release 1.1's sources, gates read as enables | equivalent | equivalent | own `make lp-synth-equivalence` |

## Open items and known weaknesses

The list of open items against the limits, `tb/pending`, is empty for all six
builds. Release 1.5 is not claimed: no release run of all six builds has been
made. Still open or resting on assumptions:

- The low-power derivative (W7) passes its sign-off with its cells at 5.600 mW, but it has no release run yet, so the six-build `make signoff` with the two derivatives side by side, its time (about 4 1/2 hours by the plan) and the byte-equality of 1.1's, A0's and A1's DEFs after the flow changes for gating are not shown. 1.0's and the compact derivative's DEFs were rebuilt with those changes and are byte-equal to R5's.
- The derivative's mutants leave a control survivor in a changed module (`grant_prefer` of bank 13 stuck at 1 in `rsch_grant`) on the locked bench. An own random test of the grant registers against release 1.1's behaviour (`make lp-grant-test`, in CI) fails on that fault in its first cycle, but the sign-off's count still shows the survivor (19 of 20 caught). Ten hold branches under gates with the same enable cannot be reached, so its branch coverage is 97.2%.
- The derivative's proofs against release 1.1 compare with free registers (mode replace), because the checker refuses to pair registers one to one beside the new gates. Its hold margin is +5.9 ps at FF and its power margin rests on the tree builder's result, which moved by 0.6 mW between two trees of the same netlist (runs W6 and W7).

- Every figure that involves the SRAMs is an estimate. Their views are typical only and state no internal clock latency (100 ps at SS and 50 ps at FF are assumed). The sign-off adds their power to the assumed 1.8 and 2.5 mW (2.0 and 2.78 mW in the grade), so its power and the IR drop on it count the SRAMs twice. The figure for the chip's budget (cells and assumed SRAM power only, `make power-split`, runs R4, G6 and V2) is in the table above. The IR drop was not analyzed again at that lower power, so its rows stay on the larger total.
- Margins are thin: hold +8.8 ps at FF (scan and register-port paths) in 1.0 and 1.1, insertion 337.1 of 350 ps in 1.1, cells added 1,511 of the ECO's 1,600.
- The ECO lost 58 ps of setup on the matcher's grant paths through its own setup repair, and 1.1's layout stays as released. The record says what the next ECO should do ([runs/eco_pause.rst](runs/eco_pause.rst), Setup margin of the grant paths).
- 1.1 loads `scan_en` with 8.76 fF against 1.0's 0.72 fF (two repair buffers on the port net), as the integration notes say.
- The ECO's build is held to 52% routed utilization, one point above 1.0's bound, because the frozen outline cannot grow.
- 1.0 and 1.1 have no spare cells, so a functional change of either is an all-layer ECO. The grade's spare flops stay off the scan chains. A1's 26 used spares sit in the D cones of the 13 changed flops, which are on the chains, but no test patterns were generated, so their scan coverage is not measured. A1's change finder handles changes of reset values only.
- The compact derivative's spares cost 30.1 ps of setup (K4 +39.5 ps against N1 +69.6 ps without them), which `make spare-cost` traced to the rebuilt clock tree and other repair choices, not to the groups' own space. Five of its 60 groups only hold the 30 um reach, three of them beside stray cells at the die's edge. Its drop at the 25 bump offsets rests on the same estimated SRAM power as every build, and the worst lies over the south scoreboard macro, 20 um from the nearest VDD pad column. Its scan chains are new, so the chip needs new test patterns, and its pins stand at new positions in 1.0's order.
- The Liberty models of `make handoff` leave out the max-delay exceptions between `clk` and `reg_clk`. The ECO's models are compared arc by arc with 1.0's (same pins and arcs, each change listed), but no bound is set on a change. The GDS view has no check of its own beyond the sign-off's DRC and LVS.
- One mutant (the head pointer's reset value) survives in both builds and is argued equivalent in [tb/README.rst](tb/README.rst). The damaged copies of the ECO's RTL (`eco/faults`) run in CI (`make eco-faults`) in the simulator at 1.111 ns with one seed only.
- The bench was run at `clk` periods from 0.9 to 1.5 ns, with `reg_clk` within 0.5% of 10 ns. Above about 1.5 ns the pause run's aimed writes may not find their phase in time.
- The 1.0 GHz grade's 32.0 GB/s needs T_FAW of at most 16 cycles (16 ns), and a memory that keeps 17.8 ns gives 28.4 GB/s (specification, Speed grades), and at A1's defaults the formula gives 30.1 GB/s. A0 and A1 hold +9.4 ps at FF on scan and port paths and +29.5 ps of setup (G4 had +54.4 ps), and their power and IR drop rest on SRAM figures of 2.0 and 2.78 mW that are estimates.
- The Liberty comparison of the grade with 1.0 lists every arc's change (up to 292.7 ps on the release port's clock-to-output at SS) but sets no bound.
- CI runs its steps in four lanes side by side, within its 20-minute aim. Its 16 steps took 15 min 8 s on this machine beside the builds of a release run (run C11), and 15 steps took 18 min 36 s beside two whole sign-offs (run C9) and 11 min 31 s alone (run C10). On a machine with fewer cores the lanes share them, and no such run was timed. With the low-power derivative's patches, lock, configuration, bench and proof, 19 steps took 17 min 22 s on a clean clone of 083883f beside that derivative's own checks, hand-off and a power run (run C12), and with its grant test 20 steps took 17 min 56 s on a clean clone of 921bc36 with the machine otherwise idle (run C13), close to the aim.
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
| `make ci` | the test command: bench, coverage and mutants in sign-off for both builds (the ECO's patches must apply), the pause run on the ECO's damaged copies, lock, design and bench of the 1.0 GHz grade, of its revision A1 (whose patches must apply) and of both derivatives, the low-power derivative's patches, its proof against release 1.1's sources and its grant test, the core reset run on A1's damaged copies, the flow through detailed placement, equivalence of the placed netlist, the early sign-off, the floorplan and scan check, the scan shift and reset runs on the placed netlist; the steps run in four lanes side by side, each sign-off lane on `CI_JOBS` cores (4) |
| `make sim`, `make sim-verilator` | the twelve testbench runs in the simulator or in Verilator; `TB_PERIOD`, `TB_DESIGN` (`eco/rsch_pause.json` for the ECO), `TB_BUILD` and `TB_RUNS` set the clock period, the build, the folder and the runs |
| `make eco-faults` | the pause run on each damaged copy of the ECO's RTL in `eco/faults` and on 1.0's RTL, each of which must fail, and on the patched sources, which must pass |
| `make place`, `make final` | the flow to placement, or to the final DEF, netlist, SPEF and GDS in `build/rsch/final/` |
| `make eco` | a repair ECO stage on 1.0's routed database, with its own extraction |
| `make eco-src`, `make eco-synth` | the `eco/` patches applied to a copy of the sources in `build/rsch_pause/src`, and its synthesis with 1.0's settings |
| `make a1-src`, `make a1-faults` | the `grades/a1/` patches of revision A1 (the grade's timing defaults) applied on top of the grade's sources in `build/rsch_1g_a1/src`; the core reset run at 1.000 ns on each damaged copy in `grades/a1/faults` and on the grade's sources, each of which must fail, and on the patched sources, which must pass |
| `make eco-final` | the queue pause ECO on 1.0's routed database: the cone finder, the netlist, repair, route and last-repair stages, the final views and GDS in `build/rsch_pause/final/` |
| `make eco-except` | rewrites the list of the cells that the ECO's sweep removed, which the ECO's configuration includes |
| `make signoff` | rebuilds 1.0, the ECO, the 1.0 GHz grade (A0), A1 and the compact and low-power derivatives from a clean checkout to GDS (the derivatives side by side), runs the whole sign-off and every own check on each build's final views, two builds side by side on `SIGNOFF_JOBS` cores (7) each; fails unless all six verdicts are SIGNOFF PASS and every check passes (`SIGNOFF_ARGS=--record` or `--release` are passed on) |
| `make handoff` | writes every hand-off view of each build into `build/rsch/handoff/`, `build/rsch_pause/handoff/`, `build/rsch_1g/handoff/`, `build/rsch_1g_a1/handoff/`, `build/rsch_compact/handoff/` and `build/rsch_lp/handoff/` and checks each, beside its damaged copy, then compares the ECO's and the grade's Liberty models with 1.0's, A1's with A0's, the compact derivative's with 1.1's and the low-power derivative's with the compact derivative's arc by arc, and the LEF pins of each with 1.0's (the derivative's by edge, order and track); the grade, A1 and the derivative also get the spare list and its check |
| `make compact-TARGET`, `make compact-bare-TARGET` | any target above on the compact derivative's build `build/rsch_compact`, or on its record build without spares `build/rsch_compact_bare` |
| `make lp-TARGET` | any target above on the low-power derivative's build `build/rsch_lp`, whose sources are release 1.1's with the patches in `grades/lp/` (`make lp-src`) and whose synthesis gates the enables of free-running registers |
| `make lp-synth-equivalence`, `make lp-proof-bad` | the low-power derivative's synthesized netlist against release 1.1's sources, its clock gates read as enables; the same proof on a copy with a damaged grant gate, which must fail |
| `make lp-grant-test`, `make lp-grant-test-bad` | the low-power derivative's grant registers against release 1.1's behaviour on random inputs, 20,000 cycles; the same with the preference flag held at 1, which must fail |
| `make power-table`, `make power-table-bad` | the sign-off's power of a build's final views by part, unit, clock gate and tree level (`POWER_SIGNOFF`, with `POWER_BASE_SIGNOFF` before and after); two damaged copies of its inputs, which must fail |
| `make ir-offsets`, `make ir-offsets-bad` | the static drop of a stage (`CHECK_STAGE`) at every bump offset in y of the placement lattice, with the sign-off's own power where `POWER_TSV` names it; a copy fed by one pad a net must fail |
| `make congestion-map` | usage of a stage's global routes by layer and region of the floorplan, with a heat map |
| `make spare-cost` | the worst setup path of each class in the derivative and in its build without spares, each with its sign-off parasitics, point by point |
| `make path-compare` | the worst grant paths of the ECO beside the same paths of 1.0, point by point, with the sign-off's SPEF (`COMPARE_SIGNOFF` names the sign-off output of both builds) |
| `make scan-shift`, `make reset-x`, `make check` | scan shift through every chain, the four-state reset run, the floorplan and scan check, each on `TEST_STAGE` or `CHECK_STAGE` |
| `make clock_report`, `make cell_mix` | skew and insertion with the SRAM latency; hold buffers and Vt mix |
| `make hold-margin`, `make sram-paths` | hold endpoints under 20 ps at FF by class; the SRAM paths and the branch's allowance |
| `make layout-picture` | the layout picture and a cell density map |
| `make model`, `make model-bad` | the Murphi models of the release protocol; each model once more with a fault put in, which must fail |

`build/` is a working folder; it may be a link to a cache folder. Every result
is rebuilt from committed files, and a stage reruns when its inputs' content
changes. The hand-off views are not committed; `make handoff` builds them.
