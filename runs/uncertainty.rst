Setup uncertainty at the SRAM clock pins, and the read payload's reset
======================================================================

Two changes, and every build laid out and signed off again on them.

Constraints
-----------

The functional, 1.0 GHz and shift constraints give the 20 clock pins of the 18
SRAMs their own uncertainty, because the macros are assumed to sample their
inputs an internal latency after the pin (specification, Clocking). A pin's
``set_clock_uncertainty`` takes the place of its clock's for each check it
names. The pins had ``-hold`` alone, so setup into the macros was timed with
no uncertainty. They now get ``-setup -hold`` from one value, 60 ps: the
clock's 10 ps of hold and the assumed 50 ps, and for setup 25 ps more than the
clock's 35 ps. Setup into the macros keeps hundreds of picoseconds (SRAM paths
below), so the larger value costs no repair.

OpenSTA on 1.0's final netlist with ideal clocks, ``report_checks`` to the
scoreboard SRAM's data inputs: the setup path now shows ``-60.00 clock
uncertainty`` and 524.9 ps of slack, the hold path ``60.00 clock uncertainty``.
On a two-flop case the setup path showed no uncertainty line while the
capture pin had a hold-only value, and -35 ps once it also had a setup value.

Bench
-----

The bench holds the payload fields of ``cmd_act_`` and ``cmd_rd_`` to 0 while
their valid is low (interface, Figures for verification) at every ``clk`` edge
once a reset has acted, and the core reset run ends with a reset taken at a
read whose payload fields are all nonzero. ``make reset-faults`` runs that
test on the release sources and on two damaged copies (the read bank kept
through reset, autopre reset to 1), which must fail on the new check. The
testbench notes (Payloads while a valid is low) give the runs and what they
show.

Layouts and sign-off
--------------------

``make signoff SIGNOFF_ARGS=--record`` from the working tree, with an empty
build folder but for 1.0's flow, which had run to its final views on the new
constraints just before. Every build ran its flow at 8 threads and every
whole sign-off at 7 jobs, two side by side, and the own checks after each.

=====  =====================  =========  =========  =======  ========  =======================
run    build                  setup ps   hold ps    IR VDD   cells mW  result
=====  =====================  =========  =========  =======  ========  =======================
U1     1.0                    +51.3      +9.4 FF    2.33%    7.32      SIGNOFF PASS, 28 checks
U2     1.1                    +34.2      +9.1 FF    2.32%    7.11      SIGNOFF PASS, 29 checks
U3     A0 at 1,000 ps         +31.6      +10.0 FF   2.58%    8.63      SIGNOFF PASS, 29 checks
U4     A1                     +31.6      +10.0 FF   2.58%    8.63      SIGNOFF PASS, 29 checks
U5     compact, 10_eco        +30.7      +12.4 FF   2.13%    7.60      SIGNOFF PASS, 29 checks
U6     low-power, 10_eco      +51.7      +12.9 FF   2.13%    5.89      SIGNOFF PASS, 29 checks
=====  =====================  =========  =========  =======  ========  =======================

The verdict line of each run, as the sign-off printed it::

    SIGNOFF PASS rsch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsch_pause: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsch_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsch_1g_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsch_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsch_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote the figures rather
than comparing them. ``sdc`` (21 of 21 items in U1) passed on the new
constraints, as it had on the old ones in runs M4 to M9.

Cells are the sign-off's power of the standard cells with the clock tree on
``test=workload`` at TT (the total less the SRAMs by their views and the
assumed figures). The sign-off wrote each run's figures to ``signoff.csv``.
Where the setup paths of the new layouts go was not traced.

Own checks on the same views:

==========================  ===============  ===============  ===============  ===============  ===============  ===============
check                       U1 (1.0)         U2 (1.1)         U3 (A0)          U4 (A1)          U5 (compact)     U6 (low-power)
==========================  ===============  ===============  ===============  ===============  ===============  ===============
skew SS, FF                 30.0, 22.1 ps    35.0, 19.7 ps    25.2, 21.7 ps    25.2, 21.7 ps    28.4, 23.2 ps    40.8, 26.9 ps
insertion                   302.0 ps         306.8 ps         315.4 ps         315.4 ps         327.3 ps         332.9 ps
hold buffers                3.45%            3.76%            4.00%            4.00%            4.54%            4.52%
SLVT cells                  2.0%             3.8%             2.8%             2.8%             3.2%             1.7%
hold into SRAMs at FF       +19.2 / +21.4    +10.7 / +18.3    +28.1 / +16.8    +28.1 / +16.8    +29.6 / +28.3    +28.7 / +29.1
hold under 20 ps at FF      774, worst 9.5   854, worst 9.1   1,021, worst     1,013, worst     432, worst 12.8  413, worst 13.0
                                                              10.4             10.4
routed utilization          50.70%           50.77%           51.70%           51.70%           60.84%           61.24%
==========================  ===============  ===============  ===============  ===============  ===============  ===============

Hold into the SRAMs is request / scoreboard in ps, with the assumed latency
(``make sram-paths``). Scan shift, the reset runs, the floorplan and scan
check and every damaged copy passed as required on each build.

The whole ``make signoff`` took 5,738 s (1 h 36 min): the flows of 1.1, A0
and A1 one after the other, the two derivatives' side by side, then three
pairs of sign-offs, each build's own checks after its sign-off.

The repair ECO stage of each derivative added hold buffers at its 10 ps
margin, 895 (compact) and 809 (low-power), and routed 2,148 and 1,848 nets
again. The flow's own final stage read +10.3 and +9.7 ps of hold at FF before
it, so neither derivative's final views were signed off.

Other runs on the same views
----------------------------

=====  ======================================================  ================================
run    what ran                                                result
=====  ======================================================  ================================
U7     ``test=pause`` power of U6's and U5's views             cells 5.726 and 7.441 mW
       (configuration ``rsch_lp_other``)
U8     ``make ir-offsets`` at the 25 bump offsets of the       every offset of every build
       lattice, on the final views of U1 to U6 with each       within 3%; table below
       sign-off's power of each instance
U9     ``make power-split`` on U1 to U5                        the chip's budget figures in
                                                               the README
H4     ``make handoff`` on the views of U1 to U6               every view checked, every
                                                               comparison and damaged copy as
                                                               required, 28 min
C17    CI on a clean clone of e4a3698, the machine otherwise   23 passed, 0 failed, 8 min 9 s
       idle
C18    CI on a clean clone of 3b68860, the machine otherwise   23 passed, 0 failed, 9 min 12 s
       idle
=====  ======================================================  ================================

=============  =========================  =========================  ===============
build          worst VDD                  worst VSS                  offsets over 3%
=============  =========================  =========================  ===============
1.0            2.38% (14.97 mV) at 30 um  1.93% (12.15 mV) at 12 um  none
1.1            2.37% (14.95 mV) at 30 um  1.93% (12.14 mV) at 12 um  none
A0             2.64% (16.63 mV) at 30 um  2.14% (13.48 mV) at 12 um  none
A1             2.64% (16.63 mV) at 30 um  2.14% (13.48 mV) at 12 um  none
compact        2.34% (14.72 mV) at 40 um  1.89% (11.93 mV) at 38 um  none
low-power      2.33% (14.69 mV) at 40 um  1.89% (11.92 mV) at 38 um  none
=============  =========================  =========================  ===============

1.1, A0 and A1 ran through their prefix targets (``make pause-ir-offsets``,
``grade-`` and ``a1-``), the derivatives on their ``10_eco`` stage. The
low-power derivative's configuration states no assumed SRAM power, so
``make power-split`` does not take it; its figure for the chip's budget is its
cells' 5.89 mW and the 33.8 mW assumed for the SRAMs.

Not run: a release run from a clean checkout under the release bars, the
compact derivative's record build without spares on the new sources, and any
check of the constraints' pin-level uncertainty beyond OpenSTA's reports above.

