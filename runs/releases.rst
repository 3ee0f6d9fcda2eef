Releases
========

Six builds come from this repository: 1.0, 1.1, the 1.0 GHz grade with spare
cells (A0), its metal revision A1 and the compact and low-power derivatives.
``make signoff`` rebuilds and signs off all six from a clean checkout. A
release is named by its commit and by the run that signed it off from a clean
checkout of that commit with an empty build folder. The repository holds no
tags. Every run named below is listed in `Runs <index.rst>`__.

Release 1.0
-----------

**Release 1.0 is commit 6dae4d7**, as run R1 shows. Its whole sign-off ran
from a clean checkout of commit 3738755 with an empty build folder (run F3,
`Sign-off on the head commit and release 1.0 <signoff_release.rst>`__):
**SIGNOFF PASS** in both modes at every corner, with every own check passing.
The release run R1 on a clean checkout of 6dae4d7 passed the release bars, and
``make handoff`` built and checked every view. Its RTL and model stayed as
they were through release 1.4, and were mended after it (RTL mend below).

RTL freeze
~~~~~~~~~~

The RTL was frozen before release 1.0, at commit 72fde6c. At freeze:

=====================================  ====================================
``NUM_QUEUES``                         24
cells at synthesis                     53,051 (7,061 registers)
die                                    217.73 x 136.08 um (29,628 um2)
core                                   215.57 x 133.92 um (28,869 um2)
core filled by cells after scan, taps  48% at the first placement, 49.2%
and macros                             after placement repair
=====================================  ====================================

The outline stands in the locked limits as the goal on ``die_area_um2``. Later
RTL changes need a reason from a report, a review or a failing test. Up to
release 1.4 none was made, and the queue pause change of release 1.1 was the
patch in ``eco/``, carried into 1.0's routed database. The RTL mend after
release 1.4 had three failing tests for its reason.

Release 1.1
-----------

**Release 1.1 is the queue pause ECO** on 1.0's routed database
(`Queue pause ECO and release 1.1 <eco_pause.rst>`__). The RTL, model and
testbench changes are patches in ``eco/``, applied to a copy in the build
folder. The ECO's own configuration, ``signoff/rsch_pause.toml``, holds the
same locked limits, a frozen table against 1.0's routed DEF and the ECO's own
targets. Run E2 on the ECO build of commit 3439344 gave **SIGNOFF PASS**
(29 checks, frozen included) and wrote the ECO's rows of ``runs/signoff.csv``,
and every own check passed on the ECO's final views.

**Release 1.1 is commit 1bde060**, as run R2 shows. From a clean checkout of
it with an empty build folder, ``make signoff SIGNOFF_ARGS=--release`` rebuilt
1.0 (byte-equal to R1's layout) and the ECO and gave SIGNOFF PASS under the
release bars for both, with every own check passing on each build. ``make
handoff`` built and checked every view of both builds.

The ECO lost 58 ps of setup margin on the matcher's grant paths. ``make
path-compare`` traced it to the ECO's setup repair, which gave 1,416 cells of
1.0 a slower threshold voltage and hung repair buffers on nets of 1.0. The
whole global route cost 0.3 ps. 1.1's layout stays as released, and the run
record says what the next ECO's stages should do instead
(`Queue pause ECO and release 1.1 <eco_pause.rst>`__, Setup margin of the
grant paths).

Testbench at any core period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench changed after release 1.1, at commit 9456006 (with the make
settings of 786bb20), so that it runs at any core period. At the 1.0 GHz
grade's 1.000 ns it had hung in ``test=range`` and failed ``test=pause``,
because ``reg_clk`` at exactly 10 ns kept one phase to ``clk``. At 1.111 ns the
phase crept by 1 ps a cycle. Both faults were the bench's, not the design's.

``reg_clk`` now takes a period within 0.5% of 10 ns that reaches every phase
of ``clk`` within a run, and every run fails unless it did. Period-dependent
bounds follow the run's period. The twelve runs of each build pass at 1.111,
1.053 and 1.000 ns in both simulators (`Testbench notes <../tb/README.rst>`__).

**The layouts did not change.** Run B1 rebuilt both from a clean checkout of
62701e8, and 1.0's final DEF equals R1's and the ECO's equals E2's byte for
byte. Run B2 passed the function checks (design, bench, gatesim, coverage,
mutants) of both builds on the revised bench, with every recorded figure
unchanged (`Testbench at any core period <bench_periods.rst>`__).

Release 1.2
-----------

**The 1.0 GHz speed grade** (``rsch_1g``) is a new layout of release 1.1's
function at a 1,000 ps ``clk``, made by 1.0's flow scripts on its own build
folder. It has its own constraints (``constraints/rsch_1g_func.sdc``, port
budgets scaled by 1.000/1.111) and a settings file (``grades/rsch_1g.tcl``)
that copies 1.0's pins and sets the SRAM power at 1.0 GHz. Its frozen table
holds ports, pins, pin order, outline and M8, V7, V8, M9 against 1.0's routed
DEF.

Run G4 on the build of commit b6c0313 gave **SIGNOFF PASS** (29 checks, frozen
included) with these figures:

============================  ===============================================
setup at SS                   +54.4 ps
hold at FF                    +10.0 ps
throughput                    32.0 GB/s with T_FAW programmed to 16 cycles
============================  ===============================================

Every own check passed on its final views
(`1.0 GHz speed grade <speed_grade.rst>`__). The grade met the clock with
1.0's flow and no RTL change. It was synthesized and repaired at 1,000 ps, and
every class of path stayed positive from placement to sign-off. A clean
rebuild of all three builds (run B3) gave 1.0's and 1.1's final DEFs byte-equal
to R1's and E2's.

**Release 1.2, the 1.0 GHz grade, is commit 8b40baa**, as run R3 shows. From a
clean checkout of it with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt all three builds and gave SIGNOFF PASS under
the release bars for 1.0, 1.1 and the grade, with every own check passing on
each. ``make handoff`` built and checked every view of all three. The rebuilt
final DEFs equal R1's, E2's and G4's byte for byte, and every recorded figure
came out equal.

The lock check does not apply in a checkout with no lock beside it, as in R3.
On the same commit beside the lock it passed for all three configurations.
The commits after it up to 5d5a38d change CI, documents and records only
(`1.0 GHz speed grade <speed_grade.rst>`__, Release run R3). Release 1.2 stays
rebuildable from its own commit 8b40baa, as R3 showed.

Release 1.3
-----------

At the head the grade's build is A0, the same function and flow with 91 groups
of spare cells placed after global placement (specification, Spare cells).
Run G6 on the build of f1a895c gave **SIGNOFF PASS** for ``rsch_1g`` (29
checks, frozen against 1.0 included, setup +29.5 ps at SS, hold +9.4 ps at FF)
and wrote its rows of ``runs/signoff.csv`` anew. Every own check passed on its
final views. 1.0's and 1.1's final DEFs stay byte-equal to R1's and E2's with
the spare step in the flow (`Spare cells and revision A1 <spares_a1.rst>`__).

**Revision A1** (``rsch_1g_a1``) changes 13 reset-value bits of the seven
timing registers in metal only, on A0's routed database. It rewires 26 spares
and routes 52 nets again on M2 to M4. No cell is added, removed, moved or
resized, and the base layers and every mask from V4 up are unchanged. Its RTL
and bench changes are patches in ``grades/a1/``. Run V2 gave **SIGNOFF PASS**
for ``rsch_1g_a1`` (29 checks, frozen against A0 and equivalence against the
resynthesized patched RTL included, setup +29.5 ps, hold +9.4 ps), and every
own check passed.

**Release 1.3 is commit d2683af**, as run R4 shows. From a clean checkout of it
with an empty build folder, ``make signoff SIGNOFF_ARGS=--release`` rebuilt all
four builds (1 h 57 min) and gave SIGNOFF PASS under the release bars for 1.0,
1.1, A0 and A1, with every own check passing on each. ``make handoff`` built
and checked every view of all four. The rebuilt final DEFs equal R1's, E2's,
G6's and V2's byte for byte. Beside the lock the same commit passed the lock
check for all four configurations. The later commits change documents and
records only (`Spare cells and revision A1 <spares_a1.rst>`__, Release run R4).

With A1's three steps CI took 18 min 36 s beside two whole sign-offs (run C9)
and 11 min 31 s alone (run C10), within its 20-minute aim.

Release 1.4
-----------

**The compact derivative** (``rsch_compact``) is release 1.1's function at
1.0's clock and constraints, laid out anew with spare cells in a die of
200.556 x 125.550 um (`Compact derivative <compact.rst>`__, specification,
Compact derivative). The die holds 25,180 um2, 85.0% of the block's
29,628 um2, under the ceiling of 25,184 um2.

**It does not keep the block's 48% starting utilization.** Its cells, taps
and macros fill 57.1% of its core at the first placement and 60.73% routed
(bound 62.0%), because 48% of a core at the ceiling would not hold even the
cells and macros. 1.0 to 1.3 and the grade keep their 48%. The routing
evidence is its global route against 1.1's:

=======================================  ==========  =====================
figure                                   derivative  1.0 (kept by 1.1)
=======================================  ==========  =====================
M4 at the matcher's centre, middle band  73.3%       74.4%
M6 at the matcher's centre, middle band  74.3%       75.7%
gcell edges over derated capacity        7           101
=======================================  ==========  =====================

The scoreboard pair stands one macro over the other on the east edge, and
every pin keeps 1.0's edge and order, scaled to the shorter edges.

Run K4 on the layout of commit d3c0d9f gave **SIGNOFF PASS** (29 checks,
frozen ports and pin order against 1.0 and the die-area goals included, setup
+39.5 ps at SS, hold +9.0 ps at FF, 28.803 GB/s) and wrote its rows of
``runs/signoff.csv``. Every own check passed on its final views.

Its hand-off views (run H2) pass their checks and fail on their damaged
copies. Its Liberty models have 1.1's 235 pins and 468 arcs at both corners
(every arc's delay moved, by up to -168.0 ps at SS), and its LEF pins keep
1.0's edges and order on the pin tracks.

Its drop was analysed at each of the 25 bump offsets of its placement lattice
(X multiples of 600 um, Y multiples of 6 um). With the sign-off's own power it
is at most 2.33% on VDD (run I2). On that lattice, copies in columns take
200.556 x 126 um each against the block's 217.728 x 150 um. That saves
7,389 um2 a copy and 0.473 mm2 for 64 copies (0.285 mm2 from the die alone).

The spares cost 30.1 ps of setup against the record build without them (N1,
+69.6 ps), through a rebuilt clock tree and other repair choices rather than
through displacement.

CI with the derivative's step (16 steps in all) passed in 15 min 8 s on a
clean clone of ea0acac beside the builds of a release run (run C11).

**Release 1.4 is commit ea0acac**, as run R5 shows. From a clean checkout of it
with an empty build folder, ``make signoff SIGNOFF_ARGS=--release`` rebuilt all
five builds in 3 h 3 min and gave SIGNOFF PASS under the release bars for 1.0,
1.1, A0, A1 and the compact derivative, with every own check passing on each.
``make handoff`` ran beside it and passed for all five. The final DEFs of 1.0,
1.1, A0 and A1 equal R4's byte for byte, and the derivative's equals K4's
(ae92d4ba...). Beside the lock the lock check passed for all five
configurations. The later commits change documents and records only. Release
1.3 stays rebuildable from d2683af.

RTL mend
--------

After release 1.4 three faults were found in the RTL that every build
carries: a queue passed over for ever at a bank whose free slots recur every
``NUM_QUEUES`` slots, reads of a held bank after the window the controller
allows for, and a core reset race into the register port's acknowledge
(design review, RTL faults under legal traffic; record ``mend.rst``). Each has
a test that fails on release 1.4's sources and passes on the mended ones. The
mend is in release 1.0's sources, so every build takes it through its patches,
and every build was laid out anew. Release 1.1 is now a run of its own in
1.0's slot rather than an ECO on 1.0's routed database, and A1 is a metal
revision of the new A0. The whole sign-off of each of the six builds was run
again (runs M4 to M9), and once more after the constraints gave the SRAM
clock pins setup uncertainty (runs U1 to U6, record ``uncertainty.rst``), but
not as a release run from a clean checkout, so no release holds the mend or
the constraints yet. The ECO's stages are kept in ``eco/eco_layout.mk``
and run at commit bf53e76, whose layouts are those of release 1.4.
