Low-power derivative
====================

The low-power derivative (``rsch_lp``) is release 1.1's function in the
compact derivative's outline, with clock gates for the registers that hold
their value on most cycles. Its standard cells, clock tree included, must
draw at most 6.09 mW on the sign-off's workload, 80% of the compact
derivative's 7.614 mW. The plan, the measures and their proofs are in the
specification (Low-power derivative). Every figure below is the sign-off's
power check (``test=workload``, functional mode, TT, the whole 6,964.951 ns
run), split by ``make power-table``, unless a row says otherwise.

Runs
----

=====  ==================================================  ==========  ==========  ===========  ===============================
run    what changed                                        cells mW    setup ps    hold ps      result
=====  ==================================================  ==========  ==========  ===========  ===============================
W0     none: the compact derivative's final views (K4's    7.614       +39.5       +9.0 FF      the table of the specification
       DEF), its sign-off power and activity
W1     measure 1, synthesis gates the enables of           7.574       +65.9       +9.0 FF      flops -0.48 mW, clock tree and
       free-running registers (114 gates, 600 bits)                                             gates +0.46 mW
W2     measures 2 to 6, patches ``01_grant_hold`` to       6.449       +35.9       +1.5 FF      free-running flops 2,187 to 979
       ``05_age_enable``
W3     measure 7, ``06_builder_gates`` and                 6.230       +46.5       +8.0 FF      free-running flops 711
       ``07_sram_address_hold``
W4     measure 8, ``08_result_gates`` and                  6.075       +34.5       +5.0 FF      within 6.09 mW; the whole
       ``09_idle_hold``                                                                         sign-off (W5) failed ``rtl``
W6     W4 with the builder's reserved queue and flight     6.197       n/a         n/a          over 6.09 mW: the tree took 122
       tags as registers of their generate blocks                                               buffers more than W4's
W7     measure 9, the tree's skew bound at 45 ps, and      5.600       +43.4       +5.9 FF      SIGNOFF PASS, 29 checks, 73.6%
       ``10_release_gate``; the whole sign-off                                                  of the compact derivative's
       (``--record``)
W8     the other run, ``test=pause``, on K4's and W7's     7.458 and   n/a         n/a          saving 1.998 mW (26.8%), the
       final views (configuration ``rsch_lp_other``)       5.460                                workload's 2.014 mW (26.5%)
=====  ==================================================  ==========  ==========  ===========  ===============================

Each layout ran the whole flow (``make lp-final``, about 6 minutes at 8
threads) and then the sign-off's ``power`` and ``slack`` checks with their own
output folders, since the power of a layout needs the activity of its own
netlist, which only a simulation of that netlist gives. No power was
estimated at placement or after the tree. Timing was judged at each stage by
the class tables below.

Where the power went
--------------------

W1 took 598 flops off the free-running clock and saved 0.67 mW in them, but
the tree grew from 677 to 964 buffers and 0.40 mW, and the gates and the
flops behind them added 0.26 mW. The tree builder balances each gated branch
against the free-running flops, so a gate reached early by the tree gets a
chain of small buffers ahead of it (level 6 of the free-running tree, 117
buffers where K4 had 10).

W2 took the grant registers' clock from 50.2% to 18.4% of the edges, and
gave the weight unit's credits, the slices' reservations, the timers'
counters and the builder's age matrices gates of their own. The free-running
flops fell to 979 (1.203 mW) and the cells to 6.449 mW. The free-running tree
still held 396 buffers (2.622 mW).

W3 and W4 took the largest groups left in W2's table: the builder's reserved
queue and slot and its flight tags, the slices' SRAM address, the matcher's
slot results and the weight unit's credit hits. W4's cells drew 6.075 mW, but
the tree drew what it drew in W0: its last level drove gates rather than
flops, and the buffers that balanced the gates made up for the leaf buffers
that moved below them.

W4's whole sign-off (W5) failed one check, ``rtl``: the sign-off's reading of
the RTL left two memories unmapped (``$mem_v2``), the builder's reserved
queue and its flight tags, because ``06_builder_gates`` wrote one array from
sixteen and eight gated clocks. The patch now keeps each bank's queue and
slot and each entry's tag as registers of its generate block. That layout
(W6) drew 6.197 mW. Its netlist differs only in names and those arrays, but
its tree had 143 single-fanout buffers ahead of gates, against W4's 36, one
level more, and 122 buffers more in all (+0.127 mW). The tree builder had met
15.7 ps of skew against its own bound of 30 ps, with its latest flop at
368 ps, by buffering the gates' branches into line.

Measure 9 lets the tree builder keep its own skew up to 45 ps. Tried on W6's
placement alone, the tree came out with 884 buffers in place of 962, 31.8 ps
of skew (as the compact derivative's 33.9 ps) and 325 ps to the latest flop.
The clock report's budget is 80 ps with the SRAM branch, so 35 ps remain for
that branch, which the flow places against the mean flop arrival. The same
try with the builder told to leave the gates' own delay out of its balance
(an option of its own) gave 692 buffers but 193 ps of skew and 430 ps to the
latest flop, over both budgets, so it was not taken.

W7 took measure 9 with ``10_release_gate`` and passed the whole sign-off. Its
cells draw 5.600 mW, and the free-running tree 2.026 mW in 251 buffers:

=====================================  =========  =========  ==========
part                                   W0 mW      W7 mW      change
=====================================  =========  =========  ==========
flops on the free-running clock        2.535      0.780      -1.755
flops behind a clock gate              0.553      0.744      +0.191
clock tree buffers                     2.802      2.290      -0.512
clock gates                            0.121      0.235      +0.114
hold buffers                           0.183      0.208      +0.025
other logic                            1.420      1.344      -0.076
standard cells                         7.614      5.600      -2.014
=====================================  =========  =========  ==========

=====================  ==========================  ==========================
unit                   W0 free flops, mW           W7 free flops, mW
=====================  ==========================  ==========================
command builder        682, 0.802                  174, 0.239
scoreboard             308, 0.403                  144, 0.224
bank slices            336, 0.356                  80, 0.091
intake                 197, 0.263                  37, 0.078
weight unit            250, 0.268                  10, 0.016
bank timers            176, 0.214                  48, 0.051
matcher                88, 0.111                   none
=====================  ==========================  ==========================

The matcher's grant gates are open on 20.1% of the edges against 50.2%, and
the buffers below them draw 0.059 mW against 0.219 mW.

The macros drew 84.58 mW in every run, over the 84.5 mW floor, so every SRAM
clock ran on every edge.

Timing by class
---------------

Worst setup slack in ps at the slow corner on W7's stages
(``make lp-timing-classes``). Every class stayed positive at every stage.

================  =========  ===========  ============
class             placement  clock tree   global route
================  =========  ===========  ============
grant_accept      +90.9      +37.2        +37.0
sram_to_matcher   +687.3     +761.5       +787.6
matcher_to_sram   +610.4     +498.6       +461.8
weights           +68.7      +33.8        +26.2
scoreboard        +53.1      +46.1        +21.5
intake            +85.9      +16.5        +38.4
command_builder   +110.8     +95.4        +60.1
pause             +237.0     +115.0       +41.4
clock_gates       +174.0     +15.0        +58.4
ports             +130.7     +117.9       +56.0
rest              +82.0      +37.3        +44.4
================  =========  ===========  ============

The new class, ``clock_gates``, holds the gate enables. It loses about 160 ps
from placement to the tree, because the gate's clock arrives ahead of the
flops' by the gate and the branch below it, and is the tightest class after
the tree (+15.0 ps) before it recovers at global route.

Sign-off of W7
--------------

``signoff run signoff/rsch_lp.toml --record`` on W7's final views took
30 min 20 s at ``-j 14``::

    PASS  power        4 of 4 items passed, 1603 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... power_mw=90.185 period_ns=1.111 setup_slack_ns=0.04337
      hold_slack_ns=0.005879 ... cell_power_mw=5.6004
    SIGNOFF PASS rsch_lp: 29 passed; not applicable: antenna, rebuilt, levels,
      faults, record

The goals hold ``cell_power_mw`` at 5.600 mW (at most 6.09), ``macro_power_mw``
at 84.58 mW (at least 84.5) and ``workload_ns`` at 6,964.951 ns (at least
6,964). Coverage is 100% of lines and 97.2% of branches. The ten branches left
are the hold arms of registers whose gate has the same enable as their
``if``: the gate passes no edge on which that arm would be taken. Mutants:
29 of 30 and 19 of 20 caught. The control survivor, the grant's
``grant_prefer`` of bank 13 stuck at 1, lies in a module that a patch changed
(``rsch_grant``). The locked bench has no case that tells it, so
``make lp-grant-test`` drives the grant registers with random loads, banks,
requests, rankings and preferences for 20,000 cycles against release 1.1's
behaviour. It passes on the patched module (5,497 cycles with a preferred
grant) and on 1.1's, and fails in its first cycle on a copy with the flag held
at 1 (``make lp-grant-test-bad``). The sign-off's own count still shows the
survivor, which the README lists. The ``all`` survivor is the
compact derivative's.

The own checks on W7's final views (``make lp-TARGET`` for each):

======================================  ===============================================
check                                   result
======================================  ===============================================
scan shift, every chain                 17 chains pass; the damaged copy fails chains
                                        3 and 9
reset-X, RTL and final netlist          pass; both damaged copies fail
floorplan and scan check                pass, 60.58% of the core, 1,045 of 3,134 M7
                                        tracks free, 62 spare flops off the chains,
                                        every flop with ``scan_en`` on SE
clock report                            skew 40.8 ps SS, 29.4 ps FF with the SRAM
                                        latency (limit 80), insertion 315.0 ps (350)
cell mix                                hold buffers 3.50% of the cell area, SLVT 5.2%
SRAM paths with the assumed latency     hold in +18.9 ps (request), +5.8 ps
                                        (scoreboard) at FF; the damaged copy fails
hold margin                             950 endpoints under 20 ps, worst 5.8 ps
static drop, 25 bump offsets            at most 2.34% VDD (dy 40 um), 1.89% VSS
                                        (dy 34 and 38 um)
======================================  ===============================================

Hand-off of W7
--------------

``make handoff``'s steps for the derivative (views, check, comparison and
both damaged copies) passed on W7's final views in 11 min 33 s. The Liberty
models have the compact derivative's 235 pins and 468 arcs, every arc with a
new delay (at most +182/-166 ps at SS), the LEF pins keep 1.0's edges, order
and tracks, and the spare list and its check pass. The whole ``make handoff``
of all six builds was not run.

Proofs
------

- ``make lp-synth-equivalence``: W7's synthesized netlist against release
  1.1's sources (the ECO's patched copy), every clock gate read as the enable
  of its flops, mode replace with free registers: EQUIVALENT, the certificate
  accepted. The same job on W1's netlist with registers paired one to one did
  not decide: the checker counts each new gate's latch as a register with no
  partner in 1.1's RTL, and the 68 unread bits that synthesis drops have no
  partner either.
- The sign-off's ``equiv`` check of W7's netlist against its own patched
  sources passed, as did the flow's equivalence of W2's final netlist.
- ``make lp-proof-bad``: the grant gate opened only while the bank is free
  (``grades/lp/faults/grant_free_only.patch``) is NOT-EQUIVALENT, as it must
  be.

Builds that must not change
---------------------------

The flow's synthesis script, scan swap and stage settings changed for this
derivative. 1.0 and the compact derivative were rebuilt from them in the
working build folder: their final DEFs are byte-equal to R5's (c63cf2a2 and
ae92d4ba). 1.1, A0 and A1 were not rebuilt here.

What was not run
----------------

- No power estimate before routing, so the power table of each measure comes
  from its routed layout.
- The netlists of W1 and W2 were not kept, so their tables above come from
  the reports printed at the time and cannot be made again from the build
  folder.
- No release run of all six builds, so the six-build time of ``make signoff``
  with the derivatives side by side is not measured.
- No test patterns were generated for the derivative.
- CI with the derivative's steps took 17 min 56 s on a clean clone of 921bc36
  (run C13, 20 steps passed), near its 20-minute aim.
