Testbench at any core period
============================

The testbench was written for ``clk`` at 1.111 ns with ``reg_clk`` at exactly
10 ns. Run at 1.000 ns for the 1.0 GHz grade, the ECO build's bench hung in
``test=range`` and failed ``test=pause``. Both were faults of the bench, not
of the design. With ``reg_clk`` a whole number of ``clk`` cycles, its phase to
``clk`` never moved, so the ``STATUS`` reads of ``test=range`` waited forever
for an odd offset from the handovers, and the pause run could aim at only two
phases of a slot. At 1.111 ns the phase moved by 1 ps a ``reg_clk`` cycle, so
a run there also saw only a few ns of it. The causes, the fixes and the run
table at 1.111, 1.053 and 1.000 ns are in the testbench notes (Bench for any
core period). The bench changed at commit 9456006, with ``tb/tb.mk``'s
period and design settings at 786bb20. No RTL and no layout script changed.

Runs
----

=====  =========================================  ======================================
run    what ran                                   result
=====  =========================================  ======================================
B1     ``make final`` and ``make eco-final`` on   both final DEFs equal R1's and E2's
       a clean checkout of 62701e8, empty build   byte for byte
       folder, 8 threads
B2     ``signoff run signoff/rsch.toml`` and      every check passed on both builds,
       ``signoff/rsch_pause.toml``, ``--only      figures as recorded
       design,bench,gatesim,coverage,mutants``,
       62701e8, the layouts of R1 and E2
G1     ``signoff run signoff/rsch_1g.toml         every check passed
       --only lock,design,bench,coverage,
       mutants``, 62701e8
C1     ``.ci/run`` on a clean clone of 62701e8,   11 steps passed, 0 failed, 20 min 29 s
       ``CI=true``, empty ``HOME``                while B2 ran beside it
H1     ``make handoff`` on B1's checkout and      every view of both builds written and
       build folder                               checked, Liberty comparison passed and
                                                  failed on its damaged copy, 903 s
C2     ``.ci/run`` on a clean clone of ed19857    11 steps passed, 0 failed, 18 min 41 s
                                                  while H1 ran beside it
=====  =========================================  ======================================

B1 rebuilt 1.0 in 225 s and the ECO in a further 352 s. The sha256 of 1.0's
final DEF is c63cf2a2... and the ECO's c49fa18e..., the values of R1 and E2.
Since the recorded figures did not move, ``runs/signoff.csv`` was not renewed.

H1 ran the new ``handoff-compare`` step inside ``make handoff`` for the first
time: both corners of the ECO's models had the same 235 pins and 468 arcs as
1.0's, with the changes listed in the ECO record (Liberty models against
1.0's). The pin table that it wrote again equals the committed one.

B2, lines from the two reports::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed        lines 100 % (959 of 959), branches 100 % (332 of 332)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed        29 of 30 (96.7 %), control 20 of 20
    figures: bench_read_gbps=28.803 bench_free_to_act_cycles=9

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed        lines 100 % (972 of 972), branches 100 % (338 of 338)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed        29 of 30 (96.7 %), control 20 of 20
    figures: bench_read_gbps=28.803 bench_free_to_act_cycles=9 bench_pause_one_read_gbps=28.803 bench_pause_several_read_gbps=28.803

The one survivor in each build is mutant 0, the head pointer's reset value,
argued equivalent in the testbench notes.

G1, the 1.0 GHz grade's configuration (release 1.1's sources at a 1.000 ns
``clk``)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed        lines 100 % (972 of 972), branches 100 % (338 of 338)
    PASS  mutants      2 of 2 items passed        29 of 30 (96.7 %), control 20 of 20
    figures: bench_read_gbps=32 bench_free_to_act_cycles=9 bench_pause_one_read_gbps=32 bench_pause_several_read_gbps=32

The grade's throughput goals (at least 32.0 GB/s each) and its latency goal
(at most 12 cycles) are met by the bench at 1.000 ns. They are judged as goals
only in a whole run, once the grade has a layout.

C1 ran the new steps ``eco-faults`` (15 s) and ``grade-signoff`` (lock,
design and bench of ``rsch_1g``, 105 s) beside the earlier ones. Its sign-off
reported N/A for the lock check, which compares against a lock folder that
the clone did not have beside it.

Not run
-------

- The whole sign-off was not run again. Only the function checks depend on
  the bench, and the layouts are byte-equal to those that R1 and R2 signed off.
- The bench runs of the ECO's damaged copies (``make eco-faults``) use the
  simulator at 1.111 ns with seed 1. The testbench notes list them at the
  other two periods as well, run by hand.
- The 1.0 GHz grade has no layout, so its gatesim and every layout check are
  still to come.
