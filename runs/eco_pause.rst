Queue pause ECO and release 1.1
===============================

The queue pause registers were added to release 1.0 as an ECO on its routed
database (specification, Engineering changes). This record covers the trial
builds, the whole sign-off run E1 that found only the missing record, the
record run E2, and the release run R2. The report folders lie under the build
folder and are not kept; the lines below are copied from them.

The change
----------

=======================  ==========================================================
item                     size
=======================  ==========================================================
RTL patch                34 lines added, 5 removed (four files)
model patch              22 lines added, 3 removed
testbench patch          791 lines added, 62 removed (bench and its notes)
synthesized netlist      53,740 cells, 7,109 registers (1.0: 53,051 and 7,061)
new registers            48 (24 ``pause``, 24 ``paused``)
changed sinks            302, new registers' pins included
unit inputs moved        26 (24 matcher credit inputs, 2 read data bits)
copied gates             1,063, cut at 787 nets of the routed design, each proved
removed by the sweep     829 gates of 1.0
=======================  ==========================================================

Figures from ``eco_cones.txt`` and ``11_eco_netlist.txt`` of the E2 build.
74 nets matched a routed net on all random patterns but not in the exhaustive
proof, and were copied instead.

Trials
------

The first trial builds failed in ways that the sign-off's equivalence check or
the own checks showed, and each cause was fixed in the scripts:

- The new registers' outputs drove no net, and the scan insertion gave them
  one of their own (752 registers differed). The cone script now connects
  them, and the netlist stage checks that every input of a new cell is driven.
- The reused nets were matched on random patterns alone. One matched an old
  decode that differs only at one register address, and the eight
  ``QUEUE_PAUSE_HI`` bits differed, with 42 age bits that had reused nets by
  their names in 1.0's synthesized netlist. The script now reads 1.0's routed
  netlist, whose names are the routed design's own, and reuses a net only where
  an exhaustive simulation over its sources proves it equal. Equivalence then
  passed.
- All 24 ``paused`` flops hung on one leaf of the slot clock gate's tree, which
  then drove 38 loads. The flow's own final timing fell from +84.5 ps (1.0) to
  -1.0 ps on a matcher path launched from that leaf. Two new flops a leaf at
  most fixed it.
- The settings clock gate drives its tree alone. With the pause flops placed
  by their data pins only, they ended far from it, and the insertion delay
  reached 347 to 360 ps against the 350 ps limit. The flops now start
  halfway to their gate, and insertion is 337.1 ps.
- The repair moved and resized 1.0 cells despite ``set_dont_touch``, and the
  incremental global route took up the wires of 7,400 nets whose cells had only
  swapped threshold voltage. The scripts now put 1.0 cells back and check that
  none moved, and run the global route whole (tools notes).

Run E1 and E2: SIGNOFF PASS
---------------------------

E1 ran the whole sign-off of the ECO configuration on a trial build: 29 checks
passed and only ``record`` failed, since ``runs/signoff.csv`` had no rows for
the ECO. E2 is ``signoff run signoff/rsch_pause.toml --record`` on the build of
commit 3439344 (later commits change no layout input), and wrote the rows now
in ``runs/signoff.csv``::

    SIGNOFF PASS rsch_pause: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       10 of 10 items passed
            note: placement: frozen.except allows 829 changes
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  goals        7 of 7 items passed
            note: cells_removed = 829, with no bound
            note: cells_resized = 2535, with no bound
    PASS  mutants      2 of 2 items passed

The frozen check's items (start: 1.0's routed DEF)::

    frozen ports          pass  0 changes
    frozen pins           pass  0 changes
    frozen pin_order      pass  0 changes
    frozen outline        pass  0 changes
    frozen placement      pass  0 changes
    frozen layer/M8       pass  0 changes
    frozen layer/V7       pass  0 changes
    frozen layer/V8       pass  0 changes
    frozen layer/M9       pass  0 changes
    frozen listed         pass  0 frozen.except names that match no change

    cells_added 1511, cells_removed 829, cells_resized 2535, cells_moved 0, nets_rerouted 5790

The ECO's own stages routed 3,374 nets without wires after the repair and 4
more in the last round on extracted wires, and the router named no net on
DRT-1231. The sign-off counts 5,790 nets rerouted, since the router also lays
again neighbours whose wires it has to shift. Every resized 1.0 cell keeps its
place and width: 2,521 are swaps of threshold voltage and 14 swap ``BUFx4f``
and ``BUFx5`` (see Setup margin of the grant paths).

Worst paths of E2::

    setup/func/SS  0.03579 ns, u_matcher.matched_prev[8]$_SDFFE_PP0P_/QN to u_matcher.g_bank[7].u_grant.grant_queue[3]$_SDFF_PP0_/D
    hold/func/FF   0.008782 ns, scan_in[16] to u_regport.wdata_in[8]$_SDFF_PP0_/SI
    hold/shift/FF  0.008782 ns, scan_in[16] to u_regport.wdata_in[8]$_SDFF_PP0_/SI

The worst setup path moved from the scoreboard (1.0, +93.8 ps) to the matcher.
It carries no cell of the change, but a buffer of the ECO's setup repair and
three cells of 1.0 that the repair made slower (see Setup margin of the grant
paths).

Own checks on the E2 build (``make signoff``'s list, run on the ECO's build
folder)::

    scan-shift          17 passed, 0 failed (clk chains of 441 or 442 flops, reg_clk chain of 43)
    scan-shift-bad      chains 3 and 9 fail on the swapped scan inputs, as they must
    reset-x             pass on the patched RTL and the ECO netlist
    reset-x-bad, reset-x-netlist-bad   fail, as they must
    check               all 11 items pass, utilization 51.21% (ECO bound 52%), 7,109 flops,
                        8 in 4 synchronizers left out, 0 signal segments on reserved M7 tracks
    clock_report        skew 37.6 ps SS, 23.0 ps FF; insertion 337.1 ps, limit 350
    cell_mix            hold buffers 3,190 cells, 3.48% of the cell area; SLVT 2.7%
    sram-paths          hold into the SRAMs at FF with the latency: +17.3 ps request, +19.1 ps scoreboard
    hold-margin         897 endpoints under 20 ps, worst 8.7 ps, worst ten: 7 scan path, 3 port

The layout picture of the E2 build, cells coloured by unit, is
``e2_layout.png`` beside this record, drawn by ``make layout-picture
BUILD=build/rsch_pause``. It looks as 1.0's does, since every 1.0 cell kept
its place.

Before and after
----------------

=================================  ===============  ===============  ==================
figure                             1.0 (F3)         1.1 (E2)         limit
=================================  ===============  ===============  ==================
setup slack, SS, func              +93.8 ps         +35.8 ps         >= 0
hold slack, FF                     +8.8 ps          +8.8 ps          >= 0
insertion delay, latest flop, SS   339.5 ps         337.1 ps         350 ps
clock skew, own, SS                39.7 ps          37.6 ps          80 ps
clock skew, sign-off               39.7 ps          37.6 ps          80 ps
hold buffers                       3,179 (3.50%)    3,190 (3.48%)    under 10% of area
routed utilization                 50.98%           51.21%           own 51%, ECO 52%
cell area                          7,999 um2        8,065 um2
registers                          7,061            7,109
IR drop, VDD / VSS                 2.33% / 1.77%    2.33% / 1.77%    3%
power, workload                    92.16 mW         92.20 mW
leakage                            2.36 mW          2.36 mW
wire length                        534 mm           561 mm
bench_read_gbps                    28.803           28.803           >= 28.8
pause_one / several read GB/s      n/a              28.803 / 28.803  >= 28.8
coverage, mutants                  100/100, 96.7/   100/100, 96.7/   90, 85/70
                                   100%             100%
=================================  ===============  ===============  ==================

Power and IR drop rest on the SRAMs' typical views and stated power and are
estimates, as for 1.0.

Release run R2
--------------

R2 ran on a clean checkout of commit 1bde060 with an empty build
folder: ``make signoff SIGNOFF_ARGS=--release``, which rebuilt 1.0 and then
the ECO and ran the sign-off command under the release bars and every own
check on each build. The rebuilt final DEF of 1.0 equals R1's byte for byte
(sha256 c63cf2a2...), so 1.0's layout is unchanged by this work, and the ECO's
equals the E2 build's (c49fa18e...)::

    SIGNOFF PASS rsch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rsch_pause: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       19 of 19 items passed

The ECO's figures equal E2's: setup +35.8 ps, hold +8.8 ps, cells added
1,511, nets rerouted 5,790.
Every own check then passed on both builds (``signoff: SIGNOFF PASS for 1.0
and the ECO, and every own check passed on both``), with the same figures as
listed above for E2 and as F3 for 1.0.

``make handoff`` on a second clean checkout of 1bde060 wrote and checked every
view of both builds, each check beside its damaged copy (views in 249 s for
1.0 and 262 s for the ECO). The pin table regenerated from the ECO's views
equals the committed one, so no pin moved.

Setup margin of the grant paths
-------------------------------

The worst setup path of the ECO, ``u_matcher.matched_prev[8]$_SDFFE_PP0P_/QN``
to ``u_matcher.g_bank[7].u_grant.grant_queue[3]$_SDFF_PP0_/D``, has +35.8 ps
at SS and had +142.6 ps in 1.0. We compared the ten worst grant paths of the
ECO with the same start and end points in 1.0, point by point, and timed the
ECO again with parts of 1.0 put back. ``make path-compare``
(``flow/path_compare.tcl``, ``flow/path_compare.py``) times the final DEF of
each build at SS in OpenROAD, with the SPEF that the sign-off extracted from
it, and writes ``path_compare.txt`` in its build folder. We ran it on the final
views of F3 and E2 with the sign-off output of R2 (``COMPARE_SIGNOFF``). Its
worst slacks equal the sign-off's (+93.77 and +35.79 ps), and every one of the
80 grant endpoints of each build agrees with the sign-off within 0.001 ps. The
router's own timer differs from the sign-off by up to 9 ps on these
endpoints, so the comparison does not use it.

Cause
~~~~~

The margin was taken by the ECO's setup repair in ``12_eco_repair``, not by
the route. At the start of that repair 177 endpoints failed by up to 255 ps.
Before any repair the worst path ran through copied gates that the netlist
stage had hung on a net of 1.0 (``g_bank[0].u_slice._0753_``, 3 loads in 1.0
and 51 after the stage). Before detailed routing the repair sizes all cells
together, for slack and for area, once any endpoint fails, and most of the
cells that it changes lie on paths that meet (E2's log of the stage). It
resized 7,621 cells, 4,629 of them by threshold voltage, and added 364
buffers. ``restore_base_cells`` puts a 1.0 cell back only where its width
changed (1,786 cells), so 2,535 cells of 1.0 kept another master:

- 1,416 a slower flavour, 1,115 a faster one, and 4 only another size
  (``BUFx4f`` and ``BUFx5``, which have the same width);
- ``repair_design`` changed 23 of them and the hold repair none, so the rest
  came from ``repair_timing -setup``;
- 212 of the 364 repair buffers sit on nets of 1.0 and drive only cells of
  1.0, so those loads now come one buffer later.

The repair judged slack on global-route estimates and traded the margin of
paths that met down to its own target. Its table in E2's stage log ends one
round with this very endpoint as the worst, at +12.5 ps on those estimates. On
the worst path, three cells of 1.0 got slower flavours, and a repair buffer
took 11 of the 12 loads of ``net5278``, the path's branch among them. Lines
from ``path_compare.txt`` (written by ``make path-compare``), where the last
column is the delay added or the slack lost:

===============================  =================  ==================  =======
point                            1.0                ECO                 ps lost
===============================  =================  ==================  =======
``rebuffer917/Y``                INVx2 SLVT, 50.6   INVx2 RVT, 74.8     24.3
``u_matcher._13321_/Y``          AO331x1 LVT, 81.7  AO331x1 RVT, 103.8  22.1
``rebuffer5278/Y``               12 loads, 24.3     2 loads, 17.1       -7.3
``rebuffer13456`` (new)          none               BUFx3 LVT, 60.8     60.8
wire to ``u_matcher._13322_/A``  21.7               9.6                 -12.0
``u_matcher._18608_/Y``          OR5x1 SLVT, 61.4   OR5x1 LVT, 75.2     13.8
other data points                                                       4.1
launch and capture clock                                                1.6
setup time and pessimism                                                -0.5
slack                            +142.6             +35.8               106.8
===============================  =================  ==================  =======

The new buffer's row adds its input wire (3.5 ps) to its cell delay (57.3 ps),
and its net (``net12019``) is 95.8 um long on M2 to M7 with 81 vias. Apart
from ``net5278``, every net on the path kept its pins, and only
``u_matcher._03390_`` got other wires (33.5 to 33.6 um, 35 to 37 vias).

Experiments
~~~~~~~~~~~

``make path-compare`` also times the ECO with 1.0's master put back on each of
the 2,535 cells, with 1.0's parasitics on the 58,810 nets whose pins did not
change (couplings to removed nets taken as ground), and with both:

=====================================  ============  ===========  ======  ==========
case, slack in ps                      design worst  grant worst  path 0  mean of 10
=====================================  ============  ===========  ======  ==========
1.0 (F3)                               +93.8         +110.0       +142.6  +167.0
ECO (E2)                               +35.8         +35.8        +35.8   +68.2
ECO, 1.0 masters                       +18.4         +18.4        +101.9  +98.5
ECO, 1.0 parasitics on unchanged nets  +36.1         +36.1        +36.1   +71.1
ECO, both                              +23.8         +23.8        +102.3  +101.3
=====================================  ============  ===========  ======  ==========

1.0's masters give back 66 of the 107 ps on the worst path, and the 41 ps left
are the repair buffer. The design's worst slack then falls to +18.4 ps because
paths of the change rely on the swaps to faster flavours. 1.0's parasitics
change the worst slack by +0.3 ps and the ten paths by +2.9 ps on average.
Clock arrivals at launch and capture moved by at most 2.3 ps on any of the ten
paths. Summed over the ten paths, the data delay grew by 170 ps at cells with
another master, by 735 ps at repair buffers that are new on the paths, and by
158 ps at cells of 1.0 whose nets got new loads.

The whole global route gave other wires to 1,583 nets of 1.0 whose pins did
not change (75,377 um before, 75,571 um after, and 86,062 against 88,271
vias). With the 1,867 nets of 1.0 whose pins changed, the 1,511 new nets and
the 829 removed ones, these are the 5,790 nets that the sign-off counts as
rerouted. The added wire length (534 to 561 mm) is mostly the new nets
(38.9 mm).

Repair trial
~~~~~~~~~~~~

We ran ``12_eco_repair`` to ``14_eco_fix`` again in a scratch build folder
from E2's ``11_eco_netlist`` database, at 4 threads, with copies of the
scripts that also print counts of resized cells. With the scripts otherwise as
they stand, the repair stage wrote the same timing report as E2's (same
checksum), and the counts above come from that run. The trial changed the copy
of ``eco_common.tcl`` in one place, so that ``restore_base_cells`` also puts
back 1.0's master on every 1.0 cell that the repair gave a slower flavour. The
trial's final DEF was extracted with the sign-off's via resistances and rules
(the same script gives E2's sign-off SPEF exactly, date aside) and timed with
``flow/path_compare.tcl``. The extraction script is a scratch file of the
trial and is not in the repository.

==============================================  ===========  ======================
figure                                          E2           trial
==============================================  ===========  ======================
cells of 1.0 resized                            2,535        1,119 (4 other sizes)
worst setup after the repair stage (estimate)   +4.2 ps      +13.1 ps
worst setup of the flow's own final timing      +16.5 ps     +40.2 ps
worst setup, sign-off extraction and timing     +35.8 ps     +60.2 ps
worst grant endpoint                            +35.8 ps     +75.9 ps
worst path of E2                                +35.8 ps     +86.2 ps
hold at FF, flow's own timing                   +8.7 ps      +8.7 ps
nets routed by the ECO route                    3,374        3,374
==============================================  ===========  ======================

A trial stage with the setup repair limited to a few cells at a time on
failing paths changed only 53 cells of 1.0, but left 79 endpoints failing by
up to 64 ps at the stage's estimate, because the change's own paths need the
buffers. Neither trial layout was signed off.

Next ECO
~~~~~~~~

1.1's layout stays as released, and the ECO stage scripts are unchanged. The
next ECO's stages should:

- put back 1.0's master on every cell of 1.0 that a repair made slower, as
  ``restore_base_cells`` already does for another width, and keep the swaps to
  faster flavours only where a failing path needs them;
- let the setup repair put a buffer on a net of 1.0 only to take the loads of
  the change, so that the loads of 1.0 stay where they are;
- after the repair stage, compare the slack of every endpoint of 1.0 at SS
  with 1.0's, and stop on a loss beyond an agreed margin, since the stages
  check places and widths but no slack of 1.0;
- route only the touched nets once the incremental global route keeps the
  wires of cells that only swapped threshold voltage. Here the whole route
  cost 0.3 ps, so this is for the count of rerouted nets, not for timing.

Liberty models against 1.0's
----------------------------

``make handoff`` now compares the ECO's Liberty models with 1.0's at each
corner (``make handoff-compare``, ``tests/views/compare_liberty.py``). Pins and
arcs must be the same, and every table's largest change is listed in
``build/rsch_pause/handoff/work/compare/liberty_CORNER.txt``. On the views of
the E2 layout against those of R1's, both corners pass::

    PASS pins                 235 pins in each model
    PASS arcs                 468 arcs in each model, by pin, related pin, type, sense and condition
    summary: 235 pins, 468 arcs, 460 arcs changed; delay +37.77/-3.80 ps, transition +0.37/-0.97 ps, constraint +67.89/-12.60 ps
    capacitance: 18 pins with a changed capacitance, largest scan_en +8.0374 fF

That is the slow model. The fast one gives delay +17.31/-1.85 ps and constraint
+14.92/-5.71 ps. The largest changes are the ``clk`` minimum period (1,026.6 to
1,094.5 ps at SS, the setup margin above), the clock-to-output of
``scan_out[8]`` (+37.8 ps, since chain 8 now ends on a flop of the change), and
input constraints of ``cr_queue[2]`` to ``cr_queue[4]`` and ``scan_in[11]`` (up
to 16.5 ps). ``scan_en``'s pin capacitance rose from 0.72 to 8.76 fF, because
the repair placed two slew buffers on its port net. The integration notes list
these changes. On a copy of the slow model without the setup arc of
``reg_write`` and with ``scan_en`` renamed, ``make handoff-compare-bad`` sees
the comparison fail with those three faults named. Arcs whose table index moved
(374 of 468) are compared at the points that both indexes share, by linear
interpolation.

Damaged copies in CI
--------------------

``make eco-faults`` copies the patched RTL once for each patch in
``eco/faults``, and once as release 1.0's RTL, and runs the pause run on each
in the simulator. It fails unless every damaged copy ends in the bench's own
failure and the copy as patched passes. CI runs it after the ECO's checks. A
harmless patch (a comment changed) was added for a trial, and the target failed
on it with "the pause run passed or reached no verdict".

Not checked
-----------

- ``make eco-faults`` runs each damaged copy once, at 1.111 ns with seed 1, in
  the simulator and not in Verilator.
- The path comparison covers setup at SS in mode func only; hold and the other
  corners were not compared path by path.
- The repair trial ran only to the flow's own checks and the timing above; it
  had no sign-off, equivalence or frozen check.
