Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% OCV and 35 ps setup uncertainty; placed timing uses estimated wires and
ideal clocks. Area is the cell area that the placer reports (cells and macros).
Records of each run are in the files named in the last column.

=====  ===========  ==========  ===============  ==========  =========  ========  =========  ==========  ==============================
run    stage        NUM_QUEUES  WNS ps           TNS ps      hold ps    overflow  DRC        area um2    record
=====  ===========  ==========  ===============  ==========  =========  ========  =========  ==========  ==============================
S1     synthesis    32          +1 (estimate)    n/a         n/a        n/a       n/a        15,518      ``synth_counts.rst``
S2     synthesis    24          +1 (estimate)    n/a         n/a        n/a       n/a        13,054      ``synth_counts.rst``
P1     placement    32          -79.1            -3,513.5    not run    not run   not run    16,740 (1)  ``place_first.rst``
P2     placement    24          -61.6            -165.9      not run    not run   not run    14,190      ``place_first.rst``
P3     placement    24          +65.4            0.0         not run    not run   not run    14,254      ``place_first.rst``
P4     placement    24          +68.8            0.0         not run    not run   0 (router  14,200      ``place_first.rst``
                                                                                  check)
F1     sign-off     24          +57.5            0.0         +8.6 FF    0         FAIL (3)   7,765 (2)   ``signoff_first.rst``
F2     sign-off     24          +57.5            0.0         +8.6 FF    0         0          7,765 (2)   ``signoff_first.rst``
F3     sign-off     24          +93.8            0.0         +8.8 FF    0         0          7,999 (2)   ``signoff_release.rst``
R1     release      24          +93.8            0.0         +8.8 FF    0         0          7,999 (2)   ``signoff_release.rst``
E1     ECO (4)      24          +36.5            0.0         +8.8 FF    0         0          8,064 (2)   ``eco_pause.rst``
E2     ECO (4)      24          +35.8            0.0         +8.8 FF    0         0          8,065 (2)   ``eco_pause.rst``
R2     release      24          +35.8 (5)        0.0         +8.8 FF    0         0          8,065 (2)   ``eco_pause.rst``
R3     release      24          +54.4 (6)        0.0         +10.0 FF   0         0          8,014 (2)   ``speed_grade.rst``
=====  ===========  ==========  ===============  ==========  =========  ========  =========  ==========  ==============================

(1) 49.5% of the first outline's 33,823 um2 core, taps included; the other
placement rows are the placer's design area.

(2) Standard-cell area that the sign-off command reports for the routed layout
(``cell_area_um2``); the SRAMs are not in it.

(3) Whole sign-off run F1 failed the crossings, electrical (port buffers) and
record checks, not DRC; the routed layout itself was clean. F2 was the first
run recorded in ``signoff.csv``, and F3 (with the SRAM hold uncertainty) the
one recorded there now.

(4) E1 and E2 are whole sign-off runs of the queue pause ECO on 1.0's routed
database (configuration ``rsch_pause``). E1 failed only the record check,
which had no rows for the ECO yet; E2 wrote them.

(5) R2 is the release run of 1.1 on a clean checkout, 1.0 and the ECO
together. 1.0's figures in R2 equal R1's (+93.8 ps setup); the row gives the
ECO's.

(6) R3 is the release run of 1.2 on a clean checkout: 1.0, the ECO and the
1.0 GHz grade together. 1.0's and the ECO's figures equal R1's and R2's; the
row gives the grade's, at 1,000 ps, equal to G4's.

Runs without a new layout
-------------------------

After the bench was made to run at any core period, these runs checked that
the layouts did not change and that the function checks still pass. Their
record is ``bench_periods.rst``.

=====  ==================================================  ==============================
run    what ran                                            result
=====  ==================================================  ==============================
B1     rebuild of 1.0 and the ECO, clean checkout 62701e8  DEFs byte-equal to R1 and E2
B2     function checks of ``rsch`` and ``rsch_pause``      every check passed
G1     lock to mutants of ``rsch_1g`` (1.0 GHz grade)      every check passed
C1     CI on a clean clone of 62701e8                      11 passed, 0 failed
H1     ``make handoff`` on B1's checkout                   every view checked, Liberty
                                                           comparison passed
C2     CI on a clean clone of ed19857                      11 passed, 0 failed
=====  ==================================================  ==============================

1.0 GHz grade
-------------

Runs of the grade ``rsch_1g`` (release 1.1's function at a 1,000 ps
``clk``). Timing is at SS for setup and FF for hold, from the whole sign-off;
area is the sign-off's standard-cell area. The record is
``speed_grade.rst``.

=====  =================================  =========  =========  ========  =========  ==========  =====================================
run    stage                              WNS ps     hold ps    overflow  DRC        area um2    result
=====  =================================  =========  =========  ========  =========  ==========  =====================================
G2     sign-off, pins placed afresh       +49.7      +8.5 FF    0         0          8,017       FAIL: frozen pins, record
G3     sign-off, 1.0's pins               +44.6      +9.8 FF    0         0          7,938       FAIL: port buffer of ``rst_n``
G4     sign-off, port buffer restored     +54.4      +10.0 FF   0         0          8,014       SIGNOFF PASS
=====  =================================  =========  =========  ========  =========  ==========  =====================================

=====  ==================================================  ==============================
run    what ran                                            result
=====  ==================================================  ==============================
B3     rebuild of 1.0, 1.1 and the grade, clean clone of   1.0 and 1.1 byte-equal to R1
       083c8fb                                             and E2, the grade to G3's build
C4     CI on a clean clone of b6c0313                      12 passed, 0 failed
C5     CI in four lanes, first version                     FAIL: early sign-off
C6     CI in four lanes, second version                    FAIL: summary stopped
C7     CI in four lanes, clean clone of 03bd723            12 passed, 0 failed, 8 min 39 s
                                                           beside R3
C8     CI in four lanes, clean clone of 03bd723, alone     12 passed, 0 failed, 10 min 25 s
=====  ==================================================  ==============================

Spare cells and revision A1
---------------------------

Runs of the grade with spare cells (A0, ``rsch_1g``) and of its metal revision
A1 (``rsch_1g_a1``). Timing is at SS for setup and FF for hold, from the whole
sign-off; area is the sign-off's standard-cell area. The record is
``spares_a1.rst``.

=====  =================================  =========  =========  ========  =========  ==========  =====================================
run    stage                              WNS ps     hold ps    overflow  DRC        area um2    result
=====  =================================  =========  =========  ========  =========  ==========  =====================================
A0-1   scan stitch, 16.2 um spare grid    n/a        n/a        n/a       n/a        n/a         stopped: 18 groups without a row
A0-2   scan stitch, 21.6 um spare grid    n/a        n/a        n/a       n/a        n/a         stopped: 3 groups without a row
G5     sign-off of A0                     +29.5      +9.4 FF    0         0          8,086       FAIL: record (G4's rows)
G6     sign-off of A0, ``--record``       +29.5      +9.4 FF    0         0          8,086       SIGNOFF PASS
V1     sign-off of A1                     +29.5      +9.4 FF    0         0          8,086       FAIL: record (no rows yet)
V2     sign-off of A1, ``--record``       +29.5      +9.4 FF    0         0          8,086       SIGNOFF PASS
=====  =================================  =========  =========  ========  =========  ==========  =====================================

=====  ======================================================  ================================
run    what ran                                                result
=====  ======================================================  ================================
C9     CI on a clean clone of b49c31f, beside G6 and V2        15 passed, 0 failed, 18 min 36 s
C10    CI on a clean clone of 0d61b73, alone                   15 passed, 0 failed, 11 min 31 s
R4     release run: ``make signoff SIGNOFF_ARGS=--release``    SIGNOFF PASS under the release
       and ``make handoff`` on a clean clone of d2683af        bars for all four; DEFs
                                                               byte-equal to R1, E2, G6, V2
=====  ======================================================  ================================

Compact derivative
------------------

Runs of the compact derivative (``rsch_compact``), release 1.1's function in a
die of 200.556 x 125.55 um with spare cells, and of its record build without
spares. Timing is at SS for setup and FF for hold, from the whole sign-off.
The record is ``compact.rst``.

=====  =================================  =========  =========  ========  =========  ==========  =====================================
run    stage                              WNS ps     hold ps    overflow  DRC        area um2    result
=====  =================================  =========  =========  ========  =========  ==========  =====================================
I1     drop at 25 offsets, floorplan      n/a        n/a        n/a       n/a        n/a         at most 1.35% VDD, 1.02% VSS
K1     flow, column flush with the edge   n/a        n/a        0 (1)     420        n/a         stopped: faults at scoreboard pins
K2     flow, column clear of M5 straps    n/a        n/a        0 (1)     0          n/a         Liberty: ``scan_out[16]`` attribute
K3     sign-off, chains off port flops    +39.5      +9.0 FF    0 (1)     0          8,167       FAIL: record (no rows yet)
K4     sign-off, ``--record``             +39.5      +9.0 FF    0 (1)     0          8,167       SIGNOFF PASS
N1     no spares, slack and parasitics    +69.6      +8.5 FF    0 (1)     0          n/a         record run of the spares' cost
I2     drop at 25 bump offsets, final     n/a        n/a        n/a       n/a        n/a         at most 2.33% VDD, 1.89% VSS
H2     hand-off views of K4               n/a        n/a        n/a       n/a        n/a         every view checked; Liberty against 1.1
C11    CI on a clean clone of ea0acac     n/a        n/a        n/a       n/a        n/a         16 passed, 0 failed, 15 min 8 s
R5     release run on a clean clone of    +39.5      +9.0 FF    0         0          8,167       SIGNOFF PASS, release bars, all five
       ea0acac, ``make handoff`` beside   
L1     drop at 25 bump offsets, final     n/a        n/a        n/a       n/a        n/a         at most 2.63% VDD, 2.14% VSS in
       views of 1.0, 1.1, A0 and A1                                                              the four builds, ``lattice.rst``
=====  =================================  =========  =========  ========  =========  ==========  =====================================

(1) Global route ends with a few gcell edges over the derated capacity, all
with free tracks (11 in K1, 7 in K3), against 101 in 1.0.

Low-power derivative
--------------------

Runs of ``rsch_lp`` (record ``low_power.rst``). Cells are the sign-off's
standard-cell power with the clock tree on ``test=workload`` at TT, and timing
is the sign-off's, at SS and FF.

=====  =================================  =========  =========  =========  ==================================
run    what ran                           cells mW   setup ps   hold ps    result
=====  =================================  =========  =========  =========  ==================================
W0     power split of K4's final views    7.614      +39.5      +9.0 FF    the specification's table
W1     synthesis gates enables            7.574      +65.9      +9.0 FF    the tree ate the flops' saving
W2     patches 01 to 05                   6.449      +35.9      +1.5 FF    979 free-running flops left
W3     patches 06 and 07                  6.230      +46.5      +8.0 FF    711 left
W4     patches 08 and 09                  6.075      n/a        n/a        power only
W5     whole sign-off of W4               6.075      +34.5      +5.0 FF    FAIL, ``rtl``: unmapped memories
W6     W4 with the arrays split           6.197      n/a        n/a        power only, 143 chain buffers
W7     skew bound 45 ps, patch 10,        5.600      +43.4      +5.9 FF    SIGNOFF PASS, 29 checks
       whole sign-off ``--record``
W8     ``test=pause`` on K4's and W7's    7.458 and  n/a        n/a        saving 1.998 mW
       views                              5.460
C12    CI on a clean clone of 083883f     n/a        n/a        n/a        19 passed, 0 failed, 17 min 22 s
C13    CI on a clean clone of 921bc36     n/a        n/a        n/a        20 passed, 0 failed, 17 min 56 s
=====  =================================  =========  =========  =========  ==================================

RTL mend
--------

Runs of the mend of ranking, read window and register port (record
``mend.rst``). Each build was laid out anew and its whole sign-off run with
``--record`` on its final views. Timing is at SS for setup and FF for hold,
area is the sign-off's standard-cell area.

=====  =================================  =========  =========  ========  =========  ==========  =====================================
run    stage                              WNS ps     hold ps    overflow  DRC        area um2    result
=====  =================================  =========  =========  ========  =========  ==========  =====================================
M1     1.0 with the group bound           n/a        n/a        n/a       n/a        n/a         floorplan check: 51.04% of 51%
M2     1.1 as an ECO on M1's layout       n/a        n/a        392%      n/a        n/a         stopped at the repair's global
                                                                                                 route; 7,208 gates copied
M3     low-power derivative, ``slack``    +56.4      -3.5 FF    n/a       n/a        n/a         FAIL: 5 SRAM write data pins;
                                                                                                 repair ECO (``make lp-eco``)
M4     1.0                                +46.0      +9.2 FF    0         0          7,970       SIGNOFF PASS, 28 checks
M5     1.1, laid out in 1.0's slot        +30.0      +8.9 FF    0         0          8,036       SIGNOFF PASS, 29 checks
M6     A0 at 1,000 ps                     +40.9      +8.5 FF    0         0          8,193       SIGNOFF PASS, 29 checks
M7     A1, metal revision of M6           +40.9      +8.6 FF    0         0          8,193       SIGNOFF PASS, 29 checks
M8     compact derivative, 10_eco         +39.4      +12.0 FF   0         0          8,249       SIGNOFF PASS, 29 checks
M9     low-power derivative, 10_eco       +56.4      +12.1 FF   0         0          8,316       SIGNOFF PASS, 29 checks
=====  =================================  =========  =========  ========  =========  ==========  =====================================

M5's first whole sign-off stopped when the machine ran out of memory with
three other layout jobs beside it, and was run again beside M4. The compact
derivative's first whole sign-off failed ``electrical`` on one hold buffer's
slew and was stopped; M8 ran on the views of its repair ECO stage.

=====  ======================================================  ================================
run    what ran                                                result
=====  ======================================================  ================================
M10    ``test=pause`` power of M9's and M8's views             cells 5.848 and 7.507 mW
       (configuration ``rsch_lp_other``)
H3     ``make handoff``'s steps on the views of M4 to M9       every view checked, every
                                                               comparison and damaged copy as
                                                               required
C14    CI on a clean clone of 80b8129                          22 passed, 0 failed, 9 min 12 s
M11    the builder's random test, seeds 101 to 107, 6,000      no miss in 159 million reads
       wide and 6,000 focus episodes each
C15    CI on a clean clone of b6c4b09, the machine otherwise   22 passed, 0 failed, 9 min 10 s
       idle
=====  ======================================================  ================================

SRAM clock pin uncertainty and read payload reset
-------------------------------------------------

Runs after the constraints gave the SRAM clock pins setup uncertainty as well
as hold, and the bench its payload check (record ``uncertainty.rst``). Each
build was laid out anew by one ``make signoff SIGNOFF_ARGS=--record``, and its
whole sign-off run on its final views. Timing is at SS for setup and FF for
hold, area is the sign-off's standard-cell area.

=====  =================================  =========  =========  ========  =========  ==========  =====================================
run    stage                              WNS ps     hold ps    overflow  DRC        area um2    result
=====  =================================  =========  =========  ========  =========  ==========  =====================================
U1     1.0                                +51.3      +9.4 FF    0 (1)     0          7,919       SIGNOFF PASS, 28 checks
U2     1.1, laid out in 1.0's slot        +34.2      +9.1 FF    0 (1)     0          7,937       SIGNOFF PASS, 29 checks
U3     A0 at 1,000 ps                     +31.6      +10.0 FF   0 (1)     0          8,208       SIGNOFF PASS, 29 checks
U4     A1, metal revision of U3           +31.6      +10.0 FF   0         0          8,208       SIGNOFF PASS, 29 checks
U5     compact derivative, 10_eco         +30.7      +12.4 FF   0 (1)     0          8,195       SIGNOFF PASS, 29 checks
U6     low-power derivative, 10_eco       +51.7      +12.9 FF   0 (1)     0          8,294       SIGNOFF PASS, 29 checks
=====  =================================  =========  =========  ========  =========  ==========  =====================================

(1) Global route ends with some gcell edges over the derated capacity, all
with free tracks: 32 in 1.0, 22 in 1.1, 12 in A0, 11 in the compact and 1 in
the low-power derivative. A1 routes 52 nets again on A0's routes.

=====  ======================================================  ================================
run    what ran                                                result
=====  ======================================================  ================================
U7     ``test=pause`` power of U6's and U5's views             cells 5.726 and 7.441 mW
U8     ``make ir-offsets`` at 25 bump offsets on U1 to U6      every offset within 3%
U9     ``make power-split`` on U1 to U5                        figures for the chip's budget
H4     ``make handoff`` on the views of U1 to U6               every view checked, every
                                                               comparison and damaged copy as
                                                               required, 28 min
C17    CI on a clean clone of e4a3698                          23 passed, 0 failed, 8 min 9 s
C18    CI on a clean clone of 3b68860                          23 passed, 0 failed, 9 min 12 s
=====  ======================================================  ================================

Releases
--------

A release is named by its commit and by the run that signed it off from a
clean checkout of that commit. The repository holds no tags. The history of
each release, with its runs and figures, is in ``releases.rst``.

=======  =======  ===  ============================  ==========================
release  commit   run  configurations                record
=======  =======  ===  ============================  ==========================
1.0      6dae4d7  R1   ``rsch``                      ``signoff_release.rst``
1.1      1bde060  R2   ``rsch`` and ``rsch_pause``   ``eco_pause.rst``
1.2      8b40baa  R3   ``rsch``, ``rsch_pause``,     ``speed_grade.rst``
                       ``rsch_1g``
1.3      d2683af  R4   ``rsch``, ``rsch_pause``,     ``spares_a1.rst``
                       ``rsch_1g`` (A0),
                       ``rsch_1g_a1``
1.4      ea0acac  R5   the four of 1.3 and           ``compact.rst``
                       ``rsch_compact``
=======  =======  ===  ============================  ==========================
