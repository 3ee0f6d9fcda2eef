Spare cells and revision A1
===========================

The grade's layout now carries spare cells (A0), and revision A1 changes the
reset values of the seven timing registers in metal only (specification, Spare
cells and Metal revisions). Every figure below comes from the run named beside
it. The report folders lie under the build folders and are not kept; the lines
below are copied from them.

Runs
----

=====  ===========================================  ===============================================
run    what ran                                     result
=====  ===========================================  ===============================================
A0-1   ``make grade-final`` with the spare step,    stopped in the scan-stitch stage: 18 of 147
       16.2 um grid                                 groups found no free row within 8 um
A0-2   the same, 21.6 um grid, each group within    stopped: 3 of 91 groups found no free row in
       its bin                                      their bin
A0-3   the same, the nearest free run outside the   91 groups, 1,456 spares, every stage held
       bin where the bin has none                   them as placed; routed with no violation
G5     whole sign-off of A0 (build of f1a895c)      SIGNOFF FAIL: ``record`` only, whose rows
                                                    were G4's; the other 29 checks passed
V1     ``make a1-final`` and whole sign-off of A1   SIGNOFF FAIL: ``record`` only (no rows for
       (build of de143ed)                           ``rsch_1g_a1``); the other 29 checks passed
G6     ``signoff run signoff/rsch_1g.toml           SIGNOFF PASS, rows of ``rsch_1g`` written
       --record``                                   anew
V2     ``signoff run signoff/rsch_1g_a1.toml        SIGNOFF PASS, rows of ``rsch_1g_a1`` written
       --record``
=====  ===========================================  ===============================================

Spare cells in A0
-----------------

The spare step places one group of 16 cells in each bin of the 21.6 um grid
that holds logic, and two in a bin whose cell area is over 1.5 times the mean.
A0-3 gave 91 groups, three of them outside their bin because the bin's rows
were taken beside a macro::

    spare cells: group 18 outside its bin, 14.3 um from its target
    spare cells: group 19 outside its bin, 12.0 um from its target
    spare cells: group 25 outside its bin, 14.3 um from its target
    spare cells: 91 groups of 16 cells, 5.9 um each
    scan chains: 17, lengths 441 441 441 441 441 441 441 442 441 441 441 441 441 441 441 442 43
    spare cells: 1456 spares as placed after 4_scan_stitch
    ...
    spare cells: 1456 spares as placed after final

The specification's estimate of about 75 groups was low, since more bins
than the grid's rough count hold logic and more are dense. The 91 groups take
146 um2, 1.8% of the cell area, within the 1 to 2% aimed at. The spare list of
the hand-off gives the largest distance from any placed cell to its nearest
group as 21.2 um, inside the grid's 21.6 um.

1.0's final DEF stayed byte-equal to R1's (c63cf2a2...) and 1.1's to E2's
(c49fa18e...) with the spare step in the flow, since their settings give no
spare group.

The layout picture marks each group with a frame:

.. image:: spares_layout.png

A0 against 1.2
~~~~~~~~~~~~~~

==================================  ====================  ====================  ==============
figure                              1.2 (G4)              A0 (G5)               limit
==================================  ====================  ====================  ==============
setup slack, SS, func               +54.4 ps              +29.5 ps              >= 0
hold slack, FF                      +10.0 ps              +9.4 ps               >= 0
clock skew, own, SS / FF            29.3 / 19.7 ps        31.8 / 18.8 ps        80 ps
insertion delay, latest flop, SS    308.2 ps              313.1 ps              350 ps
hold into the SRAMs, FF (request,   +21.0 / +26.7 ps      +21.5 / +25.2 ps      >= 0 (estimate)
scoreboard)
hold buffers                        3.97%                 3.53%                 under 10%
SLVT cells                          3.1%                  5.6%                  at most 35%
routed utilization                  51.03%                51.28%                53.3%
cell area (sign-off)                8,014 um2             8,086 um2             none
wire length                         503,445 um            500,350 um            none
power, workload, TT (estimate)      102.0 mW              102.1 mW              none
IR drop VDD / VSS (estimate)        2.58 / 1.97%          2.58 / 1.96%          3%
==================================  ====================  ====================  ==============

The setup slack fell by 25 ps. The worst path (``u_scoreboard.stage1_queue``
to the scoreboard's scan register) is one of the scoreboard's paths that G4
also had near the top, and the placement around the spares moved its cells.
Every class of path stays positive at sign-off. The spare flops are 91 more
sinks of the ``clk`` tree, and skew and insertion moved by under 5 ps.

Own checks on the A0 build (``make signoff``'s list, with the grade's
variables)::

    scan-shift          17 passed, 0 failed
    scan-shift-bad      chains 3 and 9 fail on the swapped scan inputs, as they must
    reset-x             pass on the patched RTL and the grade's netlist
    reset-x-bad, reset-x-netlist-bad   fail, as they must
    check               all 11 items pass, utilization 51.28% (bound 53.3%), 7,200 flops,
                        8 in 4 synchronizers and 91 spare flops left out, each named as a spare
    check               without the spare plan the spare flops fail scan_flops, as they must
    check-routed-bad    the copy with a wire on a reserved M7 track fails, as it must
    clock_report        skew 31.8 ps SS, 18.8 ps FF; insertion 313.1 ps, limit 350
    cell_mix            61,396 cells; hold buffers 3,248 cells, 3.53% of the cell area; SLVT 3,449 cells, 5.6%
    sram-paths          hold into the SRAMs at FF with the latency: +21.5 ps request, +25.2 ps scoreboard
    sram-paths-bad      the copy with 200 ps less late allowance fails, as it must
    hold-margin         940 endpoints under 20 ps, worst 9.5 ps, worst ten: 4 scan paths, 6 port paths

The first pass of the hold margin and SRAM path reports stopped: their guard
against a SPEF of another layout counted 1,520 unannotated drivers, over its
1% bound, and 1,365 of them were the open outputs of the spares. The guard now
leaves out outputs that drive no net, and it still stops on 1.0's SPEF read
with the grade's DEF (60,648 of 61,332 nets without parasitics).

Revision A1
-----------

The change finder matched the 7,109 registers of the grade's and A1's
synthesis by RTL name and found 13 reset values changed::

    registers matched by RTL name 7109
    reset values changed 13
    changed sinks 13, exactly the D pins of the changed bits on 8192 random patterns

Run on 1.0's netlist against the grade's, it stops, since the pause registers
are only in one of them. The netlist stage used 26 spares of 7 groups and took
up 52 nets::

    spare             cell        x um    y um   bit                old  new  reset tap                     polarity
    spare_010_nor2_0  NOR2x1      26.406  49.41  u_config.t_ccd_l[0]  0  1    g_bank[7].u_slice._0735_      high
    spare_010_nor2_1  NOR2x1      26.730  49.41  u_config.t_faw[1]    1  0    g_bank[7].u_slice._0735_      high
    spare_002_nor2_0  NOR2x1       4.806  49.41  u_config.t_faw[2]    1  0    net5494                       high
    spare_002_nor2_1  NOR2x1       5.130  49.41  u_config.t_faw[3]    1  0    net5494                       high
    spare_003_nand2_0 NAND2x1     14.958  60.21  u_config.t_faw[4]    0  1    net3268                       low
    spare_003_nand2_1 NAND2x1     15.282  60.21  u_config.t_rc[0]     1  0    net3268                       low
    spare_009_nand2_0 NAND2x1     36.558  38.61  u_config.t_rc[1]     1  0    net3374                       low
    spare_009_nand2_1 NAND2x1     36.882  38.61  u_config.t_rc[3]     1  0    net3374                       low
    spare_008_nand2_0 NAND2x1     26.838  27.81  u_config.t_rc[4]     0  1    net3381                       low
    spare_011_nand2_0 NAND2x1     36.558  60.21  u_config.t_rcd[1]    0  1    net3161                       low
    spare_008_nand2_1 NAND2x1     27.162  27.81  u_config.t_rpre[1]   0  1    net3381                       low
    spare_001_nor2_0  NOR2x1       8.316  33.21  u_config.t_rrd_l[0]  0  1    g_bank[7].u_slice._0735_      high
    spare_001_nor2_1  NOR2x1       8.640  33.21  u_config.t_rrd_s[0]  0  1    g_bank[7].u_slice._0735_      high

Each bit also took the inverter beside its gate in the same group
(``inv_0`` or ``inv_1``), 26 spares in all, 5 to 26 um from the flop. The
first pass of the netlist stage took three taps (``net3278``, ``net4560`` and
``net5288``) that A0 had routed up to M5, so routing them again would have
changed the M5 and V4 masks. The stage now takes only taps that A0 routed on
M4 and below (234 of the reset tree's 451 nets). ``t_rc[1]``, ``t_rc[3]``,
``t_rc[4]``, ``t_rcd[1]`` and ``t_rpre[1]`` then took ``net3374``,
``net3381`` and ``net3161``, and ``t_rcd[1]`` a NAND2 in place of a NOR2. The nets taken
up:

- 26 new nets, ``a1_N_inner`` and ``a1_N_d`` for each bit,
- the 13 old D nets, which now end on a spare,
- 7 tie nets (``spare_001_low`` to ``spare_003_low`` and ``spare_008_low``
  to ``spare_011_low``), which lose the inputs of the spares used,
- 6 reset taps.

The routing session held the other 61,304 nets as special wiring and routed
the 52 on M2 to M4 in 19 s with no router violation, and the final check found
none. A comparison of A0's and A1's final DEFs gives exactly those 52 nets
changed, on M1 to M4 and V1 to V3 only. V1 (M1 to M2) vias carry their M1
enclosure, so M1 counts among the changed masks.

From V1's sign-off::

    frozen       15 of 15 items passed: ports, pins, pin_order, outline, base_layers
                 and V4, M5, V5, M6, V6, M7, V7, M8, V8, M9 with 0 changes each
    goals        nets_rerouted 52 (at most 60), cells_added, cells_removed, cells_moved,
                 cells_resized 0 (at most 0)
    equiv        6 of 6 items passed, against A1's resynthesized netlist

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

The worst slacks of the design do not move: setup +29.5 ps at SS, hold
+9.4 ps at FF in both G5 and V1. At the D pins of the changed bits
(``make a1-bit-timing``, on A0's and A1's final views):

=====================  =============  =============  ============  ============
bit                    setup A0, ps   setup A1, ps   hold A0, ps   hold A1, ps
=====================  =============  =============  ============  ============
``t_ccd_l[0]``         229.2          168.8          59.9          79.7
``t_faw[1]``           157.2          66.5           47.5          80.6
``t_faw[2]``           159.1          71.0           53.5          86.3
``t_faw[3]``           158.4          62.5           54.1          89.9
``t_faw[4]``           181.6          95.4           51.3          86.6
``t_rc[0]``            167.7          90.1           64.3          95.1
``t_rc[1]``            166.8          46.2           52.4          97.7
``t_rc[3]``            166.1          39.3           61.7          110.7
``t_rc[4]``            185.1          83.4           55.7          96.5
``t_rcd[1]``           231.3          115.2          53.5          92.0
``t_rpre[1]``          191.0          98.5           51.7          90.6
``t_rrd_l[0]``         232.0          151.7          55.8          85.5
``t_rrd_s[0]``         193.4          107.7          48.5          83.2
=====================  =============  =============  ============  ============

Each bit's path now runs through two more gates and up to 26 um of wire to
its group and back, which takes 60 to 128 ps of setup slack and adds 20 to
49 ps of hold slack. The least setup slack is +39.3 ps on ``t_rc[3]``.

Own checks on the A1 build ran as on A0, with A0's chains, and every one
passed, the damaged copies failing as they must. ``reset-x-bad`` first failed
to run, because the Makefile was being edited under it, and passed when run
again. The clock report, cell mix and SRAM paths equal A0's. The hold margin
has 935 endpoints under 20 ps against A0's 940, worst 9.5 ps in both, since
the changed bits gained hold slack.

Power for the chip's budget
---------------------------

The sign-off's power adds the assumed SRAM figures of each configuration to
the power that the SRAM models give themselves, so its total counts the SRAMs
twice. ``make power-split`` sums the sign-off's own instance report
(``power/instances.tsv``) of each build and checks that the parts add up to
its total; it stops on a mismatch, as with 1.0's SRAM figures read against the
grade's report. All figures are estimates, at TT on the workload run:

==============  ==========  ========  ===========  ============  ==========
build (run)     sign-off    cells     SRAM models  SRAM assumed  budget
==============  ==========  ========  ===========  ============  ==========
1.0 (R4)        92.2 mW     7.6 mW    50.8 mW      33.8 mW       41.4 mW
1.1 (R4)        92.2 mW     7.6 mW    50.8 mW      33.8 mW       41.4 mW
A0 (G6)         102.1 mW    8.4 mW    56.2 mW      37.6 mW       46.0 mW
A1 (V2)         102.1 mW    8.4 mW    56.2 mW      37.6 mW       46.0 mW
==============  ==========  ========  ===========  ============  ==========

The cells include the clock tree. The budget is the cells and the SRAMs at the
assumed figures (1.8 and 2.5 mW each at 900 MHz, 2.0 and 2.78 mW at 1.0 GHz).
The static IR drop of the sign-off rests on the larger total and was not
analyzed again at the budget's power, so it overstates the drop.

Release run R4
--------------

Release 1.3 is commit d2683af. R4 ran on a clean clone of it with an empty
build folder, on this machine:

- ``make signoff SIGNOFF_ARGS=--release THREADS=8`` rebuilt all four builds
  and took 1 h 57 min 26 s, two sign-offs side by side at seven cores each
  once the builds were made. The rebuilt final DEFs are byte-equal to R1's
  (1.0, c63cf2a2...), E2's (1.1, c49fa18e...), G6's (A0, d5b76583...) and
  V2's (A1, 6fd1bdd7...).
- SIGNOFF PASS under the release bars for ``rsch`` (28 checks), ``rsch_pause``
  (29), ``rsch_1g`` (29) and ``rsch_1g_a1`` (29). The record check passed
  17, 19, 19 and 19 items, frozen 10 of 10 for 1.1, 8 of 8 for A0 and 15 of
  15 for A1. Every own check passed on each build, each damaged copy failing
  as it must, and on A0 and A1 the spare flops failed ``scan_flops`` without
  the spare plan.
- ``make handoff THREADS=8`` then wrote and checked every view of the four
  builds in 39 min 35 s, each check failing on its damaged copy. The spare
  list of A0 gives 91 groups, 1,456 spares and 146 um2, and that of A1 the
  26 used spares, each on its listed nets. A1's Liberty models have A0's 235
  pins and 468 arcs; 295 arcs changed at the slow corner (delay +2.00 /
  -0.09 ps) and 274 at the fast corner (+0.83 / -0.09 ps). The LEF pins of
  the ECO, A0 and A1 equal 1.0's.
- The lock check does not apply in a clone with no lock beside it. A clone of
  d2683af beside the lock passed ``signoff run CONFIG --only lock`` for all
  four configurations.

No tracked file changed in R4's clone. No tag was made.

What was not run or stays open
------------------------------

- The used spares stay off the scan chains, so the 13 new gates and their
  inverters are not covered by scan. The changed bits' flops are still on
  their chains.
- Every power and SRAM figure is an estimate (typical-only SRAM views and the
  assumed SRAM power).
- The change finder handles a change of reset values only. Any other netlist
  difference stops it, so a later revision with other logic needs a finder of
  its own.
