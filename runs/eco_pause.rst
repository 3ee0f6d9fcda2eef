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
again neighbours whose wires it has to shift. Every resized 1.0 cell is a swap
of threshold voltage in place.

Worst paths of E2::

    setup/func/SS  0.03579 ns, u_matcher.matched_prev[8]$_SDFFE_PP0P_/QN to u_matcher.g_bank[7].u_grant.grant_queue[3]$_SDFF_PP0_/D
    hold/func/FF   0.008782 ns, scan_in[16] to u_regport.wdata_in[8]$_SDFF_PP0_/SI
    hold/shift/FF  0.008782 ns, scan_in[16] to u_regport.wdata_in[8]$_SDFF_PP0_/SI

The worst setup path moved from the scoreboard (1.0, +93.8 ps) to the matcher.
It carries no ECO cell, and the margin that the matcher's paths lost was not
traced further.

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

R2 ran on a clean checkout of commit 1bde060 (tag v1.1) with an empty build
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

Not checked
-----------

- The Liberty models of the ECO's hand-off views were not compared arc by arc
  with 1.0's.
- Why the matcher's grant paths lost about 58 ps of setup margin was not
  traced to a cause; the slack stays positive at every corner.
- The testbench's damaged RTL copies (``eco/faults``) were run once with seed
  1 and are not part of any automated run.
