Bowline-RSCH design review
==========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. A second reading of the plan added cases S1 to S5.
Each row gives the failing case, its severity, the fix now in the design and
the test or run that covers it. Runs are named by their testbench plusargs
(for example ``test=workload``); placed and routed runs by their record in
``runs/``.

First review
------------

=====  ===========================================================  ========  ================================================  ===========================================
id     failing case                                                 severity  fix                                               covered by
=====  ===========================================================  ========  ================================================  ===========================================
R1     a 2-bit length could not ask for four reads, and length 0    high      ``length`` is reads less one; the throughput      ``test=workload``, ``test=lengths``
       left a row open with no auto-precharge                                 figure counts read commands at 32 bytes
R2     the builder read {queue, head} after the match had           high      the reservation records the slot read at match    ``test=collide``
       advanced the head, so an entry was skipped                             time
R3     tRRD and tFAW judged when a bank went free, not when the     high      the builder checks them for the cycle the         command checker in every run,
       activate left                                                          activate leaves                                   ``test=timing``
R4     ranks a slot old let a queue win twice after its age         medium    queues matched in the last round rank as age 0    ``test=collide`` against the model
       was cleared                                                            by an override from flops
R5     age less penalty wrapped below zero                          medium    weight floored at zero; ties by age, then         ``test=collide``, ``test=holds``
                                                                              rotating priority
R6     a comparator-tree grant needed about 1.0 to 1.3 ns           high      one precedence matrix per slot, grant as a        placed timing, ``runs/``
                                                                              masked pick
R7     a 16-way accept on 12-bit keys plus updates missed the       high      preference-bit accept, updates decoded ahead      placed timing, ``runs/``
       cycle
R8     10 um macro channels could not hold two bank slices          high      20 um channels; outline from the measured area    first placement, ``runs/``
R9     the latency count left out the SRAM's own sampling edge      medium    11 of 12 cycles stated, no spare stage            ``test=latency``
R10    point feeds gave about 5.4% IR drop over the SRAM rows       medium    bump pads stated, feeds along the straps under    sign-off ir (first full pass)
                                                                              each pad, grid densest over the rows
R11    a core reset cut a register acknowledge to 1.1 ns            medium    core-side acknowledge and data clear only on      ``test=reg_phase``
                                                                              the synchronized request
R12    gated flops kept power-up values through reset               medium    the clock gate ORs reset into its enable          four-state reset run, gate-level runs
R13    open rows after a core reset in mid-traffic                  medium    the controller precharges at reset exit; the      ``test=core_reset``
                                                                              sweep exceeds tRP
R14    the intake could overwrite a reserved, unread slot           high      two counts per (bank, queue)                      ``test=full``
=====  ===========================================================  ========  ================================================  ===========================================

Second reading
--------------

=====  ===========================================================  ========  ================================================  ===========================================
id     failing case                                                 severity  fix                                               covered by
=====  ===========================================================  ========  ================================================  ===========================================
S1     credits taken out of request order could strand the head     high      a request is sent only when a credit already      queue-manager driver in every run;
       of a queue behind a release that never comes                           granted covers it (interface rule)                ``test=workload``
S2     four reads to one bank one cycle apart break tCCD_L          high      ``T_CCD_L`` register; column issue per bundle     command checker in every run,
                                                                              with interleave of two bundles, group             ``test=workload``, ``test=timing``
                                                                              preference at selection
S3     one completion per read would release a bundle before all    high      exactly one completion per bundle, after its      controller model in every run,
       its data is in, and corrupt a reused sequence                          last burst is in the buffer; strays dropped       ``test=range``
S4     the controller could not keep reads off a bank it uses for   high      ``cp_bank_hold`` and ``cp_act_hold`` inputs,      ``test=holds``
       writes or refresh                                                      with a stated limit of 4 cycles for activates
S5     credits sent just after a core reset vanished without        medium    a core reset voids credits; ``cr_`` is ignored    ``test=core_reset``
       notice                                                                 until ``rq_ready`` first rises
=====  ===========================================================  ========  ================================================  ===========================================

1.0 GHz grade
-------------

The plan for the 1.0 GHz grade's layout was read against its budgets of
timing, clock, area, throughput and CI time. Runs are named by their record
in ``runs/`` (1.0 GHz speed grade).

=====  ===========================================================  ========  ================================================  ===========================================
id     failing case                                                 severity  fix                                               covered by
=====  ===========================================================  ========  ================================================  ===========================================
G1     the starting gap was taken from 1.0's +93.8 ps, a            medium    the gap stated from both builds; classes          class tables at placement, after the
       scoreboard path, while the grade has 1.1's paths, about                include scoreboard, intake, command builder and   tree, at global route and at sign-off,
       75 to 93 ps short at 1,000 ps, and placed timing read 25 ps            the pause logic, read again after the tree        run G4; every class was positive
       kinder than sign-off
G2     clock work was bounded by the 80 ps skew, while the SRAM     medium    useful skew only for flop-to-flop paths, within   SRAM path analysis and clock report of
       branch can move later by only 16.9 / 19.2 ps before hold               the SRAM allowances and the insertion headroom;   run G4; no clock change was needed
       into the macros fails, and insertion has 10.5 ps left                  the tree stays as in 1.0
G3     a bound derived from the grade's own routed area passes at   medium    53.3% from the synthesized area at 1,000 ps       floorplan check of run G4 against 53.3%
       any area                                                               plus a 1,450 um2 repair allowance, committed
                                                                              before the first placement
G4     the plan allowed about 25 minutes of CI, where CI aims at    low       the 20-minute aim stands; the added step runs     run C4 took 27 min 12 s under load in
       20 and takes 18 min 41 s                                               the pause faults at 1,000 ps (about 20 s); CI's   sequence; run C8 took 10 min 25 s alone
                                                                              steps now run in four lanes side by side          in lanes, 12 steps passed
G5     32.0 GB/s holds only with T_FAW programmed as 16 cycles,     medium    the formula and its condition in the              specification, Speed grades; README row
       16 ns at 1.0 GHz; a memory that keeps 17.8 ns gives                    specification; the README and the run record
       28.4 GB/s                                                              give the figure with its condition
=====  ===========================================================  ========  ================================================  ===========================================

Spare cells and metal revision
------------------------------

The plan for spare cells in the grade (A0) and its first metal revision (A1)
was read against the flow and the change it has to carry. Runs are named by
their record in ``runs/`` (Spare cells and revision A1).

=====  ===========================================================  ========  ================================================  ===========================================
id     failing case                                                 severity  fix                                               covered by
=====  ===========================================================  ========  ================================================  ===========================================
M1     a changed reset value renames the flop                       high      A1 matches registers by their RTL name without    change finder of run V1: 13 bits, changed
       (``$_SDFFE_PP1P_``), so 1.1's cone finder would add 13                 the suffix, keeps A0's flops and names, and       sinks exactly their D pins; ``frozen`` of
       flops and sweep the old ones, and the change would no                  rebuilds only the changed bits' D inputs from     V1: 0 cells added, removed, moved or
       longer be metal only                                                   spares; a register that changes in any other      resized; ``equiv`` passed
                                                                              way stops the stage
M2     bench and model read the defaults from the package that      high      A1's bench patch compares the readback after      ``make a1-faults`` in CI (run C9): every
       the patch changes, so a wrong default and the unpatched                each reset with the seven values written out in   damaged copy and the grade's sources fail,
       sources both pass                                                      the bench; seven damaged copies and the           the patched sources pass
                                                                              unpatched sources must fail
M3     the scan stitch takes every scan flop, a tied spare flop     high      the stitch leaves spare flops out by name, their  run A0-3: 1,456 spares held after every
       would stop the flow, a ``dont_touch`` flop stops the tree,             clock pins stay on ``clk`` and they carry no      stage; floorplan and scan check of G5 names
       and repair has moved ``dont_touch`` cells                              ``dont_touch``; every stage after the spare       91 spare flops and fails without the plan
                                                                              step holds each spare to its list
M4     the ECO stages refill, legalize and route the whole design,  high      A1 routes only the changed nets in a session of   ``frozen`` and ``goals`` of run V1: base
       so kept masks, fill and a small rerouted-net count cannot              their own with every other net held as special    layers and V4 to M9 unchanged, 52 nets
       hold                                                                   wiring, splices their wiring back, and leaves     rerouted of at most 60
                                                                              placement and fill alone
M5     32.0 GB/s rests on ``T_FAW`` of 16 cycles, which A1's own    medium    the specification gives 30.1 GB/s at A1's         specification, Timing defaults of
       defaults call too fast                                                 defaults by its formula and the condition of      revision A1
                                                                              32.0 GB/s
=====  ===========================================================  ========  ================================================  ===========================================

Compact derivative
------------------

The plan that lays release 1.1's function out again at 900 MHz in at most 85%
of the block's die (``rsch_compact``), with spare cells, was read for faults
in ordinary operation, at limits and against its budgets. Runs are named by
their record in ``runs/`` (Compact derivative).

=====  ===========================================================  ========  ================================================  ===========================================
id     failing case                                                 severity  fix                                               covered by
=====  ===========================================================  ========  ================================================  ===========================================
C1     1.0's macro arrangement needs about 211 um of core width     high      the scoreboard pair stands one over the other on  first placement and global route of run
       against about 198 um at the ceiling                                    the east edge, pins west; the request rows keep   K1; the specification's width and height
                                                                              their pairs and 22 um channels                    budgets
C2     at the ceiling the derivative starts near 57% and cannot     high      the derivative states its own 57.1% start and     specification, Compact derivative; global
       keep the block's 48%                                                   62.0% routed bound with the routing evidence;     route of K1 against 1.0's; README row
                                                                              the block and releases 1.0 to 1.3 keep 48%
C3     the north row of VDD pads straddles the new north edge,      high      the derivative's own feed points at each of the   ``make ir-offsets`` at the floorplan (run
       over the densest load, and a VSS strap falls off the die               25 bump offsets of its lattice, analysed before   I1) and on the final views (run I2); the
                                                                              the first placement; the sign-off feeds the       sign-off's ``ir`` at the worst offset
                                                                              worst offset, 40 um
C4     the spares' cost cannot be seen at placement                 medium    one record run without spares (N1) goes to the    spares section of the run record: N1
                                                                              final views, and the worst path of each class is  against K4 at sign-off
                                                                              compared with the sign-off's parasitics
C5     on the chip's 600 x 150 um lattice a cut in height frees     medium    the derivative's lattice is 600 x 6 um, every     integration notes, Compact derivative;
       no chip area                                                           bump offset of it analysed; the saving is given   runs I1 and I2; README row
                                                                              on it with the arrangement it assumes
=====  ===========================================================  ========  ================================================  ===========================================

Low-power derivative
--------------------

The plan that lays release 1.1's function out again in the compact
derivative's outline with its standard cells drawing at most 80% of the
compact derivative's power on the workload (``rsch_lp``) was read for faults
in ordinary operation, at limits and mode changes and against its budgets.
Runs are named by their record in ``runs/`` (Low-power derivative).

=====  ===========================================================  ========  ================================================  ===========================================
id     failing case                                                 severity  fix                                               covered by
=====  ===========================================================  ========  ================================================  ===========================================
P1     with the power check's run, window, corner and SRAM figures  high      the locked limits set the workload, the mode,     ``signoff validate``: a configuration
       in the project's configuration, a short window or another              the typical corner and the SRAM figures, and      that sets ``power.workload`` again fails
       run reads the unchanged netlist near 5.9 mW, and the slow              hold ``workload_ns`` to the whole run; the        ("already set, to another value, by an
       corner about 81% of the typical figure                                 project's configuration adds only the feed        included file"); ``workload_ns`` of each
                                                                              points, and another run's power is measured       power check in the run record
                                                                              apart (``rsch_lp_other``)
P2     a total-power ceiling with an SRAM floor lets gated SRAM     high      the cells are judged alone by a formula on        the sign-off's power check on each
       clocks stand in for cell savings, or fails a correct                   ``power_mw - macro_power_mw``; the floor on       layout; the SRAM clock pins stay on the
       layout by microwatts                                                   ``macro_power_mw`` is set from the SRAM views     free-running tree (``macro_power_mw`` in
                                                                              at 84.5 mW, only to show every SRAM clock runs    the run record)
P3     a register-by-register proof against 1.1 refuses a gate      medium    each measure's proof is chosen before its         ``make lp-synth-equivalence`` in CI and
       that leaves an unread register with an older value                     saving; every measure taken is exact in every     on each layout; ``make lp-proof-bad``
                                                                              state and is proved against 1.1's RTL with        fails on a grant gate that is not exact
                                                                              gates read as enables; no measure that holds
                                                                              an unread value was taken
P4     six builds in sequence take about 4 h 10 min, over the       medium    the two derivatives are built and signed off      the release run's time in the run record
       stated time of ``make signoff``                                        side by side, and the bound is about 4 1/2 h
=====  ===========================================================  ========  ================================================  ===========================================
