Bowline-RSCH specification
==========================

Bowline-RSCH is the read scheduler for one HBM3 pseudo-channel of the packet
buffer chip, which carries 64 copies. It takes bundle read requests from the
queue manager, keeps them in sixteen per-bank request SRAMs, pairs queues with
free banks in a two-iteration request-grant-accept matcher every four-cycle
slot, sends each bundle's activate and reads to the memory controller, and
releases finished bundles to the queue manager in request order. It runs on the
900 MHz DFI clock ``clk`` (1.0 GHz in the speed grade, see Speed grades) and
is configured through a request/acknowledge port on the asynchronous 100 MHz
``reg_clk``. The ports, registers and the outcome
of every collision are in the interface note; this note says how the block
works inside, cycle by cycle, so that the reference model can follow it
exactly.

We build one flat level, ``rsch``, in ASAP7 with all 18 SRAMs placed in it.
There is no hardened partition, so flat timing is the level's own timing.

Units
-----

===================  =====================================  =======================================
unit                 modules                                job
===================  =====================================  =======================================
intake               ``rsch_intake``                        boundary registers, 4-entry FIFO,
                                                            sequence numbers, window and occupancy
                                                            checks, out-of-range drop
bank slices          ``rsch_bank_slice`` (16)               per (bank, queue) match head, match
                                                            count and occupancy; SRAM port
                                                            arbitration and its registers
weights              ``rsch_weight``                        credits, credit ages, turnaround mask,
                                                            queue precedence matrix, preference bits
matcher              ``rsch_matcher``, ``rsch_grant``       two grant and accept iterations
                     (16), ``rsch_accept`` (16)
bank timers          ``rsch_bank_timers``                   free flags from tRC, tRPRE, holds and
                                                            reservations
command builder      ``rsch_cmd_builder``                   reservations, activate selection with
                                                            tRRD and tFAW, bundles in flight, column
                                                            issue with tCCD_L
scoreboard           ``rsch_scoreboard``                    completion writes, release scan, sweep
register port        ``rsch_regport``, ``rsch_config``      reg_clk handshake and crossing,
                                                            configuration and status
wrappers             ``rsch_sram_req``, ``rsch_sram_sb``,   macros, ICG cell, synchronizers
                     ``rsch_clock_gate``, ``rsch_sync``,
                     ``rsch_reset_sync``
===================  =====================================  =======================================

Memories
--------

=======================  =====  ==================================================================
macro                    count  organization
=======================  =====  ==================================================================
``fakeram7_256x34``      16     one per bank; address {queue, slot}; entry {7'b0, row 15,
                                column 5, length 2, sequence 5}, sequence in bits 4:0
``fakeregfile_128x64``   2      macro = queue[0]; word = {queue[4:1], sequence[4:2]};
                                lane = sequence[1:0] at bits 16*lane+15 to 16*lane;
                                lane = {done, pointer 15}; ``wmask`` writes one lane
=======================  =====  ==================================================================

Every macro has registered inputs and outputs next to it: an input register
loads at the end of cycle t, the macro samples it at the end of t+1, and the
output register loads the read data at the end of t+2. The request SRAMs have
one port; the scoreboard SRAMs have a read and a write port, both on ``clk``.
``scan_mode`` holds every macro's enables low.

The kit's SRAM views are typical only, so timing through them carries a 10%
derate and every figure that rests on them is an estimate. The views give no
internal clock latency: we assume 100 ps at the slow corner and 50 ps at the
fast corner for both macro types, balance the clock tree so that pin arrival
plus this latency falls in the skew window, and mark skew figures that use it
as estimates. Power assumes 1.8 mW for each request SRAM and 2.5 mW for each
scoreboard SRAM at full rate.

Slot pipeline
-------------

A slot is four cycles, phases 0 to 3, counted from the first cycle after the
scoreboard sweep (phase 0 of slot 0, in which ``rq_ready`` first rises). Slot s
has a queue pointer ``s mod NUM_QUEUES`` and a bank pointer ``s mod 16``.

=====  =================================================================================
phase  stage
=====  =================================================================================
0      grant 1: each free bank picks the highest-ranked eligible queue
1      accept 1: each queue picks one of the banks that granted it
2      grant 2: each bank left unmatched picks among queues left unmatched
3      accept 2; at the end of the cycle every matched pair is applied
=====  =================================================================================

Eligibility. In the cycle of a grant, (bank b, queue q) is eligible when
bank b is free, the (b, q) match count is non-zero, the credit of q is
non-zero and q is below ``NUM_QUEUES``. Each grant reads these registers as
they stand in its own cycle.

Ranking. All banks rank the queues alike. In slot s, queue q has the effective
age A(q), which is 0 if q was matched in slot s-1 and otherwise its credit age
as it stood during slot s-1. q ranks above r when A(q) > A(r). When both are
255, the queue whose age reached 255 in the earlier slot ranks above, and two
that reached it in the same slot keep the order of the slot after it. Other
equal ages go by the queue pointer, q ranking above r when it comes first from
the pointer upward. Without the rule for saturated ages, a bank that goes free
in the same slot of every pointer cycle would always start from the same queue
and never serve those far from it. With it, a bank grants no other queue twice
while a queue waits there with credit, unpaused and matched at no bank. The
weight of (q, b) is A(q) less the penalty where ``ws_turn`` is set for the
group of b, floored at zero. Because the floor keeps the order by age and
ties go by age first, the penalty never changes the ranking at a bank. It acts
only at the accept.

Grant. The weight unit registers the precedence matrix of slot s at the end of
phase 3 of slot s-1, from the ages of that cycle and the queue pointer of slot
s. The matcher applies the override for queues matched in slot s-1 from its
own flops, so the matrix is never recomputed inside the loop. A grant is a
masked pick: queue q wins at bank b when it is eligible and ranks above every
other eligible queue.

Accept. Queue q receives a set G of granting banks. The accept is built once
per bank rather than once per queue: each bank's grant register also holds its
queue number and that queue's preference bit, so bank b sees the other banks
that granted the same queue and decides alone whether it is the one taken. The
rule below is unchanged, and this form costs about 500 cells against about
10,000 for one accept per queue. If its preference bit is
set (A(q) and the penalty are both non-zero) and G holds a bank whose group is
not turning, the accept picks among those banks; otherwise among all of G. The
pick is the first bank from the bank pointer upward. The turning mask of slot s
is the ``ws_`` boundary register as it stands in phase 3 of slot s-1, and the
penalty is the register's value in that cycle too.

Updates at the end of phase 3, for each matched (b, q):

- bank b gets a reservation for queue q and the slot that was the (b, q)
  match head at that moment; the match head advances and the match count
  falls by one;
- the credit of q falls by one and its age is cleared.

Each queue q that was not matched gains one age step (saturating at 255) if its
credit is non-zero and any bank holds a match count for it. Otherwise its age is
kept. Credits from ``cr_`` are added in the cycle after the pin cycle and
saturate at 255. A match and an addition in one cycle both apply.

Disabling the scheduler (``CONTROL.enable`` low) clears every free flag, so no
new pair is matched. Reservations already made are still served, so the block
becomes idle.

Intake
------

=====  ==============================================================================
cycle  step
=====  ==============================================================================
t      ``rq_valid`` and ``rq_ready`` high: the request loads the input register
t+1    the input register is pushed into the 4-entry FIFO
h      the FIFO head is examined (h >= t+2)
h+1    the bank slice's write buffer holds the entry
w      no builder read on this bank: the SRAM input register loads the write (w >= h+1)
w+1    the SRAM samples the write; at the end of w+1 the match count rises by one
=====  ==============================================================================

In cycle h a head whose queue is out of range is popped and dropped. A head for
(b, q) is allocated when the occupancy of (b, q) is below 8, the window of q
is below 32 and the write buffer of bank b is empty. It then takes the slot
``(match head + match count) mod 8``, plus one when the SRAM samples a write of
the same (b, q) in cycle h (that count rises only at the end of h), and the
sequence number of q, and the occupancy and the window of q rise at the end of
h. Otherwise the head waits. Occupancy counts the match count, the reservation
of (b, q) while it is unread, and a write of (b, q) that is not yet counted.
``rq_ready`` is a register, high in a cycle when the core is ready and the input
register and FIFO together hold at most two requests.

The two counts of R14 stand apart: the match count of (b, q) falls at the
match, while the occupancy falls only when the builder reads the slot. A new
request therefore never overwrites a reserved entry that is still unread.

Command builder and bank timers
-------------------------------

A bank is free in cycle t when the scheduler is enabled, the bank holds no
reservation and no bundle between selection and its last read, the bank's hold
register is clear, t is at least its last activate plus the ``T_RC`` in force
at that activate, and t is at least its last auto-precharge read plus the
``T_RPRE`` in force at that read (all at the ports).

Selection in cycle t picks one reservation whose activate, leaving at t+4,
keeps ``T_RRD_S``, ``T_RRD_L``, ``T_FAW`` and the four-cycle rule against the
activates already sent or selected. Two activates of one group are also at
least 4 x ``T_CCD_L`` cycles apart (``T_CCD_L`` taken as at least 1), the time
that a bundle's reads take in its group. The bank must not be held,
``cp_act_hold``'s register must be clear, and fewer than 8 bundles may be
between selection and last read. A group therefore never takes bundles faster
than it can read them, and each bundle's last read comes at most
``T_RCD + 8 x T_CCD_L`` cycles after its activate (each taken as at least 1),
the read window that the controller allows for a held bank. The bundle two
before it in the same group was activated at least 8 x ``T_CCD_L`` earlier, so
its window has closed by the time this one's reads may start, and the bundle
waits behind the reads of one other bundle of its group at most. The builder's
random test (``make window-test``) checks the window over the whole range of
every timing register.

Among the legal reservations the selection takes the oldest whose group
differs from the last selected activate's (none after a core reset), and else
the oldest. Age is by match slot, then by bank number.

=====  ==============================================================================
cycle  step
=====  ==============================================================================
t      selection; the bank slice's SRAM input register loads the read of {queue, slot}
       and the (b, q) occupancy falls at the end of t
t+1    the SRAM samples the read
t+2    the output register loads the entry
t+3    the activate register loads, and the bundle enters the flight table
t+4    ``cmd_act_`` at the port
=====  ==============================================================================

Column issue in cycle u loads the read register for the port in u+1. It takes
the oldest bundle in the flight table (in activate order) whose activate is at
least ``T_RCD`` before u+1 and whose group had no read within ``T_CCD_L`` before
u+1. Read k of a bundle goes to ``column + k``; the last has
``cmd_rd_autopre`` set and leaves the flight table.

Successive four-read bundles in different groups interleave: with activates at
0, 4, 8 and 12, reads go out at R, R+2, R+4, R+6 for the first bundle and
R+5, R+7, R+9, R+11 for the second, and the column bus stays full.

Latency from a bank going free (cycle F) to its activate, with no other
reservation waiting: the plan counted phase 0 at F+3 at the latest, the
matching applied at the end of F+6, selection in F+7 and the activate at the
port in F+11, which is 11 of the 12 cycles allowed, with no spare stage.
Because each grant reads the free flags in its own cycle, a bank that goes
free in phase 1 or 2 is taken by the second grant of the same slot, so the
worst case is a bank going free in phase 3: matching applied at the end of
F+4, selection in F+5 and the activate at the port in F+9. The latency run
measures 9.

Scoreboard
----------

=====  ==============================================================================
cycle  step
=====  ==============================================================================
c      ``cp_valid`` high: the completion loads the boundary register
c+1    window check; a valid completion loads the write register and marks the queue
c+2    the macro writes {done, pointer} into one lane
=====  ==============================================================================

The done bit holds the parity of the lap: a completion writes the inverse of bit
5 of its 6-bit position (release count plus the distance from the release head),
so release never has to clear a done bit and the write port serves completions
alone. The sweep writes zero to every word of both macros in the 128 cycles after
a core reset.

Release scan, one queue a cycle:

=====  ==============================================================================
cycle  step
=====  ==============================================================================
x      pick the first marked queue from a rotating pointer, skipping queues still in
       the scan pipeline and the queue of a completion that passes its window check in
       cycle x (its write reaches the macro at the same edge as this read); the read
       register loads the head word and the mark is cleared
x+1    the macro samples the read
x+2    the output register loads the word
x+3    if the head lane's done bit equals the lap's value, the release register loads
       and the queue's release count rises; the queue is marked again
x+4    ``rl_`` at the port
=====  ==============================================================================

A completion marks its queue at the end of c+1, so a completion that lands
after the read is seen on a later scan. The rotating pointer starts just above
the last queue picked (queue 0 after reset) and moves only when a queue is
picked. A queue is marked again after a release or by a new completion, not
when its head is found not done. A lone completion for the head of a queue
reaches ``rl_`` six cycles after its ``cp_`` cycle. Releases of one queue come at most one
in four cycles.

Clocks, resets and modes
------------------------

``clk`` enters at the south edge and ``reg_clk`` at the west edge. They are
asynchronous. ``reg_req`` crosses into ``clk`` through ``rsch_sync``; address,
direction and write data are held by the protocol and sampled once the
synchronized request is seen. The acknowledge crosses back the same way, and
the read data is sampled on the ``reg_clk`` side once the synchronized
acknowledge is seen. Each crossing is bounded by ``set_max_delay
-ignore_clock_latency`` at one period of the destination clock, with
``set_false_path -hold``.

Each domain has its own reset port and ``rsch_reset_sync``. Every other flop
resets synchronously, so every other flop can be a scan flop. ``rsch_clock_gate``
ORs its domain's synchronized reset into the enable, so gated flops see clock
edges in reset. The core-side acknowledge and read data clear only once the
synchronized request is low (R11), and the request synchronizer has no reset.

Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``scan_mode`` are
1, both clocks run at 100 MHz, and ``scan_mode`` holds every SRAM's enables low.
Every flop but the synchronizer and reset-synchronizer stages is a scan flop. The
``reg_clk`` flops form chain 16, and the ``clk`` flops sixteen balanced chains.

Port budgets
------------

Every functional port has one register next to its pins, so each budget below
is one wire and one flop stage. The figures are what is left of the 1,111 ps
period after the external delay, before the 35 ps setup uncertainty.

=================  ============  =========  =====================================
group              external      inside     what sits inside
=================  ============  =========  =====================================
``rq_ cr_``        in 610 ps     501 ps     pin to boundary register
``rl_ rq_ready``   out 555 ps    556 ps     clock to output of the port register
``cmd_``           out 390 ps    721 ps     clock to output of the command register
``cp_``            in 445 ps     666 ps     pin to boundary register
``ws_``            in 500 ps     611 ps     pin to boundary register
``reg_``           4.0 ns        6.0 ns     on ``reg_clk``, 10 ns period
=================  ============  =========  =====================================

Port budgets count from the mean clock arrival at the registers, so they stay
right once the tree is built and the constraints are read again after it.

Floorplan
---------

The outline is a rectangle of 1.6:1 with the long edges north and south. The
first synthesis at 24 queues gave 6,656 um2 of standard cells and 6,398 um2 of
macros (Liberty areas; 6,563 um2 by their LEF outlines). Scan flops add about
0.07 um2 each over 7,061 flops, and taps about 150 um2, so cells, taps and
macros come to about 13,850 um2. At 48% that asks for a core of 28,860 um2,
which we round to whole sites and rows:

===============  ========================  ===========================
item             size                      reason
===============  ========================  ===========================
die              217.73 x 136.08 um        1.600:1
core             215.57 x 133.92 um        3,992 sites, 496 rows
core margin      1.08 um                   20 sites, 4 rows
request rows     42 um each                the macros' height
middle band      about 50 um               matcher, weights, builder
request channel  22 um                     two bank slices
west zone        14 um                     register port and scan
===============  ========================  ===========================

Banks 0 to 7 lie along the north edge and banks 8 to 15 along the south edge,
so each row holds two whole bank groups. A row is four facing pairs, the west
macro mirrored (MY) and the east one in R0, so both pin edges face the channel
between them. A bank slice came out at about 570 um2 of cells, well above the
plan's estimate, so a channel holds only part of its two slices and the rest
sit in the middle band next to it. The scoreboard pair faces across its own
20 um channel at the east end of the middle band. The intake settles at the
east end near the scoreboard, so the ``rq_`` pins lie over the east half of
the north edge, next to the ``rl_`` pins. Macro pins lie on the M4 tracks, so
a macro's y is a multiple of 0.048 um.

Signal and clock routing uses M2 to M7, with every third M7 track kept free
over the whole block for the top level's buses. M8 and M9 carry power only.

Power grid and bumps
--------------------

The grid has M1 and M2 rails, strap pairs on M5 (over the SRAMs at a closer
pitch, on the macros' M4 supply pins) and M6, and M8 and M9 straps of 1.6 um,
each M8 strap over an M6 strap. Each M6 to M8 stack needs only a small M7
landing pad, placed on a free M7 track.

The block is fed on M9 from the chip's bump pads over it. VDD and VSS bumps
form two square arrays of 50 um pitch, offset from each other by 25 um in x and
in y, so bumps of one net are 50 um apart. Each pad is a 16 um square. The
block's south-west die corner lies on a VSS bump site: VDD bumps are at
(25 + 50i, 25 + 50j) um and VSS bumps at (50i, 50j) um in block coordinates.
M9 straps alternate VSS and VDD every 4 um, so two straps of each net run under
every pad, and a pad feeds its net at points every 2 um along those straps.
The static drop must stay within 3% of the supply on each rail. As the block is
the only level, the whole 3% is its own.

Clocking
--------

``clk`` enters at the south edge and feeds one tree. The SRAM clock pins are
taken off the macro tree and hung on the register tree so that, with the
assumed internal latency, they arrive with the flops. Targets are a skew of
80 ps across all flops and SRAM clock pins, counting the internal latency, and
an insertion delay of 350 ps. Skew figures that use the assumed latency are
estimates.

The SRAM views state no internal latency, so timing takes their setup and
hold at the clock pin, which the tree places ahead of the flops. A macro that
really samples its inputs the assumed latency after its pin would see less
hold than that. The constraints therefore add 50 ps of hold uncertainty at
every SRAM clock pin, the fast corner's latency, and the flow repairs hold into
the macros against it. Uncertainty set at a pin takes the place of its clock's
for setup too, so the constraints give these pins the same 60 ps for both
checks, and setup into the macros carries 25 ps more than the clock's 35 ps.
At the slow corner the remaining 50 ps is checked by
the SRAM path report (``make sram-paths``), which fails when the late
allowance of either SRAM type does not cover the assumed latency. ``reg_clk`` enters at the west edge and feeds its own small tree.

Engineering changes
-------------------

Late timing or electrical fixes are made by the ECO stage (``make eco``) on the
routed database, never by rerunning the flow with other settings. Its inputs
are the flow's final database and the committed scripts and constraints only.
It extracts that database itself at the start of every round and never reads
the parasitics of a sign-off run, so one commit always gives one ECO database.
The ECO writes its own database (``10_eco``) and the same hand-off views as the
final stage, which the sign-off and the hand-off then read.

Queue pause ECO (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the queue pause registers (see the interface note, Pausing a
queue). The change lives in ``eco/``: a patch each for the RTL, the reference
model and the testbench, which ``make eco-src`` applies to a copy of the
sources in the build folder of 1.1 (the ECO build, ``rsch_pause``) and refuses
on any reject, offset or fuzz. Every build of 1.1's function takes that copy.

The RTL change is small. ``rsch_config`` holds the two registers on the
settings clock gate, ``rsch_weight`` copies them into 24 slot registers on the
slot clock gate and masks ``credit_ok`` with them towards the matcher, and the
credit age increment also waits for the pause bit. The matcher itself is
unchanged.

Release 1.1 is laid out from the copy with 1.0's flow, constraints and
settings, in 1.0's outline, pins, pin order and power layers
(``make pause-final``), so that it drops into 1.0's slot. Its own settings file
only copies 1.0's pins, and its sign-off configuration freezes the rest
against 1.0's routed DEF. The outline cannot grow and 1.1's cells take more
area than 1.0's, so the floorplan check holds 1.1's routed utilization to 52%,
one point above 1.0's bound of 51%. Its stages were once an ECO on 1.0's
routed database, whose method and targets the ECO's run record gives.

1.0 has no spare cells, so any functional change of 1.0 or 1.1 is an
all-layer ECO: new cells need base layers, and the sweep frees others. The
1.0 GHz grade carries spare cells from A0 on, and its changes are made in metal
only (see Spare cells).

Speed grades
------------

The 1.0 GHz grade (``rsch_1g``) is release 1.1's function laid out anew at a
1,000 ps ``clk`` in release 1.0's outline, pins, pin order and power layers.
It runs the same flow scripts as 1.0 on its own build folder, with its own
constraints and a settings file that holds only what differs from 1.0's.

Clock and port budgets
~~~~~~~~~~~~~~~~~~~~~~

The grade's ``clk`` has a period of 1,000 ps. The 5% on-chip variation
derate (10% on the SRAMs), the 35 ps setup uncertainty and the 10 ps hold
uncertainty are those of 900 MHz. ``reg_clk`` and both clocks in mode
``shift`` stay at 10 ns.

The queue manager, the memory controller and the write scheduler run on the
same DFI clock as the block. At either speed they keep the same share of their
cycle for their own logic and for the wire to the block, so the delay outside
the block is the same fraction of the period. Every core port budget is
therefore the 900 MHz budget scaled by 1.000/1.111 and rounded to the
picosecond. The ``reg_`` port is on its own 10 ns clock and keeps its budget.
As in Port budgets, inside is what is left of the period after the external
delay, before the setup uncertainty.

=================  =========  ================  ==============  ================  ==============
group              direction  external 900 MHz  inside 900 MHz  external 1.0 GHz  inside 1.0 GHz
=================  =========  ================  ==============  ================  ==============
``rq_ cr_``        in         610 ps            501 ps          549 ps            451 ps
``rl_ rq_ready``   out        555 ps            556 ps          500 ps            500 ps
``cmd_``           out        390 ps            721 ps          351 ps            649 ps
``cp_``            in         445 ps            666 ps          401 ps            599 ps
``ws_``            in         500 ps            611 ps          450 ps            550 ps
``reg_``           in, out    4.0 ns            6.0 ns          4.0 ns            6.0 ns
=================  =========  ================  ==============  ================  ==============

The ``rst_n`` pin and the register port's crossing into ``clk`` are bounded at
one ``clk`` period, and tighten to 1,000 ps with it.

Bank timing at each grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The block counts bank timing in ``clk`` cycles (see the interface note,
Command timing and Registers), so one register value stands for a shorter
time at 1.0 GHz than at 900 MHz. Full rate is one four-read bundle in every
four-cycle slot. Besides successive bundles in different bank groups, it needs
the registers within these bounds:

=============  =================  ==========  ==========
register       at most, cycles    900 MHz     1.0 GHz
=============  =================  ==========  ==========
``T_RRD_S``    4                  4.44 ns     4.00 ns
``T_RRD_L``    4                  4.44 ns     4.00 ns
``T_FAW``      16                 17.8 ns     16.0 ns
``T_CCD_L``    2                  2.22 ns     2.00 ns
=============  =================  ==========  ==========

A read moves one burst of 32 bytes, and a bundle 128 bytes. Full rate is
therefore 128 bytes every four cycles, which is 28.8 GB/s at 900 MHz and
32.0 GB/s at 1.0 GHz.

When the memory needs more cycles than these bounds, the activates set the
pace. With ``T_FAW`` at F cycles above 16, an activate and the fourth before
it are at least F cycles apart, and the block issues at most four activates in
F cycles. A ``T_RRD`` above 4 cycles spaces successive activates by ``T_RRD``
instead of the slot's 4 cycles. For four-read bundles the throughput is then at
most::

    throughput = full rate x min(1, 4 / T_RRD, 16 / T_FAW)

Here ``T_RRD`` is ``T_RRD_S`` for successive activates in different groups,
which the builder prefers, and ``T_RRD_L`` when the waiting reservations leave
it only one group. A ``T_CCD_L`` above 2 is not covered by the formula,
because its cost depends on how many bank groups have bundles in flight at
once.

For example, 16 cycles at 900 MHz are 17.8 ns. A memory whose tFAW takes
all of that time needs 18 cycles at 1.0 GHz, since a time converts to cycles
by rounding up. The grade then gives at most 32.0 x 16 / 18 = 28.4 GB/s. That
is below the throughput goals of both grades (28.8 GB/s at 900 MHz and
32.0 GB/s at 1.0 GHz), and below what the 900 MHz grade gives with the same
memory.

The grade's figure of 32.0 GB/s holds with ``T_FAW`` programmed to 16 cycles
(16.0 ns), which is what the testbench programs. The project holds no data on
the memory device, so its tFAW, tRRD and tCCD_L at the grade's 8.0 Gb/s pin
rate are for the chip to confirm.

Timing defaults of revision A1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A1 of the grade (``rsch_1g_a1``) resets the seven timing registers
to release 1.0's times at 1.000 ns, each rounded up to whole cycles (the
interface note, Registers, gives both sets). Nothing else in the function
changes. Its patches are kept in ``grades/a1/``, and ``make a1-src`` applies
them on top of the grade's sources in a copy of their own.

At A1's defaults the formula above gives 32.0 x 16 / 17 = 30.1 GB/s, paced by
``T_FAW``. ``T_RRD_S`` of 3 lies within its bound. Two defaults lie outside
the full-rate bounds:

- ``T_RRD_L`` of 5 is above 4. It applies only when the waiting reservations
  leave the builder a single group, and four-read bundles in one group are
  then spaced by their reads, one bundle every 12 cycles at most at
  ``T_CCD_L`` of 3 (10.7 GB/s), and one in 14 cycles (9.1 GB/s) at A1's
  ``T_RC`` of 48. The formula's 4 / 5 (25.6 GB/s) does not bind for them.
- ``T_CCD_L`` of 3 is above 2. A group then takes at most one read in three
  cycles, so the column bus stays full only while bundles of three or more
  groups are reading at once. With two groups it carries at most two reads
  in three cycles (21.3 GB/s). This cost depends on the traffic and the
  formula leaves it out.

The defaults of 1.2 lie within every bound, but stand for shorter times than
1.0's. A1's keep 1.0's times and do not give the grade's full rate. In
either revision the grade's 32.0 GB/s needs the timing programmed, ``T_FAW``
to 16 cycles (16 ns) in particular.

The testbench writes all seven timing registers before it enables the
scheduler in every run that prints a figure (``workload``, ``latency`` and
``pause``), so none of its figures rests on the defaults. Two runs schedule
at the defaults after a core reset and check only function there. The
``core_reset`` run serves one request after its first core reset, and the
``reg_phase`` run sends 400 cycles of traffic after its last.

The reference model and the testbench take the defaults from the same
package constants as the RTL, so a wrong default would pass them. A1's
testbench patch therefore reads the seven registers back and compares them
with values written out in the bench. The ``core_reset`` run does so after
the power-on reset and after each of its two core resets, and the
``reg_reset`` run after the power-on reset and after a register port reset
alone. ``make a1-faults`` runs ``core_reset`` at 1.000 ns on seven damaged
copies, each with one bit of one default flipped, and on the grade's sources
without A1's RTL patch. Every one of them must fail and the patched sources
must pass.

SRAM power
~~~~~~~~~~

The requirements give 1.8 mW for each request SRAM and 2.5 mW for each
scoreboard SRAM at full rate of the 900 MHz clock (see Memories). Full rate at
1.0 GHz is 1.111 times higher, and power and IR drop analysis of the grade
take 2.0 mW for each request SRAM and 2.78 mW for each scoreboard SRAM. Results
that rest on these figures are estimates.

Routed utilization bound
~~~~~~~~~~~~~~~~~~~~~~~~

The bound is set from the grade's first synthesis at 1,000 ps, before its
first placement, and the floorplan check holds the routed grade to it.

==========================================  ==========  ==========================================
item                                        um2         source
==========================================  ==========  ==========================================
cells and macros at synthesis               13,121      Liberty areas, 52,767 cells, 7,109 flops
macros by their LEF outlines                +165        as for 1.0
scan flops                                  +498        about 0.07 um2 over each of 7,109 flops
taps                                        +150        as for 1.0
at the first placement                      13,934      48.3% of the 28,869 um2 core
repair allowance                            +1,450      1.7 times 1.0's growth of 849 um2
bound                                       15,384      53.3% of the core
==========================================  ==========  ==========================================

1.0 grew by 849 um2 from synthesis to routing, most of it hold buffers, the
clock tree and port buffers, with setup repair light because placement
already met the clock. At 1,000 ps the grade starts short of the clock on the
matcher's paths, so the setup repair up-sizes and buffers far more of them,
and the allowance is set at 1.7 times 1.0's growth, about a fifth of the
standard-cell area after scan. A routed grade above 53.3% is a finding of its
run record, not a reason to move the bound.

Spare cells
-----------

From A0 on, the grade's layout carries spare cells in its base layers, so that
a later fix can be made in metal only. 1.0 and 1.1 carry none and do not
change. The plan below is the grade's settings file (spare cells), and the
flow's spare step reads it.

Each group holds what a small metal fix in this design needs: the inverse or
the gating of a control bit, a reset value, a select, or one more register
stage. The library has no multiplexer, so an AOI22 with a spare inverter
serves as one.

============  =====  =====================================================
cell          count  use
============  =====  =====================================================
INVx1         4      polarity, and the select of the AOI22 multiplexer
NAND2x1       2      gating with an active-low term
NOR2x1        2      gating with an active-high term
AOI21x1       1      and-or terms
OAI21x1       1      or-and terms
AOI22x1       1      two-input multiplexer, inverted
XOR2x1        1      compare or parity
BUFx2         1      repeater on a longer rewired net
SDFHx1        1      one register bit, the design's own scan flop
TIEHIx1       1      a constant 1
TIELOx1       1      the group's tie, and a constant 0
============  =====  =====================================================

All cells are RVT. A group is 16 cells in one row, 110 sites (5.94 um) wide,
and 1.60 um2. Its cells stand side by side in the order of the table.

Placement
~~~~~~~~~

The spares are placed in the scan-stitch stage, after global placement and
ahead of the stitch. The standard-cell area is cut into bins of 21.6 um (80
rows) from the core's south-west corner. Each bin that holds placed logic gets
one group at its centre, and a bin whose cell area is above 1.5 times the mean
of those bins gets two, at its quarter points, so that dense logic has more
spares nearby. A group goes on the free row run nearest to its target within
its bin, clear of taps and the macros' halos, and is placed FIRM, so that the
legalizer places the logic around it. From a bin's centre no corner of the bin
lies more than 21.6 um away (Manhattan), and the hand-off's spare list gives
the largest distance from any placed cell to its nearest group.

The grid of the grade's global placement gives 147 bins at a 16.2 um pitch,
which is 236 um2 of spares, 2.9% of the grade's 8,014 um2 of standard cells.
That is above the 1 to 2% that a block of this kind carries, so the pitch is
21.6 um. At about 75 groups the spares take some 120 um2, 1.5% of the cell
area, and add about 0.42 points to the routed utilization, 51.45% on G4's
51.03%, against the grade's bound of 53.3%.

The flow placed 91 groups, more than estimated because more bins hold logic
and more are dense than the rough count gave. They take 146 um2, 1.8% of the
cell area, and the routed grade fills 51.28% of the core. The largest distance
from a placed cell to its nearest group is 21.2 um (run record Spare cells and
revision A1, runs A0-3 and G5).

Connections
~~~~~~~~~~~

- Every spare sits on the power grid through the flow's global connection.
- Every input, the flop's clock aside, is tied to its group's TIELO. Outputs
  stay open, and the TIEHI output too.
- The combinational spares, both ties and the tie nets are dont_touch.
- The flop's clock pin goes on ``clk`` before the clock tree, so the tree
  builder gives it the leaf nearest to it, and the spare list names that leaf.
  The flop is not dont_touch, because a dont_touch sink stops the tree builder.
- The flop has no reset pin, since no scan flop of the library has one and
  every reset of the design is synchronous. A metal change builds a reset
  into its D input with a spare NAND2 or NOR2 on the nearest net of the core
  reset tree.

Spare flops are on no scan chain: the stitch leaves them out by name, and the
floorplan and scan check lists each by name as a spare. Their scan input,
scan enable and data input are tied low. A spare flop that a metal change
brings into use stays off the chains, so its logic is not covered by scan.

The spare flops are sinks of the ``clk`` tree from the start, so bringing one
into use costs no skew and no clock wire, only the data wiring. In A0 they
cost the tree about one sink in a hundred.

The repairs have moved and resized dont_touch cells before, so every stage
from the scan stitch on holds each spare to the list that placed it before it
writes its database. A spare that is missing, moved, resized or wired other
than the list says stops the flow, and dont_touch and the FIRM status are set
again where a stage dropped them.

Metal revisions
~~~~~~~~~~~~~~~

A metal revision changes only the wiring of A0. It keeps every cell, its
place, size and name, and the fill, and it reroutes only the nets whose pins
change. Revision A1 is the first (see Timing defaults of revision A1).

The netlist change comes from the patched sources. They are synthesized with
the grade's settings, and the registers of both netlists are matched by their
RTL name without synthesis's suffix for kind and reset value
(``$_SDFFE_PP1P_``), which a new reset value changes. The stage stops unless
the registers are the same and differ in their reset values only. Random
simulation of both netlists over 8,192 patterns must then show that the
changed register inputs are exactly the D pins of the changed bits, and that
each new D is the old D with the new reset value applied:

- a bit that now resets to 1 takes ``old D or rst``,
- a bit that now resets to 0 takes ``old D and not rst``.

A1 changes 13 bits of ``rsch_config``. Each takes a spare two-input gate and
a spare inverter from the nearest group that has both, and a tap on the net of
the core reset tree nearest to that group. A tap carrying ``rst`` takes a
NOR2 and one carrying its inverse a NAND2. The D pin of the changed flop moves
to the new gate's output, and the old D net now drives the spare. No cell is
added, removed, moved or resized, and the flops keep A0's names.

Masks
~~~~~

A1 may change the masks of M1, V1, M2, V2, M3, V3 and M4, and no other.

- The nets that the change takes up were routed on M4 and below in A0, so
  their old wires lie on these masks, and the new wires must reach the
  spares' M1 pins through V1, whose enclosures are drawn on M1.
- A reset net is taken as a tap only if A0 routed it on M4 and below, since a
  tap is routed again whole. That keeps 234 of the tree's 451 nets.
- The changed nets are routed on M2 to M4. Every other net is held as special
  wiring in the routing session, so no other wire moves.

V4 and every layer above it stay as in A0: M5 and M6 with the power grid, M7
with its free tracks for the top level, and M8 and M9. The sign-off's frozen
table holds these masks, the base layers, the pins and the outline.

Rerouted nets
~~~~~~~~~~~~~

The netlist stage on A0 takes up 52 nets: the 26 new nets of the 13 bits, the
13 old D nets, which now end on a spare, 7 tie nets that lose the inputs of
the spares used, and 6 reset taps. The bound of ``nets_rerouted`` is 60, the
52 and an allowance of 8 for nets that the router has to take up again where
a pin has no access point. ``cells_added``, ``cells_removed``, ``cells_moved``
and ``cells_resized`` are bounded at 0.

Compact derivative
------------------

The chip carries 64 copies of this block, so we lay release 1.1's function
out again in a smaller outline for the next chip. The derivative
(``rsch_compact``) is release 1.1's RTL (1.0's with the ``eco/`` patches) at
a 1,111 ps ``clk``, with 1.0's constraints, ports, pin order and power layers.
It runs 1.0's flow scripts on its own build folder with a settings file that
holds only what differs from 1.0's, and it carries spare cells from its first
layout. Its die may take at most 85% of the block's 29,628 um2, which is
25,184 um2.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The first synthesis of the derivative's sources at 1,111 ps gave 53,758 cells,
7,109 of them flops, and 13,096 um2 by Liberty area, macros included. Before
the first placement this comes to:

==========================================  ==========  ==========================================
item                                        um2         source
==========================================  ==========  ==========================================
cells and macros at synthesis               13,096      Liberty areas
macros by their LEF outlines                +165        as for 1.0
scan flops                                  +498        about 0.07 um2 over each of 7,109 flops
taps                                        +136        4,646 taps in the derivative's rows
spare cells                                 +90         about 56 groups of 1.60 um2 (Spare cells below)
at the first placement                      13,985      57.1% of the 24,480 um2 core
repair allowance                            +1,190      1.4 times 1.0's growth of 849 um2
bound                                       15,175      62.0% of the core
==========================================  ==========  ==========================================

The clock and constraints are 1.0's, and 1.0 grew by 849 um2 from synthesis to
routing, most of it hold buffers, the clock tree and port buffers. The
derivative's rows are fuller, so the legalizer finds room for a repair buffer
further from its driver and the repair needs more of them. The allowance is
therefore 1.4 times 1.0's growth, and the floorplan check holds the routed
derivative to 62.0% of its core.

The derivative does not keep the block's 48% start. At the area ceiling the
core is 24,480 um2, and 48% of it is 11,750 um2, less than the cells and
macros alone. The queue count is already at its floor of 24, so no smaller
netlist is to be had. We start at 57.1% and expect about 61% routed, and the
routing evidence for that is the derivative's global route against 1.1's
(Why this outline, below). The 900 MHz block and releases 1.0 to 1.3 keep
their 48% start, whose reason, the wire-bound matcher, still holds for them.

Outline
~~~~~~~

===============  ========================  ===================================
item             size                      reason
===============  ========================  ===================================
die              200.556 x 125.55 um       1.597:1, 25,179.8 um2
core             198.40 x 123.39 um        3,674 sites, 457 rows
core margin      1.08 um                   20 sites, 4 rows, as for 1.0
request rows     42 um each                the macros' height
middle band      39.36 um                  matcher, weights, builder
request channel  22 um                     as for 1.0
west zone        14 um                     register port and scan, as for 1.0
east strip       13.95 um                  scoreboard logic, between bank 7 and the scoreboard column
===============  ========================  ===================================

This is the largest die of whole sites and rows at 1.6:1 that the ceiling
allows. One more site column with the ratio kept exact would take 3,720
sites and 25,220 um2, over the ceiling. The die area is a goal of its own in
the derivative's sign-off configuration, between 25,179 and 25,180 um2.

Why this outline
~~~~~~~~~~~~~~~~

We read the global routes of 1.1's layout, which are 1.0's (the ECO
reroutes only its own nets), with ``make congestion-map`` on 1.0's
``7_global_route`` stage. The figures are routed tracks against the router's
derated capacity:

=================================  ======  ======  ======  ======  ======  ======
region of 1.0                      M2      M3      M4      M5      M6      M7
=================================  ======  ======  ======  ======  ======  ======
middle band, centre third          65.9%   62.3%   74.4%   57.6%   75.7%   32.0%
middle band, east third            34.5%   47.0%   51.0%   47.1%   51.8%   19.7%
middle band, west third            19.6%   33.4%   36.0%   26.5%   32.6%   5.3%
bank channels, busiest to least    13-5%   36-13%  27-11%  32-12%  28-6%   10-1%
over the request SRAMs             0-7%    0%      6-9%    5%      29-32%  1%
whole die                          18.7%   29.1%   27.9%   22.4%   27.1%   7.3%
=================================  ======  ======  ======  ======  ======  ======

Three things bind, and the smaller outline does this to each:

- The matcher's block in the centre of the middle band (x 86 to 130 um,
  y 43 to 97 um in 1.0) is the only hot place. Its horizontal layers are the
  fullest, M4 at 74% and M6 at 76%, 785 of its gcells are over 90% on M4, and
  the only 8 gcells of the die over capacity are on M2 there. The derivative's
  band is 39.36 um tall against 49.92, so its horizontal tracks fall by 21%.
  Its width falls by 8% too, which shortens the matcher's horizontal wires a
  little. At the same demand the centre's M4 and M6 would reach about 90%.
  M6 over the request rows is only 29 to 32% full, and the router can take
  horizontal wires there, over the SRAMs, where M4 is blocked. This is the
  reason that the band is not cut further.
- The bank channels keep their 22 um, and their busiest layer is M3 at 36%.
  They do not bind, and a narrower channel would push more of each slice out
  of it, so they stay as they are.
- The M7 reservation takes every third M7 track over the whole die, and M7 is
  7% full on what is left, 32% at most in any region. With 8% fewer M7 tracks
  it still has far more room than the layers below, and does not bind.

Since only the centre of the band is near its limit, we take the largest die
that the ceiling allows rather than a smaller one. A band 10% lower again
would bring the centre's M4 and M6 to 100% with no room over the SRAMs left
to relieve them, and the area saved would be some 1,200 um2 a copy.

The first placement and global route at this die (run K1 of the
derivative's run record) confirmed it, so the die did not move. The
centre third of the band reads M4 76.3% and M6 78.7%, against 74.4% and 75.7%
in 1.0, well under the 90% that the plan allowed for, because the shorter
band spreads the matcher's horizontal wires over M6 of the SRAM rows (32 to
41% full, against 29 to 32% in 1.0). M7 rises from 32.0% to 45.1% there. The
router left 11 gcell edges over its derated capacity after the repair, all
with free tracks, where 1.0 left 101.

Width and height
~~~~~~~~~~~~~~~~

1.0's arrangement needs 211 um of core width, against 198.40 um here. The
request rows keep their pairs and channels, because the bank slices already
overflow the 22 um channels into the middle band and a narrower channel
would push more of each slice away from its SRAM. The scoreboard pair leaves
the middle band instead and stands one macro over the other on the east
edge, both in R0 with their pins facing west to the scoreboard logic, the
even macro to the south near the completion pins and the odd one to the
north near the release pins. Completions still enter from the south-east and
releases leave to the north-east, as in 1.0, and the scoreboard logic sits
between the column and bank 7, in the strip and at the east end of the
middle band.

==============================  ==========  ==========================================
across the core (west to east)  um          note
==============================  ==========  ==========================================
west zone                       14.00       register port and scan pins, as for 1.0
four request pairs              160.24      2 x 8.93 + 22.00 per pair, 0.216 between pairs, on sites
east strip                      13.95       9.95 um of rows inside the macro halos
scoreboard column               8.36        pins 1.07 um clear of the nearest core M5 strap
east of the column              1.81        inside the column's halo, no rows
core width                      198.40      3,674 sites
==============================  ==========  ==========================================

The column stands 1.81 um short of the core's east edge. Flush with the edge,
a pair of core M5 straps ran 0.45 um west of its pin column, and the router
could not drop vias onto the pins (420 faults on M4 in run K1), so the
floorplan steps the column west until no core M5 strap lies within 1 um of
its pins.

==============================  ==========  ==========================================
up the core (south to north)    um          note
==============================  ==========  ==========================================
south request row               42.02       banks 8 to 15, y on the 0.048 um pin grid
middle band                     39.36       35.36 um of rows inside the halos
north request row               42.02       banks 0 to 7
core height                     123.39      457 rows
scoreboard column               67.44       two macros 0.24 um apart, centred on the core
==============================  ==========  ==========================================

Moving the register port and scan logic into the west end of the middle band
instead would free the 14 um west zone, but the scoreboard pair would then
need 36.72 um plus halos at the east end and still overrun the width by
about 0.4 um, and the scan pins would lie along the macros of banks 0 and 8.

Pins
~~~~

Every signal pin keeps 1.0's edge and order. The floorplan reads 1.0's routed
DEF, gathers the pins of each edge into runs (pins within 1 um of each other),
scales the centre of each run with its edge (0.9211 north and south, 0.9226
east and west) and snaps it to the pin layer's tracks, and each run keeps its
own spacing. The pins therefore stand over the same units as in 1.0, whose
order along each edge the derivative keeps, and ``clk`` enters at the south
edge. The derivative's sign-off configuration holds ports and pin order to
1.0's routed DEF.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid rules are 1.0's: M1 and M2 rails, M5 and M6 strap pairs (M5 closer
over the SRAMs), and M8 and M9 straps of 1.6 um. With the die 125.55 um tall
the north row of VDD pads at the block's own offset straddles the north edge
and feeds only part of its points, and the columns of the east edge lose a
strap. The derivative therefore has its own feed points, from the pads that
the chip's bump arrays put over its die at each offset of its lattice, and
the released builds keep theirs.

On the lattice the arrays stand at one of 25 offsets in y. ``make
ir-offsets`` analyses the static drop at each of them on a stage's database,
with the SRAMs at 1.8 and 2.5 mW and the cells at the default activity, or
with a sign-off's own power per instance. On the floorplan, before the first
placement, it placed the cells in memory only and gave:

==================  ===========  ===========  ========================================
offset in y         VDD          VSS          place of the worst VDD drop
==================  ===========  ===========  ========================================
0 um (own origin)   1.35%        0.92%        (195.3, 46.0) um, south scoreboard macro
40 um, the worst    1.35%        1.00%        the same
range over 25       1.30-1.35%   0.85-1.02%
==================  ===========  ===========  ========================================

VDD feeds range from 144 to 216 points with the offset, and VSS feeds the
same. The worst VDD drop is always over the south scoreboard macro, whose
column on the east edge lies 20 um east of the nearest column of VDD pads
(x = 175 um). With the SRAMs at the figures of their power models in a
sign-off (about 2.8 and 5.5 mW), the worst offset still passed at 2.92%. No
offset needs more straps, so the grid stays as 1.0's. The sign-off feeds the
derivative at the worst offset, 40 um, from its own copy of the feed points
(``make compact-sources``).

Placement on the chip
~~~~~~~~~~~~~~~~~~~~~

The integration notes place the released block at X multiples of 600 um and
Y multiples of 150 um, because its drop was analysed at one bump offset only.
On that lattice a copy 125.55 um tall still takes one 150 um step, so a cut in
height alone would free no chip area. The derivative's drop is analysed at
every bump offset that a finer lattice gives (Power grid and bumps, below),
and its lattice is:

- X a multiple of 600 um, as for the block, so that the bump offset in x stays
  0 and the free M7 tracks keep their phase,
- Y a multiple of 6 um, which keeps the east and west pins on the M4 tracks
  (a multiple of 0.048 um) and gives 25 bump offsets in y, 0 to 48 um in steps
  of 2 um.

We assume that the copies stand in columns, one over the other at the
smallest step of the lattice that holds a copy, with the columns on the 600 um
grid and the chip's other logic between them. A copy then takes its die width
times its step in a column:

==================  ================  ========  ===================  ==============
build               die               Y step    area in its column   64 copies
==================  ================  ========  ===================  ==============
block (1.0 to 1.3)  217.73 x 136.08   150 um    32,659 um2           2.090 mm2
derivative          200.56 x 125.55   126 um    25,270 um2           1.617 mm2
saving                                          7,389 um2            0.473 mm2
==================  ================  ========  ===================  ==============

The die alone saves 4,448 um2 a copy, 0.285 mm2 for 64. The rest comes from
the finer lattice, which wastes 0.45 um of height a copy against the block's
13.92 um. On the block's own lattice the derivative would save only its
17.17 um of width along each column, 0.165 mm2 for 64 copies.

Clock
~~~~~

The clock targets are the block's: 80 ps of skew across all flops and SRAM
clock pins with the assumed SRAM latency, 350 ps of insertion delay and hold
buffers under 10% of the cells. The tree spans 8% less width and height than
1.0's, so we expect a little less insertion than 1.0's. The SRAM clock pins
hang on the register tree as in 1.0. The scoreboard pair now stands at the
east edge, about 100 um from the clock pin at the south edge, against about
120 um in 1.0, so its arrival moves closer to the flops' mean.

Spare cells
~~~~~~~~~~~

The derivative carries the grade's spare group (see Spare cells) on the same
21.6 um grid, placed in the scan-stitch stage as in A0. The stage follows
global placement because the groups are given out by the logic's area, which
only a placement shows, and it comes before the stitch so that the chains
leave the spare flops out by name. Each group is placed FIRM and the
legalizer then places the logic around it.

A0 gives a group to every bin that holds any logic, so groups stand in bins
with a few stray cells. The derivative weighs each bin by its logic area
instead:

- a bin under a quarter of the mean cell area of the bins that hold logic gets
  no group,
- a bin over 1.5 times the mean gets two, one at the centroid of the cells of
  each of its west and east halves,
- every other bin gets one, at the centroid of its cells,
- a bin left without a group gets one after all where a corner of the outline
  of its cells lies more than 30 um from every other group's target.

The spare step then measures the largest distance from any logic cell to the
nearest group and stops the flow above 30 um. The hand-off's spare list
gives the same figure.

A0 lost 24.9 ps of setup against the run without spares, but the two runs were
compared only at placement, where timing differs from sign-off's by up to
40 ps within a class. For the derivative, one record run without spares
(``make compact-bare-final``) takes the same netlist and settings to the final
views, and the worst path of each class is compared point by point with the
sign-off's parasitics of both, so that the cost of the spares is measured.

On the layout of the present sources the flow places 61 groups, 58 by area
and 3 for the reach. The farthest logic cell lies 25.7 um from a group, and the
routed derivative fills 60.84% of its core (run U5). On release 1.4's layout
the spares cost 30.1 ps of setup against the run without them, through a
clock tree rebuilt around the spare flops and other choices of the repair,
while the cells on the worst paths moved 2.2 um at most on average (run record
of the compact derivative, runs K4 and N1). That record run was not made
again on the present sources.

Low-power derivative
--------------------

The next chip budgets each copy of the compact derivative by its standard
cells with the clock tree at the sign-off's workload, beside the SRAMs at the
assumed figures. The low-power derivative (``rsch_lp``) takes the compact
derivative's place with its standard cells drawing at most 80% of the compact
derivative's 7.614 mW, that is 6.09 mW, on the same workload. It is release
1.1's function at a 1,111 ps ``clk`` with 1.0's constraints, in the compact
derivative's outline, macro arrangement, pins, power grid, bump feeds,
placement lattice and spare plan, and it runs the same flow scripts on its own
build folder. Every target of the compact derivative holds.

The power check is fixed by the locked limits: the ``test=workload`` run of the
bench in the functional mode at the typical corner, the whole run of 6,964 ns,
and the assumed SRAM figures of 1.8 and 2.5 mW a macro. The cells are judged
alone, as ``power_mw - macro_power_mw``. A floor of 84.5 mW on
``macro_power_mw`` shows that every SRAM clock runs on every edge, since the
SRAM clock pins stay on the free-running tree (Clock).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-table`` splits the sign-off's instance power of a build's final
views by part, by unit, by clock gate and by level of the clock tree. It reads
the sign-off's power and activity tables and the final netlist, and it fails
on a missing file, a line it cannot read, a flop or gate without clock
activity and parts that do not add up to the total. On the compact
derivative's final views (the DEF of run K4) the 7.614 mW go as follows:

=====================================  =======  =======
part                                   cells    mW
=====================================  =======  =======
flops on the free-running clock        2,187    2.535
flops behind a clock gate              4,982    0.553
clock tree buffers                     677      2.802
clock gates                            244      0.121
hold buffers                           3,985    0.183
other logic                                     1.420
=====================================  =======  =======

The leakage of the standard cells is 0.05 mW, so the power is switching power,
and 5.5 mW of it is the clock. A flop on the free-running clock draws about
1.16 uW from its clock pin alone, against 0.11 uW behind a gate. The
free-running tree has 228 buffers and draws 2.456 mW, of which 1.388 mW are in
the 156 buffers of its last level, which drive the free-running flops. The
buffers below the gates draw 0.34 mW.

=====================  ========  ======  ===============  ===============
unit                   free      mW      edges that       gated flops,
                       flops             change output    share clocked
=====================  ========  ======  ===============  ===============
command builder        682       0.802   5.9%             none
scoreboard             308       0.403   12.2%            none
bank slices            336       0.356   1.2%             3,680, 1.4%
intake                 197       0.263   12.3%            144, 16.6%
weight unit            250       0.268   1.1%             567, 24.8%
bank timers            176       0.214   8.5%             none
matcher                88        0.111   4.4%             496, 50.2%
spare flops            60        0.065   0.0%             none
=====================  ========  ======  ===============  ===============

The matcher's 496 grant flops are clocked on half of the edges, in phases 0
and 2, while their outputs change on 0.7% of them: a bank that is not free
loads a zero grant over a zero grant. Their gates and the 61 buffers below
them draw 0.52 mW.

Measures
~~~~~~~~

The measures cut the clock where registers hold their value. Each one's
proof was chosen before its saving was estimated, and every gate below is
exact in every state, reachable or not: the gated register loads the value
it would have loaded without the gate on every edge that the gate passes, and
on the edges that it stops release 1.1's register would load its own value.
So each is proved against release 1.1's RTL with the clock gates read as the
enables of their flops. No measure lets a register hold a value that differs
from 1.1's, such as the command builder's reserved queue while its bank is
unreserved, so no measure needs a proof from reset.

=====  =========================================================  ========================  ==========
order  measure                                                    reason in the table       expected
=====  =========================================================  ========================  ==========
1      synthesis turns the enables of free-running registers      2,187 free-running flops  -0.5 mW
       into gates (about 600 bits in 114 gates of the command     at 2.535 mW
       builder, intake, scoreboard, matcher and register port)
2      the grant registers load only while the bank is free or    matcher's gated flops     -0.26 mW
       the grant is not clear (``01_grant_hold``)                 and tree at 50.2%
3      one gate a queue for the weight unit's credit and          weight unit, 216 of 250   -0.22 mW
       ``credit_ok``, open on the queue's match or credit return  free flops at 1.1%
       (``02_credit_gates``)
4      a gate for each bank slice's reserved queue and slot,      bank slices, 128 of 336   -0.13 mW
       open on the reservation (``03_reserve_gate``)              free flops at 1.2%
5      the bank timers' counters hold at zero                     bank timers, 112 of 176   -0.07 mW
       (``04_timer_hold``)                                        free flops
6      one gate for each of the command builder's two age         command builder, 148 of   -0.15 mW
       matrices, open on a new reservation or allocation          682 free flops
       (``05_age_enable``)
7      gates for the command builder's reserved queue and slot    979 free-running flops    -0.3 mW
       and for each flight entry's tag (``06_builder_gates``),    after 2 to 6, command
       and the slices' SRAM address loads only where it changes   builder 334, slices 208
       (``07_sram_address_hold``)
8      gates for the matcher's slot results, the weight unit's    711 free-running flops    -0.1 mW
       credit hits and the release counter, and holds on the      after 7, matcher 64,
       timers' precharge flags and the scoreboard's marks         weight 34
       (``08_result_gates``, ``09_idle_hold``,
       ``10_release_gate``)
9      the tree builder's own skew bound from 30 to 45 ps, so     free-running tree of the  -0.1 to
       that it stops buffering ahead of the gates to reach a      layout after 8, 143       -0.3 mW
       skew the 80 ps budget does not ask for                     single-fanout buffers
=====  =========================================================  ========================  ==========

Measure 1 is a setting of synthesis on release 1.1's sources. Registers behind
the RTL's own gates keep their multiplexers there, because a gate in series
with another pairs with no register of 1.1's RTL. Measure 9 is a setting of
the tree builder. Measures 2 to 8 are patches
in ``grades/lp/`` on 1.1's sources, applied to a copy in the derivative's
build folder, as A1 keeps its own. Release 1.0's and 1.1's RTL do not change.

The expected figures count the flops' clock power only. Each gate adds its
own power and a branch of the tree, and the tree builder balances the gated
branches against the free ones, so the tree may grow where the flops save.
Measures 7 to 9 were therefore planned from the power table of the layout
before them (Low-power derivative run record). Where synthesis keeps a
multiplexer for an enable written in the RTL (in a module with gates of its
own, or where it finds the enable late), the patch instantiates
``rsch_clock_gate`` instead.

Risks and their checks
~~~~~~~~~~~~~~~~~~~~~~

- A gate's enable is timed at the gate, whose clock comes earlier than the
  flops' by the tree below it. The grant, credit and reservation enables come
  from the matcher's late paths, so the class tables get a class for clock
  gate enables, and synthesis leaves out a gate whose enable it finds late.
  The grant-accept loop closed with about 36 ps at global route in the compact
  derivative.
- Scan shift must clock every flop. Each RTL gate takes ``scan_en`` as its
  test enable, and the scan swap gives ``scan_en`` to every gate that
  synthesis tied low. The scan shift run covers every chain on the final
  netlist.
- A flop with a synchronous reset must see clock edges during reset (design
  review R12). Every RTL gate is ``rsch_clock_gate``, which opens on reset, and
  synthesis takes the reset into the enables that it gates. The reset-X run on
  the RTL and the final netlist covers it.
- More and deeper gates move skew and insertion. The clock report holds them
  to 80 ps and 350 ps.
- New gates bring hold buffers on their enables, and their spares and ECO
  reach stay as the compact derivative's. The cell mix holds hold buffers under
  10%, and the spare step holds the reach to 30 um.
