RTL mend of ranking, read window and register port
==================================================

Three faults sat in the RTL that every build carries. We mended them in
release 1.0's sources, so that every build takes the mend through its
patches, and laid each build out anew. The rules are in the specification
(Slot pipeline, Ranking; Command builder and bank timers) and the interface
note (Where requests meet; Rules for the controller; Resets).

A queue passed over at a busy bank
----------------------------------

Ages saturate at 255, and equal ages were broken by the slot's queue pointer.
A bank that goes free in the same slot of every 24-slot pointer cycle then
always started from the same queue, and queues far from it were never served.
Two saturated ages now keep the order in which they reached 255: a flop per
queue holds whether its age was 255 when the order last loaded, and the stored
order bit of two such queues is kept. Otherwise ``{settled, age, pointer}``
is compared as before, which ranks a queue that saturated earlier above one
that has just saturated. What the ranking then promises a waiting queue is
stated in the specification (Slot pipeline, Ranking).

Reads of a held bank after the window
-------------------------------------

A controller raises a hold 4 cycles plus ``T_RCD + 8 x T_CCD_L`` ahead of its
need. The builder let eight bundles be in flight with no bound for a group, so
a bundle could wait behind the reads of three older bundles of its group. The
first mend bounded a group to two bundles in flight. The builder's own random
test (``make window-test``) then still found misses at ``T_CCD_L`` of 2 and 3
with short ``T_RCD``: three other groups reading in turn filled the column bus
while a group's two bundles waited. For example, at ``T_RCD`` 5 and
``T_CCD_L`` 3, the second bundle's last read came 31 cycles after its
activate, against 29. Two activates of one group are now at least
4 x ``T_CCD_L`` apart, the time a bundle's four reads take in its group, so a
group never takes bundles faster than it reads them. The bundle two before in
the same group is then activated 8 x ``T_CCD_L`` earlier and its window has
closed when the next one's reads may start, so the group bound added nothing
and was taken out.

The core reset into the register port's acknowledge
---------------------------------------------------

``acc_valid`` held ``~rst``, which the reset synchronizer sets asynchronously,
and it loads the acknowledge and the 16 read data flops, which no reset clears.
It is now built from flops only. An access taken at the first edge in reset is
served from the values held before it. ``make reset-reach`` lists the
startpoints of those 17 flops' inputs in a synthesized netlist and fails where
the core reset synchronizer is among them.

Checks before and after
-----------------------

==========================================  ===============================  ==============================
check                                       before the mend (bf53e76)        after
==========================================  ===============================  ==============================
bench ``fairness``, ``T_RC`` 88             queues 21 to 23 never granted    at most 23 grants to others,
                                            in 34 grants                     longest wait 2,275 cycles
bench ``fairness``, hold one slot in 24     queues 8 to 23 never granted     at most 23, longest wait
                                            in 29 grants                     4,578 cycles
bench ``hold_window``, 1.1's timing         read 35 cycles after the hold,   latest command 23 cycles
                                            window 33                        after the hold
bench ``hold_window``, A1's timing          46 cycles, window 43             28 cycles
``window-test`` focus, 1,000 episodes       3,272 misses                     none (2.37 million reads)
``window-test`` focus, group bound only     19 misses in 9,000 episodes      n/a
spacing by 3 x ``T_CCD_L`` (damaged copy)   n/a                              7 misses in 1,000 episodes
``window-test`` focus, seeds 41 to 46       n/a                              none in 36,000 episodes
                                                                             (85 million reads)
``window-test`` seeds 101 to 107, wide and  n/a                              none in 84,000 episodes
focus (run M11)                                                              (159 million reads)
``reset-reach`` on the synthesized netlist  FAIL, ``u_core_reset.rst``       PASS
==========================================  ===============================  ==============================

The bench lines are from ``tb/README.rst``, run in Verilator on both RTL
versions. The random test is not a proof: the window rests on it and on the
argument above, over the whole range of every timing register.

Area
----

=============================  ========  ========  ==================
1.0 at synthesis               cells     um2       routed utilization
=============================  ========  ========  ==================
before the mend                53,051    13,053.8  n/a
with the group bound (M1)      54,008    13,157.7  51.04% (bound 51%)
mend as kept                   53,199    13,076.0  50.88%
=============================  ========  ========  ==================

The first mend's weight logic came to 900 cells. Folding the kept order into
the comparator and dropping the group count brought it to 82 um2 less, and
1.0 back under its floorplan bound of 51%.

Release 1.1 laid out anew
-------------------------

We first ran the queue pause ECO on the routed database of 1.0 with the
group bound (run M2). Its cone finder copied 7,208 gates, where the change had needed 1,511
cells on the released 1.0, because synthesis had drawn the matcher
differently, and global route of the repair stage stopped at up to 392% of
capacity in the middle band. Since the mend changes every layer of 1.0 anyway,
1.1 is now a run of its own in 1.0's outline, pins and power layers, as the
grade is (``make pause-final``). The ECO's stages are kept in
``eco/eco_layout.mk``, which is not included.

Layouts and sign-off
--------------------

Every build ran its whole flow from the mended sources at 8 threads, two
builds side by side, in 5 to 12 minutes each. The whole sign-offs ran two side
by side at 6 or 7 jobs each. The first attempt at 1.1's was stopped by the
machine running out of memory while three layout jobs ran beside it, and was
run again.

=====  =====================  =========  =========  =======  ========  =======================
run    build                  setup ps   hold ps    IR VDD   cells mW  result
=====  =====================  =========  =========  =======  ========  =======================
M4     1.0                    +46.0      +9.2 FF    2.33%    7.29      SIGNOFF PASS, 28 checks
M5     1.1                    +30.0      +8.9 FF    2.33%    7.46      SIGNOFF PASS, 29 checks
M6     A0 at 1,000 ps         +40.9      +8.5 FF    2.58%    8.29      SIGNOFF PASS, 29 checks
M7     A1                     +40.9      +8.6 FF    2.58%    8.29      SIGNOFF PASS, 29 checks
M8     compact, 10_eco        +39.4      +12.0 FF   2.13%    7.67      SIGNOFF PASS, 29 checks
M9     low-power, 10_eco      +56.4      +12.1 FF   2.13%    6.01      SIGNOFF PASS, 29 checks
=====  =====================  =========  =========  =======  ========  =======================

Cells are the sign-off's power of the standard cells with the clock tree on
``test=workload`` at TT (the total less the SRAMs by their views and the
assumed figures). Release 1.4's figures were +93.8 ps of setup in 1.0 and
+35.8 ps in 1.1's ECO. Where the new layouts' setup paths go was not traced.
A1 rerouted 52 nets on 26 spares, as before.

Two builds needed the repair ECO on their routed database (``make eco`` on
the derivative's build), run before their whole sign-off:

- The low-power derivative's ``slack`` check (run M3) read -3.5 ps of hold
  at FF into the odd scoreboard SRAM's write data, 5 endpoints, where the
  flow's final stage read -1.9 ps. The ECO added 1,047 hold buffers at its
  10 ps margin and routed 2,418 nets again.
- The compact derivative's first whole sign-off failed ``electrical`` on one
  pin: a BUFx2 hold buffer on the net of a scoreboard SRAM's write mask
  (16 pins) gave 0.611 ns of slew at SS against 0.32 ns. The ECO added one
  slew buffer and 800 hold buffers and routed 1,906 nets again.

The low-power derivative's cells came to 6.010 mW, within the locked
6.09 mW, against 5.600 mW on release 1.4's layout (W7). Its mutants left a
new survivor, the valid term of the weight unit's credit hit stuck at 1,
which only a payload on ``cr_`` with ``cr_valid`` low shows and the bench
never drives. ``make lp-weight-test`` compares the derivative's weight unit
with release 1.1's on such inputs and fails on that mutant in its second
cycle.

The own checks passed on every build, and ``make handoff`` wrote and checked
the views of all six (run H3). CI on a clean clone of 80b8129 passed its 22
steps in 9 min 12 s (run C14).

What was not run: a release run from a clean checkout with an empty build
folder, and any formal proof of the read window.
