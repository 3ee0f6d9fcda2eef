# Bowline-RSCH

Bowline-RSCH is the HBM3 read scheduler of one pseudo-channel of a packet
buffer chip. It keeps bundle read requests from the queue manager in sixteen
per-bank request SRAMs, pairs queues with free banks in a two-iteration
request-grant-accept matcher every four-cycle slot, sends each bundle's
activate and reads to the memory controller within tRC, tRRD, tFAW and tCCD_L,
and releases finished bundles in request order from a completion scoreboard in
two SRAMs. It is one flat ASAP7 block at 900 MHz with 24 queues, about 53,000
cells and 18 SRAMs, taken from SystemVerilog to GDS with the team's own Tcl
flow driven by make. Release 1.1 adds two registers that pause the scheduling
of chosen queues, made as an ECO on release 1.0's routed database. A 1.0 GHz
speed grade lays release 1.1's function out anew at a 1,000 ps clock in 1.0's
outline, pins and power layers. At the head the grade carries spare cells in
its base layers (A0), and its first metal revision (A1) resets the bank timing
registers to 1.0's times at 1.0 GHz by rewiring spares only. The compact
derivative lays release 1.1's function out again at 900 MHz in a die of 85% of
the block's, with spare cells, for the next chip.

![Routed layout: the 18 SRAMs by bank, the standard cells coloured by unit, the pins by interface](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/index.rst); the ECO's is [runs/eco_pause.rst](runs/eco_pause.rst),
that of the spare cells and A1 is [runs/spares_a1.rst](runs/spares_a1.rst), and
the compact derivative's is [runs/compact.rst](runs/compact.rst).

## Status

Five builds come from this repository (1.0, the 1.1 ECO, the 1.0 GHz grade
with spare cells, A0, its metal revision A1, and the compact derivative), and
`make signoff` rebuilds and signs off all five from a clean checkout.

**Release 1.0 is commit 6dae4d7**, as run R1 shows. Its whole sign-off ran from a
clean checkout of commit 3738755 with an empty build folder (run F3,
[runs/signoff_release.rst](runs/signoff_release.rst)): **SIGNOFF PASS** in both
modes at every corner, with every own check passing. The release run R1 on a
clean checkout of 6dae4d7 passed the release bars, and `make handoff` built and
checked every view. Its RTL, model, constraints and layout scripts are
unchanged since, and the flow rebuilds the same layout. The testbench changed
later, as told below.

**Release 1.1 is the queue pause ECO** on 1.0's routed database
([runs/eco_pause.rst](runs/eco_pause.rst)). The RTL, model and testbench
changes are patches in `eco/`, applied to a copy in the build folder. The
ECO's own configuration, `signoff/rsch_pause.toml`, holds the same locked
limits, a frozen table against 1.0's routed DEF and the ECO's own targets. Run
E2 on the ECO build of commit 3439344 gave **SIGNOFF PASS** (29 checks, frozen
included) and wrote the ECO's rows of `runs/signoff.csv`, and every own check
passed on the ECO's final views. **Release 1.1 is commit 1bde060**, as run R2 shows: from a clean checkout of it with an empty build folder, `make signoff
SIGNOFF_ARGS=--release` rebuilt 1.0 (byte-equal to R1's layout) and the ECO
and gave SIGNOFF PASS under the release bars for both, with every own check passing on each build, and `make
handoff` built and checked every view of both builds (run R2).

**The testbench changed after release 1.1**, at commit 9456006 (with the
make settings of 786bb20), so that it runs at any core period. At the 1.0 GHz
grade's 1.000 ns it had hung in `test=range` and failed `test=pause`, because
`reg_clk` at exactly 10 ns kept one phase to `clk`; at 1.111 ns the phase
crept by 1 ps a cycle. Both faults were the bench's, not the design's.
`reg_clk` now takes a period within 0.5% of 10 ns that reaches every phase of
`clk` within a run, and every run fails unless it did. Period-dependent bounds
follow the run's period. The twelve runs of each build pass at 1.111, 1.053
and 1.000 ns in both simulators ([tb/README.rst](tb/README.rst)). **The layouts
did not change**: run B1 rebuilt both from a clean checkout of 62701e8, and
1.0's final DEF equals R1's and the ECO's equals E2's byte for byte. Run B2
passed the function checks (design, bench, gatesim, coverage, mutants) of
both builds on the revised bench, with every recorded figure unchanged
([runs/bench_periods.rst](runs/bench_periods.rst)).

**The 1.0 GHz speed grade** (`rsch_1g`) is a new layout of release 1.1's
function at a 1,000 ps `clk`, made by 1.0's flow scripts on its own build
folder with its constraints (`constraints/rsch_1g_func.sdc`, port budgets
scaled by 1.000/1.111) and a settings file (`grades/rsch_1g.tcl`) that copies
1.0's pins and sets the SRAM power at 1.0 GHz. Run G4 on the build of commit
b6c0313 gave **SIGNOFF PASS** (29 checks, frozen included; setup +54.4 ps at SS, hold +10.0 ps at FF, 32.0 GB/s with T_FAW programmed to 16 cycles), and every own check passed on its final
views ([runs/speed_grade.rst](runs/speed_grade.rst)). Its frozen table holds
ports, pins, pin order, outline and M8, V7, V8, M9 against 1.0's routed DEF.
The grade met the clock with 1.0's flow and no RTL change: it was synthesized
and repaired at 1,000 ps, and every class of path stayed positive from
placement to sign-off. A clean rebuild of all three builds (run B3) gave 1.0's
and 1.1's final DEFs byte-equal to R1's and E2's.

**Release 1.2, the 1.0 GHz grade, is commit 8b40baa**, as run R3 shows: from
a clean checkout of it with an empty build folder, `make signoff
SIGNOFF_ARGS=--release` rebuilt all three builds and gave SIGNOFF PASS under
the release bars for 1.0, 1.1 and the grade, with every own check passing on
each, and `make handoff` built and checked every view of all three. The
rebuilt final DEFs equal R1's, E2's and G4's byte for byte, and every
recorded figure came out equal. The lock check does not apply in a checkout
with no lock beside it, as in R3; on the same commit beside the lock it
passed for all three configurations. The commits after it up to 5d5a38d change CI,
documents and records only ([runs/speed_grade.rst](runs/speed_grade.rst), Release run R3).

**Release 1.2 stays rebuildable from its own commit 8b40baa**, as R3 showed.
At the head the grade's build is A0, the same function and flow with 91 groups
of spare cells placed after global placement (specification, Spare cells). Run
G6 on the build of f1a895c gave **SIGNOFF PASS** for `rsch_1g` (29 checks, frozen
against 1.0 included; setup +29.5 ps at SS, hold +9.4 ps at FF) and wrote its
rows of `runs/signoff.csv` anew, and every own check passed on its final views.
1.0's and 1.1's final DEFs stay byte-equal to R1's and E2's with the spare step
in the flow ([runs/spares_a1.rst](runs/spares_a1.rst)).

**Revision A1** (`rsch_1g_a1`) changes 13 reset-value bits of the seven timing
registers in metal only, on A0's routed database: 26 spares rewired, 52 nets
routed again on M2 to M4, no cell added, removed, moved or resized, and the
base layers and every mask from V4 up unchanged. Its RTL and bench changes are
patches in `grades/a1/`. Run V2 gave **SIGNOFF PASS** for `rsch_1g_a1` (29 checks,
frozen against A0 and equivalence against the resynthesized patched RTL
included; setup +29.5 ps, hold +9.4 ps), and every own check passed.

**Release 1.3 is commit d2683af**, as run R4 shows: from a clean checkout of
it with an empty build folder, `make signoff SIGNOFF_ARGS=--release` rebuilt
all four builds (1 h 57 min) and gave SIGNOFF PASS under the release bars for
1.0, 1.1, A0 and A1, with every own check passing on each, and `make handoff`
built and checked every view of all four. The rebuilt final DEFs equal R1's,
E2's, G6's and V2's byte for byte. Beside the lock the same commit passed the
lock check for all four configurations. The later commits change documents
and records only ([runs/spares_a1.rst](runs/spares_a1.rst), Release run R4).

**The compact derivative** (`rsch_compact`) is release 1.1's function at 1.0's
clock and constraints, laid out anew in a die of 200.556 x 125.550 um
(25,180 um2, 85.0% of the block's 29,628 um2, under the ceiling of 25,184 um2)
with spare cells ([runs/compact.rst](runs/compact.rst), specification, Compact
derivative). **It does not keep the block's 48% starting utilization**: its
cells, taps and macros fill 57.1% of its core at the first placement and
60.73% routed (bound 62.0%), because 48% of a core at the ceiling would not hold
even the cells and macros. The routing evidence is its global route against
1.1's: the matcher's centre of the middle band reads M4 73.3% and M6 74.3%
against 74.4% and 75.7% in 1.0, and 7 gcell edges stay over derated capacity
against 101. 1.0 to 1.3 and the grade keep their 48%. The scoreboard pair
stands one macro over the other on the east edge, and every pin keeps 1.0's
edge and order, scaled to the shorter edges. Run K4 on the layout of commit
d3c0d9f gave **SIGNOFF PASS** (29 checks, frozen ports and pin order against 1.0
and the die-area goals included; setup +39.5 ps at SS, hold +9.0 ps at FF,
28.803 GB/s) and wrote its rows of `runs/signoff.csv`, and every own check
passed on its final views. Its hand-off views (run H2) pass their checks and
fail on their damaged copies, its Liberty models have 1.1's 235 pins and 468
arcs at both corners (every arc's delay moved, by up to -168.0 ps at SS), and
its LEF pins keep 1.0's edges and order on the pin tracks. Its drop was analysed at each of the 25 bump
offsets of its placement lattice (X multiples of 600 um, Y multiples of
6 um): at most 2.33% on VDD with the sign-off's own power (run I2). On that
lattice, copies in columns take 200.556 x 126 um each against the block's
217.728 x 150 um, which saves 7,389 um2 a copy and 0.473 mm2 for 64 copies
(0.285 mm2 from the die alone). The spares cost 30.1 ps of setup against the
record build without them (N1, +69.6 ps), through a rebuilt clock tree and
other repair choices rather than through displacement.

**Release 1.4 is commit ea0acac**, as run R5 shows: from a clean checkout of it
with an empty build folder, `make signoff SIGNOFF_ARGS=--release` rebuilt all
five builds and gave SIGNOFF PASS under the release bars for 1.0, 1.1, A0, A1
and the compact derivative, with every own check passing on each, in 3 h 3 min
(`make handoff` ran beside it and passed for all five). The final DEFs of 1.0,
1.1, A0 and A1 equal R4's byte for byte, and the derivative's equals K4's
(ae92d4ba...). Beside the lock the lock check passed for all five
configurations. The later commits change documents and records only. Release
1.3 stays rebuildable from d2683af.

## Targets and results

A source named after a check (`slack`, `bench`) is the sign-off command's;
"own" is one of the project's scripts, which ran on the same final views.
Figures marked as estimates rest on the SRAMs' typical-only views or assumed
latency and power. 1.0's figures come from run F3 (a clean checkout of
3738755), 1.1's from run E2 (the ECO build of 3439344) and the own checks on
its build, and those of the 1.0 GHz grade with spares (A0) and of A1 from runs
G6 and V2 and the own checks on those builds. The grade's limits are 1.0's but
for the clock (1,000 ps), the throughput (32.0 GB/s) and its own utilization
bound. The layouts of 1.0 and 1.1 are unchanged since, as R1, R2, B1, B3, R3
and R4 show, and R4 gave A0's and A1's figures again. The
bench, coverage and mutant figures of 1.0 and 1.1 were measured again on the
revised bench in run B2 (commit 62701e8) and did not move.

| target | limit | 1.0 (F3) | 1.1 (E2) | 1.0 GHz grade with spares, A0 (G6) | A1 (V2) | compact derivative (K4) | source |
|---|---|---|---|---|---|---|---|
| core clock at SS, 5% OCV, 35 ps setup uncertainty | 1,111 ps | setup slack +93.8 ps | +35.8 ps | +29.5 ps at 1,000 ps | +29.5 ps at 1,000 ps | +39.5 ps | `slack` |
| hold at FF, no waiver, both modes | 0 ps | +8.8 ps | +8.8 ps | +9.4 ps | +9.4 ps | +9.0 ps | `slack` |
| hold into the SRAMs at FF with the assumed latency | 0 ps | +16.9 / +19.2 ps (estimate) | +17.3 / +19.1 ps (estimate) | +21.5 / +25.2 ps (estimate) | the same, A0's clock tree (estimate) | +21.5 / +18.1 ps (estimate) | own `make sram-paths` (request / scoreboard) |
| sustained throughput (`FIGURE read_gbps`) | at least 28.8 GB/s | 28.803 GB/s | 28.803 GB/s | 32.0 GB/s against at least 32.0, `T_FAW` programmed to 16 cycles | the same; 30.1 GB/s by the formula at A1's defaults | 28.803 GB/s | `bench`, `test=workload` |
| throughput of the other queues with queues paused | at least 28.8 GB/s | n/a | 28.803 GB/s with one and with four paused | 32.0 GB/s with one and with four paused | the same | 28.803 GB/s with one and with four paused | `bench`, `test=pause` |
| bank free to activate (`FIGURE free_to_act_cycles`) | at most 12 cycles | 9 | 9 | 9 | 9 | 9 | `bench`, `test=latency` |
| clock skew, flops and SRAM clock pins with the assumed latency | 80 ps | 39.7 ps SS, 24.8 ps FF (estimate) | 37.6 ps SS, 23.0 ps FF (estimate) | 31.8 ps SS, 18.8 ps FF (estimate) | the same (estimate) | 33.9 ps SS, 24.7 ps FF (estimate) | own `make clock_report` |
| insertion delay | 350 ps | 339.5 ps (latest flop, SS) | 337.1 ps | 313.1 ps | 313.1 ps | 318.9 ps | own `make clock_report` |
| hold buffers | under 10% of cell area | 3.50% (3,179 cells) | 3.48% (3,190 cells) | 3.53% (3,248 cells) | the same | 4.09% (3,985 cells) | own `make cell_mix` |
| SLVT cells | at most 35% | 3.6% | 2.7% | 5.6% | 5.6% | 5.3% | own `make cell_mix` |
| static IR drop per rail | 3% | 2.33% VDD, 1.77% VSS (estimate) | 2.33% VDD, 1.77% VSS (estimate) | 2.58% VDD, 1.96% VSS (estimate, SRAMs at 2.0 and 2.78 mW) | the same (estimate) | 2.13% at the worst bump offset; at most 2.33% VDD, 1.89% VSS over the 25 offsets by own `make ir-offsets` (estimate) | `ir`, on the sign-off's power, which counts the SRAMs twice |
| power on the workload | none | 92.2 mW at TT (estimate, SRAMs counted twice: 50.8 mW by their models and 33.8 mW assumed) | 92.2 mW (estimate) | 102.1 mW (estimate, SRAMs counted twice: 56.2 and 37.6 mW) | 102.1 mW (estimate) | 92.2 mW (estimate) | `power` |
| power for the chip's budget: cells with the clock tree, SRAMs at the assumed figures | none | 41.4 mW at TT (estimate; cells 7.6, SRAMs 33.8) | 41.4 mW (estimate) | 46.0 mW (estimate; cells 8.4, SRAMs 37.6) | 46.0 mW (estimate) | 41.4 mW (estimate) | `power`'s instance report, `make power-split` |
| cells | about 50,000 | 53,033 synthesized | 53,740 synthesized | 52,749 synthesized, 1,456 spares placed | 53,018 resynthesized; A0's cells, none added | 53,740 synthesized, 960 spares placed | `size` |
| outline | 1.6:1, frozen | die 217.728 x 136.080 um, 29,628 um2 | the same, frozen against 1.0 | the same, frozen against 1.0 | the same, frozen against A0 | die 200.556 x 125.550 um, 25,180 um2, goal at most 25,184 um2; ports and pin order frozen against 1.0 | `goals`, `frozen` |
| routed utilization | 48% at the first placement | 50.98% (own bound 51%) | 51.21% (ECO bound 52%) | 51.28% (grade bound 53.3%) | 51.28% | 60.73% (57.1% at the first placement, own bound 62.0%) | own `make check` |
| signal layers | M1 to M7, every third M7 track free | M2 to M7, 1,134 of 3,402 M7 tracks free, none used | the same | the same | the same; A1 changes M1 to M4 and V1 to V3 only | M2 to M7, 1,045 of 3,134 M7 tracks free, none used | own `make check` |
| scan | every flop but the synchronizers on a chain | 17 chains, 7,053 flops on them (8 synchronizer flops off), shift passes | 17 chains, 7,101 flops on them, shift passes | 17 chains, 7,101 flops on them, 91 spare flops off by the plan, shift passes | the same; the 26 used spares sit in the D cones of the 13 changed flops, which are on the chains, but no test patterns were generated, so their coverage is not measured | 17 chains, 7,101 flops on them, 60 spare flops off by the plan, shift passes | own `make scan-shift`, `make check` |
| reset | no control output unknown after reset | passes on the RTL and the final netlist | passes on the patched RTL and the ECO netlist | passes on the patched RTL and the grade's netlist | passes on A1's RTL and netlist | passes on the patched RTL and the derivative's netlist | own `make reset-x` |
| line and branch coverage | 90% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | `mutants` |
| DRC, LVS, routing | clean | 0 violations (stock markers aside), LVS clean | the same | the same | the same | the same | `drc`, `lvs`, `routing` |

The ECO's own targets, derived in the specification (Engineering changes),
stand as goals in its configuration:

| ECO target | bound | E2 | source |
|---|---|---|---|
| cells added | at most 1,600 | 1,511 | `frozen`, `goals` |
| cells of 1.0 moved | 0 | 0 | `frozen`, `goals` |
| nets rerouted | at most 6,500 | 5,790 | `frozen`, `goals` |
| cells of 1.0 removed by the sweep | listed by name | 829 | `frozen` |
| cells of 1.0 resized | recorded | 2,535 in place with the same width (2,521 threshold voltage swaps, 14 between BUFx4f and BUFx5) | `frozen` |
| ports, pins, pin order, outline, M8/M9 and V7/V8 | unchanged | unchanged | `frozen` |

A1's targets, derived in the specification (Metal revisions), stand as goals
and a frozen table against A0 in its configuration:

| A1 target | bound | V2 | source |
|---|---|---|---|
| nets rerouted | at most 60 | 52 | `frozen`, `goals` |
| cells added, removed, moved, resized | 0 | 0 each | `frozen`, `goals` |
| base layers, and V4, M5, V5, M6, V6, M7, V7, M8, V8, M9 | unchanged | unchanged | `frozen` |
| ports, pins, pin order, outline | unchanged | unchanged | `frozen` |
| equivalence with the resynthesized patched RTL | proved | proved | `equiv` |

The compact derivative's own targets, derived in the specification (Compact
derivative), stand as goals and a frozen table in its configuration:

| compact target | bound | K4 | source |
|---|---|---|---|
| die area | at most 25,184 um2 (locked); 25,179 to 25,180 um2 (own goal) | 25,179.8 um2 | `goals` |
| ports and pin order | 1.0's | unchanged | `frozen` |
| routed utilization | 62.0% (own bound) | 60.73% | own `make check` |
| static drop at every bump offset of the lattice | 3% | at most 2.33% VDD, 1.89% VSS (run I2) | own `make ir-offsets` |
| largest distance from a logic cell to a spare group | 30 um | 28.1 um to a group's tie cell at the spare step; 21.5 um to a group's centre on the final views | the spare step; the hand-off's spare list |
| chip area of 64 copies in columns on the lattice | none | 1.617 mm2 against 1.1's 2.090 mm2 | specification, Placement on the chip |

## Open items and known weaknesses

The list of open items against the limits, `tb/pending`, is empty for all five
builds. Still open or resting on assumptions:

- Every figure that involves the SRAMs is an estimate. Their views are typical
  only, state no internal clock latency (100 ps at SS and 50 ps at FF are
  assumed), and give power that the sign-off adds to the assumed 1.8 and
  2.5 mW (2.0 and 2.78 mW in the grade), so the sign-off's power and the IR
  drop that rests on it count the SRAMs twice. The figure for the chip's
  budget takes the standard cells and the assumed SRAM power only: 41.4 mW
  for 1.0 and 1.1 and 46.0 mW for A0 and A1, against the sign-off's 92.2 and
  102.1 mW (`make power-split`, runs R4, G6 and V2). The IR drop was not
  analyzed again at the lower power, so its rows stay on the larger total.
- Margins are thin: hold +8.8 ps at FF (scan and register-port paths) in both
  builds, insertion 337.1 of 350 ps in 1.1, cells added 1,511 of the ECO's
  1,600.
- The ECO lost 58 ps of setup margin on the matcher's grant paths. `make
  path-compare` traced it to the ECO's setup repair, which gave 1,416 cells of
  1.0 a slower threshold voltage and hung repair buffers on nets of 1.0; the
  whole global route cost 0.3 ps. 1.1's layout stays as released, and the
  record says what the next ECO's stages should do instead
  ([runs/eco_pause.rst](runs/eco_pause.rst), Setup margin of the grant paths).
- 1.1 loads `scan_en` with 8.76 fF against 1.0's 0.72 fF (two repair buffers
  on the port net); the integration notes say so.
- The ECO's build is held to 52% routed utilization, one point above 1.0's
  bound, because the frozen outline cannot grow.
- 1.0 and 1.1 have no spare cells, so a functional change of either is an
  all-layer ECO. The grade's spare flops stay off the scan chains. A1's 26
  used spares sit in the D cones of the 13 changed flops, which are on the
  chains, but no test pattern generation was run, so their coverage by scan is
  not measured. A1's change finder handles changes of reset values only.
- The compact derivative's spares cost 30.1 ps of setup against its record
  build without them (K4 +39.5 ps, N1 +69.6 ps); `make spare-cost` traced the
  loss to the rebuilt clock tree and other repair choices, not to the groups'
  own space. Five of its 60 groups were added only to hold the 30 um reach,
  three of them beside a few stray cells at the die's edge. Its drop analysis
  at the 25 bump offsets rests on the same estimated SRAM power as every build,
  and the worst drop lies over the south scoreboard macro, 20 um from the
  nearest VDD pad column. Its scan chains are new, so the chip needs new test
  patterns, and its pins stand at new positions in 1.0's order.
- The Liberty models of `make handoff` leave out the max-delay exceptions
  between `clk` and `reg_clk`. The ECO's models are compared arc by arc with
  1.0's (same pins and arcs, each change listed), but no bound is set on a
  change. The GDS view has no check of its own beyond the sign-off's DRC and
  LVS.
- One mutant (the head pointer's reset value) survives in both builds and is
  argued equivalent in [tb/README.rst](tb/README.rst). The damaged copies of
  the ECO's RTL (`eco/faults`) run in CI (`make eco-faults`), in the
  simulator at 1.111 ns with one seed.
- The bench's `reg_clk` sweep was chosen for periods from 0.9 to 1.5 ns, which
  were run; above about 1.5 ns the pause run's aimed writes may not find their
  phase in time.
- The 1.0 GHz grade's 32.0 GB/s needs T_FAW of at most 16 cycles (16 ns);
  a memory that keeps 17.8 ns gives 28.4 GB/s (specification, Speed grades).
  At A1's defaults the formula gives 30.1 GB/s. A0's and A1's hold margin is
  +9.4 ps at FF on scan and port paths, their setup margin +29.5 ps (G4 had
  +54.4 ps), and their power and IR drop rest on SRAM figures of 2.0 and
  2.78 mW that are estimates.
- The Liberty comparison of the grade with 1.0 lists every arc's change (up to
  292.7 ps on the release port's clock-to-output at SS) but sets no bound.
- CI runs its steps in four lanes side by side. With the compact
  derivative's step (16 in all) it took 15 min 8 s on this machine beside the
  builds of a release run (run C11); with A1's three steps it had taken
  18 min 36 s beside two whole sign-offs (run C9) and 11 min 31 s alone (run
  C10), within its 20-minute aim. On a machine with fewer cores the lanes
  share them, and no such run was timed.
- The Murphi models of the release protocol run outside CI (`make model`,
  `make model-bad`); see [doc/models.rst](doc/models.rst).

## RTL freeze

The RTL is frozen at the commit that adds this section. At freeze:
`NUM_QUEUES` = 24, 53,051 cells at synthesis (7,061 registers), die 217.73 x
136.08 um (29,628 um2), core 215.57 x 133.92 um (28,869 um2), 48% of the core
filled by cells after scan, taps and macros at the first placement (49.2%
after placement repair). The outline stands in the locked limits as the goal
on `die_area_um2`. Later RTL changes need a reason from a report, a review or
a failing test; none has been made since. The queue pause change of release
1.1 is not an RTL change of 1.0: it is the patch in `eco/`, carried into 1.0's
routed database.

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
| `make ci` | the test command: bench, coverage and mutants in sign-off for both builds (the ECO's patches must apply), the pause run on the ECO's damaged copies, lock, design and bench of the 1.0 GHz grade, of its revision A1 (whose patches must apply) and of the compact derivative, the core reset run on A1's damaged copies, the flow through detailed placement, equivalence of the placed netlist, the early sign-off, the floorplan and scan check, the scan shift and reset runs on the placed netlist; the steps run in four lanes side by side, each sign-off lane on `CI_JOBS` cores (4) |
| `make sim`, `make sim-verilator` | the twelve testbench runs in the simulator or in Verilator; `TB_PERIOD`, `TB_DESIGN` (`eco/rsch_pause.json` for the ECO), `TB_BUILD` and `TB_RUNS` set the clock period, the build, the folder and the runs |
| `make eco-faults` | the pause run on each damaged copy of the ECO's RTL in `eco/faults` and on 1.0's RTL, each of which must fail, and on the patched sources, which must pass |
| `make place`, `make final` | the flow to placement, or to the final DEF, netlist, SPEF and GDS in `build/rsch/final/` |
| `make eco` | a repair ECO stage on 1.0's routed database, with its own extraction |
| `make eco-src`, `make eco-synth` | the `eco/` patches applied to a copy of the sources in `build/rsch_pause/src`, and its synthesis with 1.0's settings |
| `make a1-src`, `make a1-faults` | the `grades/a1/` patches of revision A1 (the grade's timing defaults) applied on top of the grade's sources in `build/rsch_1g_a1/src`; the core reset run at 1.000 ns on each damaged copy in `grades/a1/faults` and on the grade's sources, each of which must fail, and on the patched sources, which must pass |
| `make eco-final` | the queue pause ECO on 1.0's routed database: the cone finder, the netlist, repair, route and last-repair stages, the final views and GDS in `build/rsch_pause/final/` |
| `make eco-except` | rewrites the list of the cells that the ECO's sweep removed, which the ECO's configuration includes |
| `make signoff` | rebuilds 1.0, the ECO, the 1.0 GHz grade (A0), A1 and the compact derivative from a clean checkout to GDS, runs the whole sign-off and every own check on each build's final views, two builds side by side on `SIGNOFF_JOBS` cores (7) each and the derivative alone on both shares; fails unless all five verdicts are SIGNOFF PASS and every check passes (`SIGNOFF_ARGS=--record` or `--release` are passed on) |
| `make handoff` | writes every hand-off view of each build into `build/rsch/handoff/`, `build/rsch_pause/handoff/`, `build/rsch_1g/handoff/`, `build/rsch_1g_a1/handoff/` and `build/rsch_compact/handoff/` and checks each, beside its damaged copy, then compares the ECO's and the grade's Liberty models with 1.0's, A1's with A0's and the derivative's with 1.1's arc by arc, and the LEF pins of each with 1.0's (the derivative's by edge, order and track); the grade, A1 and the derivative also get the spare list and its check |
| `make compact-TARGET`, `make compact-bare-TARGET` | any target above on the compact derivative's build `build/rsch_compact`, or on its record build without spares `build/rsch_compact_bare` |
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
