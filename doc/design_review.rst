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
M1     ages saturate at 255 and ties went by the slot's pointer,    high      two saturated ages keep the order in which they   ``test=fairness`` (latency run)
       so a bank free every 24 slots always started from one                  reached 255
       queue and 13 of 24 queues were never served
M2     a bundle could wait behind the reads of three older bundles  high      two activates of one group at least               window rule in every bench run,
       of its group, so a held bank's last read came after                    4 x ``T_CCD_L`` apart                             ``test=hold_window``, ``make window-test``
       4 + ``T_RCD`` + 8 x ``T_CCD_L`` (35 cycles against 33)
M3     the core reset, asserted asynchronously, reached the         medium    the access strobe is built from flops only        ``make reset-reach``
       enable of the register port's acknowledge and read data,
       which no reset clears
=====  ===========================================================  ========  ================================================  ===========================================
