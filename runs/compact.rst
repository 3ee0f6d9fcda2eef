Compact derivative
==================

The compact derivative (``rsch_compact``) lays release 1.1's function out
again at 1,111 ps in a die of 200.556 x 125.55 um, 85.0% of the block's, with
spare cells (specification, Compact derivative). Every figure below comes from
the run named beside it. Setup is at SS and hold at FF, from the sign-off
unless a stage is named. The report folders lie under the build folders and
are not kept; the lines below are copied from them.

Runs
----

=====  ===============================================  ===============================================
run    what ran                                         result
=====  ===============================================  ===============================================
I1     ``make compact-ir-offsets CHECK_STAGE=           every one of the 25 bump offsets within 1.35%
       1_floorplan``, cells placed in memory            VDD and 1.02% VSS; worst at 40 um
K1     ``make compact-final``, scoreboard column        global route: 11 gcell edges over derated
       flush with the east edge                         capacity, all with free tracks; the router
                                                        stopped on 420 faults on M4 at the scoreboard
                                                        pins
K2     the column 1.78 um further west, clear of the    routed with no violation; the hand-off's
       core M5 straps (2861af9)                         Liberty against 1.1 failed on
                                                        ``scan_out[16]``, whose chain ended on the
                                                        ``reg_ack`` flop; sign-off stopped unfinished
K3     chain ends kept off flops that drive a port      routed with no violation; whole sign-off:
       (19881b1), whole sign-off                        SIGNOFF FAIL on ``record`` only (no rows for
                                                        ``rsch_compact``), 29 checks passed
K4     ``signoff run signoff/rsch_compact.toml          SIGNOFF PASS, rows of ``rsch_compact``
       --record`` on K3's layout                        written
N1     ``make compact-bare-final``, the same netlist    routed with no violation; ``--only
       and settings without spares; sign-off with       parasitics,slack``: setup +69.6 ps, hold
       ``-D build=rsch_compact_bare``                   +8.5 ps
I2     ``make compact-ir-offsets CHECK_STAGE=final``    every offset within 2.33% VDD and 1.89% VSS;
       with K4's power of each instance                 worst at 40 um
H2     the derivative's hand-off views, checks and     every view passes its check and fails on its
       comparisons (``make handoff``'s steps)           damaged copy; Liberty against 1.1 and LEF
                                                        pins against 1.0 by order pass
=====  ===============================================  ===============================================

K3's final DEF (ae92d4ba...) came out byte-equal when its stages from global
route on were run again from the same databases.

Floorplan and global route
--------------------------

K1 placed the macros as the specification plans them and took the die as
chosen. Its global route was read with ``make congestion-map`` against 1.0's,
whose routes 1.1 keeps (derated usage, centre third of the middle band)::

    region of 1.0                      M2     M3     M4     M5     M6     M7
    middle band centre third         65.9   62.3   74.4   57.6   75.7   32.0
    region of K1
    middle band centre third         71.8   70.4   76.3   65.7   78.7   45.1
    south row over SRAMs              2.3    0.2    7.1    6.7   40.5    1.6

    [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.

1.0's global route ends with 101 such edges. The centre stayed well under
the 90% that the plan allowed for, because the router moved horizontal wires
of the shorter band onto M6 over the SRAM rows. The die therefore stayed as
planned.

K1's detailed route then stopped on faults at the pins of both scoreboard
macros::

    Violations left: 156 Metal Spacing on M4, 156 Short on M4, 102 Lef58EolKeepOut on M4, 5 DeadEnd, 1 Cut Spacing on V5.
    violation type: Short
        srcs: net:u_scoreboard._0373_ net:VSS
        bbox = (191.1340, 29.0880) - (191.1610, 29.1120) on Layer M4

Flush with the core's east edge, the column stood 0.45 um east of a pair of
core M5 straps (x = 190.38 and 190.57 um), which left no M5 track to drop a
via onto the pins, so the router reached them on M4 into the macros' supply
pins. In 1.0 the same macro stands 1.5 um from its nearest strap. The
floorplan now steps the column west until no core M5 strap lies within 1 um
of its pins (x = 189.31 um, 1.81 um short of the edge), and K2 routed clean.
K3's global route, read again, gives the centre third M4 73.3%, M6 74.3% and
M7 37.5%, with 7 gcell edges over derated capacity.

.. image:: compact_congestion.png

The congestion picture above is K3's global route, horizontal layers on the
left and vertical on the right, the macros outlined.

Scan chain ends
---------------

K2's hand-off compared its Liberty models with 1.1's and found every pin and
all 468 arcs, but one attribute more::

    FAIL pin_attributes scan_out[16] same_signal unset, now !reg_ack

The stitch had ended chain 16 on the register port's acknowledge flop, whose
output also drives ``reg_ack`` through an inverter, so the model declared the
two outputs one signal. The derivative's settings now keep every chain from
ending on a flop that reaches a port through buffers or inverters, and chain
16 ends on ``u_regport.wdata_in[2]``. The released builds keep their stitch.

Timing by class
---------------

Worst setup slack in ps by class. Placement and global route are the flow's
own estimates (``make compact-timing-classes``), and sign-off is K4's with its
parasitics (``make spare-cost``):

=================  =========  ============  =========  ==========
class              placement  global route  sign-off   N1 sign-off
=================  =========  ============  =========  ==========
grant-accept loop  90.7       35.7          102.8      106.4
SRAM reads         620.9      742.5         736.7      735.9
SRAM writes        638.9      457.0         518.0      528.8
weights            82.2       41.0          109.4      96.5
scoreboard         70.1       19.0          39.5       69.6
intake             100.7      38.6          93.0       72.1
command builder    100.2      87.8          142.7      120.3
pause logic        128.5      126.9         137.2      186.9
ports              183.2      84.5          99.1       87.7
rest               73.8       60.5          102.9      103.2
=================  =========  ============  =========  ==========

Every class stays positive at every stage. The worst path at sign-off is in
the scoreboard (``u_scoreboard.stage2_queue`` to ``stage1_lane``).

Spare cells
-----------

The spare step gave 60 groups, 960 spares and 96 um2, 1.2% of the cell area::

    spare cells: bin 0 5 gets one more group, a cell there lies 31.9 um from the others
    spare cells: bin 2 0 gets one more group, a cell there lies 28.6 um from the others
    ...
    spare cells: 60 groups of 16 cells, 5.9 um each
    spare cells: the farthest logic cell, u_matcher._18523_, is 28.1 um from a group

The rule by logic area gave 55 groups, and 5 more were added where a cell lay
beyond the 30 um reach less the 4 um allowed for the move to a free row. Three
of those five stand by a few stray cells at the die's edge (the north-west
corner and the south edge beside banks 10 and 11, in the picture below), so
the reach bound still places some groups where A0's rule did.

N1 against K4 measures what the spares cost at sign-off. Setup fell from
+69.6 to +39.5 ps and hold moved from +8.5 to +9.0 ps. ``make spare-cost``
timed each build's worst path of each class in the other, each with its own
sign-off parasitics, and agrees with the sign-off's worst slack on both. The
classes move both ways (scoreboard -30.1 ps, pause -49.7 ps, intake +20.9 ps,
command builder +22.4 ps), and the causes are not the groups' own space:

- The clock tree is built anew around 60 more sinks and cells in other
  places. Launch and capture arrive 35 to 51 ps earlier in K4, which mostly
  cancels and leaves -20 to +15 ps on a path.
- The repair makes other choices, so each build has its own worst paths.
  Each build's worst path is 20 to 125 ps better in the other build.
- Cells shared by both placements moved a mean of 0.3 to 2.2 um on these
  paths, and almost none lies within 2 um of a group. Only the intake's worst
  path has cells beside groups (6 of 14), with 348 um of wire against 251 um,
  about its 16.6 ps.

The spares thus cost the derivative 30.1 ps of worst slack through the tree
and the repair rather than through displacement, as A0's 24.9 ps did. Placing
them earlier would not avoid that, since any change of placement rebuilds the
tree.

Static drop at each bump offset
-------------------------------

I1 analysed the floorplan with its cells placed in memory at the default
activity, and I2 the final views with K4's own power of each instance
(58.4 mW over 323,406 instances)::

       dy     VDD    VDD VDD                 VDD      VSS    VSS VSS                 VSS
       um       %     mV worst at, um      feeds        %     mV worst at, um      feeds
        0    2.32  14.59 (193.5, 46.0)       176     1.72  10.85 (193.5, 45.6)       176
       20    2.21  13.95 (193.5, 46.0)       192     1.61  10.11 (193.5, 45.6)       160
       40    2.33  14.68 (193.5, 46.0)       144     1.87  11.79 (193.5, 45.6)       216
    Worst offset: dy 40 um (VDD 2.33%, VSS 1.87%)
    PASS every offset within 3.0%

The worst drop always lies over the south scoreboard macro on the east edge,
20 um from the nearest column of VDD pads. K4's own ``ir`` check, fed at the
worst offset, read 2.13% (14.9 mV). No strap was added.

Against 1.1
-----------

=====================================  ====================  ====================
figure                                 1.1 (E2)              derivative (K4)
=====================================  ====================  ====================
die                                    217.728 x 136.080 um  200.556 x 125.550 um
die area                               29,628 um2            25,180 um2 (85.0%)
core area                              28,869 um2            24,480 um2
utilization, first placement           48% (1.0)             57.1% planned
routed utilization                     51.21%                60.73% (bound 62.0%)
setup, SS                              +35.8 ps              +39.5 ps
hold, FF                               +8.8 ps               +9.0 ps
skew, SS and FF (estimate)             37.6 and 23.0 ps      33.9 and 24.7 ps
insertion delay                        337.1 ps              318.9 ps
placed cells                           61,386                64,411 (960 spares)
cell area                              8,065 um2             8,167 um2
wire length                            561,125 um            530,900 um
vias                                   755,835               706,731
hold buffers                           3.48%                 4.09%
SLVT cells                             2.7%                  5.3%
power on the workload (estimate)       92.2 mW               92.2 mW
power for the chip's budget            41.4 mW               41.4 mW
IR drop, sign-off                      2.33% at offset 0     2.13% at the worst
                                                             offset (40 um)
free M7 tracks                         1,134 of 3,402        1,045 of 3,134
=====================================  ====================  ====================

The derivative's 96 um2 of spares make up most of its 102 um2 more cell area.
Of its 3,025 more cells, 960 are spares and the rest hold and repair buffers
of its own tree. It has 5% less wire, since the units stand closer together.

.. image:: compact_layout.png

The layout picture shows K4 with the spare groups framed.

Checks on K4's final views
--------------------------

::

    PASS utilization          60.73% of the core (cells, taps and macros)
    PASS scoreboard_pair      R0 pair stacked 0.24 um apart, 1.81 um from the east edge, pins facing west
    PASS m7_reserved          1045 of 3134 tracks kept free over the die height, 0 unblocked, ...
    PASS scan_flops           7169 flops, 8 in 4 synchronizers and 60 spare flops left out, ...
    PASS skew_clk_slow        33.9 ps (flops 285.0 to 318.9, SRAMs with 100 ps 291.9 to 300.5), limit 80
    PASS insertion            318.9 ps at g_bank[7].u_slice.rd_entry[6]$_SDFF_PP0_/CLK, limit 350
    PASS hold_buffers         3985 cells, 333.5 um2, 4.09% of the cell area, limit 10%
    PASS slvt_share           3397 cells, 5.3% of the cells, limit 35%
    hold margin func: 1041 endpoints under 20 ps, worst 9.4 ps, worst ten: 6 scan path, 4 port

The scan shift passed on all 17 chains, the reset run on the RTL and the
final netlist, and each damaged copy failed as it must. The floorplan check
first failed ``scoreboard_pair`` on K4, whose rule still wanted the column
flush with the edge; it now wants it within its halo of the edge.

Hand-off
--------

H2 wrote and checked every view of K4 in 207 s, and compared them::

    lef_pins: PASS lef_pins     235 signal and 2 supply pins, names, direction, use, layers and shape sizes as in the base; signal pins on its edges in its order (64 north, 86 south, 4 east, 81 west) and on the M5 and M4 tracks; ...
    liberty_slow: PASS arcs                 468 arcs in each model, by pin, related pin, type, sense and condition
    liberty_slow: summary: 235 pins, 468 arcs, 468 arcs changed; delay +30.20/-168.03 ps, transition +88.89/-342.90 ps, constraint +127.78/-112.09 ps
    liberty_fast: summary: 235 pins, 468 arcs, 468 arcs changed; delay +22.95/-75.48 ps, transition +115.28/-142.49 ps, constraint +49.94/-46.16 ps
    spare list: 60 groups, 960 spares, 96.23 um2, 0 used; farthest cell u_matcher._17586_ is 21.46 um from spare_029, the nearest group (Manhattan, centre to centre)
    lef_pins: FAIL order        north edge, cr_count[0] and cr_count[2] exchanged
    handoff-compare-bad: the Liberty and the LEF pin comparison fail on their damaged copies, as they must

The spare list measures to each group's centre on the final layout, and the
spare step to its tie cell at the scan stitch, hence 21.5 against 28.1 um.
The Liberty comparison lists every change but sets no bound on it.

Not run or open
---------------

- K2's whole sign-off was stopped when the scan fix made its layout obsolete.
- N1 ran only the sign-off's ``parasitics`` and ``slack``.
- The SRAM figures behind power and drop are estimates, as for every build.
- No test patterns were generated, so the scan coverage of the derivative
  and of its spares is not measured.
