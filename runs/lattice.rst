Placement lattice of the released builds
========================================

The released builds are placed in R0 at X multiples of 600 um and Y multiples
of 150 um, so that the block's south-west corner lies on a VSS bump site. The
compact derivative is placed at Y multiples of 6 um instead, which puts its bump
arrays at any even offset in y (0 to 48 um), and runs I1 and I2 showed that its
static drop stays within 3% at every one of these 25 offsets
(`Compact derivative <compact.rst>`__). Run L1 analysed the same 25 offsets on
1.0, 1.1, A0 and A1, to see whether they can take the same lattice.

Run
---

=====  ===============================================  ===============================================
run    what ran                                         result
=====  ===============================================  ===============================================
L1     ``make ir-offsets`` on the final views of 1.0,   every offset of every build within 3%, at most
       1.1, A0 and A1 in a clean clone of ea0acac       2.63% VDD and 2.14% VSS (A0 and A1)
       (release 1.4), each with its own sign-off
       power of each instance
=====  ===============================================  ===============================================

Each build was read as its sign-off left it, with the power table of its own
sign-off (``build/signoff/<build>/power/instances.tsv``). Every cell of each
database matched a row of its table:

=====  ================  ==============  ========  ===========  ======
build  folder            stage           power     instances    time
=====  ================  ==============  ========  ===========  ======
1.0    ``rsch``          final           58.36 mW  475,571      111 s
1.1    ``rsch_pause``    14_eco_fix      58.40 mW  474,042      109 s
A0     ``rsch_1g``       final           64.56 mW  473,351      100 s
A1     ``rsch_1g_a1``    13_metal_final  64.56 mW  473,351      108 s
=====  ================  ==============  ========  ===========  ======

Two builds ran side by side at four threads each. 1.0 ran with its own target::

    make ir-offsets CHECK_STAGE=final POWER_TSV=build/signoff/rsch/power/instances.tsv

The ECO has no prefix target, and ``make grade-ir-offsets`` first brings 1.0's
final DEF up to date through the stamps of every layout stage. To be sure that
no stage ran, the other three builds ran the same target directly, with the
build and results folders, constraints and settings that their sign-off hands
to the own checks::

    make ir-offsets BUILD=build/rsch_pause CHECK_STAGE=14_eco_fix \
        POWER_TSV=build/signoff/rsch_pause/power/instances.tsv
    make ir-offsets BUILD=build/rsch_1g FUNC_SDC=constraints/rsch_1g_func.sdc \
        FLOW_SETTINGS=grades/rsch_1g.tcl CHECK_STAGE=final \
        POWER_TSV=build/signoff/rsch_1g/power/instances.tsv
    make ir-offsets BUILD=$PWD/build/rsch_1g_a1 RESULTS_DIR=build/rsch_1g_a1/pnr \
        FUNC_SDC=constraints/rsch_1g_func.sdc FLOW_SETTINGS=grades/rsch_1g.tcl \
        CHECK_STAGE=13_metal_final POWER_TSV=build/signoff/rsch_1g_a1/power/instances.tsv

Results
-------

==========  =========================  =========================  ===============  ==========
build       worst VDD                  worst VSS                  offsets over 3%  lattice
==========  =========================  =========================  ===============  ==========
1.0         2.38% (15.00 mV) at 30 um  1.93% (12.15 mV) at 12 um  none             600 x 6 um
1.1         2.38% (15.00 mV) at 30 um  1.93% (12.15 mV) at 12 um  none             600 x 6 um
A0          2.63% (16.56 mV) at 30 um  2.14% (13.50 mV) at 12 um  none             600 x 6 um
A1          2.63% (16.56 mV) at 30 um  2.14% (13.50 mV) at 12 um  none             600 x 6 um
==========  =========================  =========================  ===============  ==========

A0's report, whose margin is the least with A1's::

    Database: build/rsch_1g/pnr/final.odb
    All cells stand where the database places them.
    Sign-off power of build/signoff/rsch_1g/power/instances.tsv, 64.56 mW, on 473351 instances.
       dy     VDD    VDD VDD                 VDD      VSS    VSS VSS                 VSS
       um       %     mV worst at, um      feeds        %     mV worst at, um      feeds
        0    2.52  15.89 (212.4, 68.2)       216     1.93  12.18 (212.4, 67.8)       198
       12    2.54  15.98 (212.4, 68.2)       216     2.14  13.50 (212.4, 67.8)       189
       30    2.63  16.56 (212.4, 68.2)       152     1.89  11.92 (212.4, 67.8)       243
       48    2.52  15.86 (212.4, 68.2)       216     1.88  11.87 (212.4, 67.8)       207
    Worst offset: dy 30 um (VDD 2.63%, VSS 1.89%)
    PASS every offset within 3.0%

In every build and at every offset the worst point lies over the east
scoreboard macro (``u_scoreboard.u_sram_odd``) at the middle of the east edge.
No VDD pad feeds a strap east of x = 175 um, because the next column of VDD
pads (x = 225 um) lies off the die, so that point is 37 um from its nearest
VDD feed. VDD is worst at 30 um, where the rows of VDD pads stand at y = 45
and 95 um, about equally far on either side of it. Over the 25 offsets the drop
moves little, by 0.11 points on VDD (2.27% to 2.38% in 1.0) and by 0.28
points on VSS (1.65% to 1.93%).

1.1 matches 1.0 within 0.01 mV at every offset, since the ECO leaves 1.0's grid
and macros where they were and adds 0.04 mW. A1 gives exactly A0's figures,
because it changes only signal wiring on A0's spare cells and its table
differs by about 1 uW. The grade lies 0.25 points above 1.0 on VDD at 30 um
because its table holds 6.2 mW more, most of it in the SRAMs at the faster
clock.

The lattice of all four builds is therefore 600 x 6 um, as for the derivative.
The smallest margin is 0.37 points, on VDD in A0 and A1 at 30 um.

Against the sign-off's drop check
---------------------------------

The sign-off's own ``ir`` check feeds each released build at offset 0 only. It
read 2.33% VDD and 1.77% VSS on 1.0 and 1.1, and 2.58% and 1.96% on A0 and A1,
on 92.2 and 102.1 mW, which count the SRAMs twice. L1 reads 2.29% and 1.74%
(1.0) and 2.52% and 1.93% (A0) at offset 0, with the SRAMs counted once, by
their models. The two analyses feed and load the grid differently, so their
figures are close but not equal.

Not run or open
---------------

- The sign-off's ``ir`` check was not fed at 30 um for any released build, as
  K4's was at its worst offset. The other 24 offsets rest on L1 alone.
- ``make ir-offsets-bad`` was not run on the released builds.
- The prefix targets ``make grade-ir-offsets`` and ``make a1-ir-offsets``
  were not run.
- The SRAM figures behind the power tables are estimates, as for every build.
- The report folders lie under the build folders and are not kept, and the
  lines above are copied from them.
