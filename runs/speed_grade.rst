1.0 GHz speed grade
===================

The grade ``rsch_1g`` is release 1.1's function laid out anew at a 1,000 ps
``clk`` in release 1.0's outline, pins, pin order and power layers
(specification, Speed grades). It runs 1.0's flow scripts on
``build/rsch_1g``, with ``constraints/rsch_1g_func.sdc`` and the settings file
``grades/rsch_1g.tcl``, which holds only the SRAM power at 1.0 GHz and the
routed DEF whose pins the floorplan copies. Every figure below comes from the
run named beside it. The report folders lie under the build folder and are not
kept; the lines below are copied from them.

Runs
----

=====  ===========================================  ===============================================
run    what ran                                     result
=====  ===========================================  ===============================================
G2     flow and whole sign-off, pins placed afresh  SIGNOFF FAIL: ``frozen`` (186 pins moved) and
       by the floorplan (build of d568c5f)          ``record`` (no rows yet); all else passed
G3     flow and ``signoff run --record``, pins      SIGNOFF FAIL: ``electrical`` (``rst_n`` with no
       copied from 1.0 (build of 083c8fb)           port buffer); ``frozen`` passed
B3     ``make final``, ``eco-final``,               1.0 and 1.1 byte-equal to R1 and E2, the grade
       ``grade-final`` on a clean clone of 083c8fb  byte-equal to G3's build
G4     flow and ``signoff run --record`` with the   SIGNOFF PASS, setup +54.4 ps SS, hold
       port buffer restored (build of b6c0313)      +10.0 ps FF; every own check passed
C4     ``.ci/run`` on a clean clone of b6c0313      12 passed, 0 failed, 27 min 12 s under load
R3     release run: ``make signoff                  SIGNOFF PASS under the release bars for all
       SIGNOFF_ARGS=--release`` and ``make          three; every own check and hand-off check
       handoff`` on a clean checkout of 8b40baa     passed; DEFs byte-equal to R1, E2 and G4
C5     ``.ci/run`` in lanes, first version          FAIL: early sign-off (two makes on one folder)
C6     ``.ci/run`` in lanes, second version         all steps passed, summary stopped: FAIL
C7     ``.ci/run`` in lanes, clean clone of         12 passed, 0 failed, 8 min 39 s beside R3
       03bd723
C8     ``.ci/run`` in lanes, clean clone of         12 passed, 0 failed, 10 min 25 s
       03bd723, nothing else running
=====  ===========================================  ===============================================

The utilization bound of 53.3% was derived from the grade's first synthesis
and committed (4f2f09d) before its first placement (specification, Routed
utilization bound).

Starting gap
------------

The plan expected the grade to start 75 to 93 ps short of the clock, scaling
1.1's sign-off slack at 1,111 ps. It did not. Synthesis at 1,000 ps estimated
the clock met with 7 ps to spare (52,767 cells against 53,758 for 1.1 at
1,111 ps), and the placement repair at 1,000 ps closed what the wires took.
Every class was positive at placement, after the tree and at global route, so
no threshold voltage, sizing, placement or clock change beyond 1.0's flow was
needed and no RTL patch was made. The 1.1 figures that the plan scaled came
from a netlist synthesized and repaired for 1,111 ps, and from the ECO's
repair, which had made 1,416 cells of 1.0 slower (release 1.1's record, Setup
margin of the grant paths).

Worst setup slack at SS by class of path on the G4 build, in ps, with the
count of endpoints under 20 ps. Placement has ideal clocks and the flow's wire
estimate; the tree stage adds propagated clocks; global route uses the global
routes; sign-off is the final DEF with the sign-off's SS parasitics (``make
timing-classes``, ``make final-classes``)::

    class            endpoints  placement   tree    global route  sign-off
    grant_accept           638     +42.3    +47.1      +25.8        +76.0
    sram_to_matcher        432    +468.4   +612.3     +601.7       +595.4
    matcher_to_sram        592    +565.5   +393.2     +290.2       +319.2
    weights              1,813     +32.4    +65.6      +25.2        +73.2
    scoreboard             937     +35.5    +31.7      +36.4        +54.0
    intake               8,851     +56.9    +12.9 (48) +16.1 (1)    +52.3
    command_builder      1,704    +123.3   +115.9      +23.5        +71.5
    pause                  128     +79.3   +161.2      +36.9        +89.8
    ports                  252    +127.6   +101.5      +65.5        +87.7
    rest                   559     +59.8    +61.9      +23.5        +67.1

No class had an endpoint below 0 ps at any stage. Endpoint counts are the
sign-off column's, and the SRAM read class counts the slice registers that the
request SRAMs feed, which also count under intake. The sign-off's own worst
setup path is the scoreboard's (+54.4 ps), which the class report reads
within 0.4 ps.

The grant-accept loop, the weight paths into the grant registers and the
intake were the closest before routing, and the scoreboard at sign-off, as in
1.0. The request SRAM paths keep hundreds of picoseconds, so
moving the SRAM branch of the tree would gain nothing (design review G2).

Run G2: pins placed afresh
--------------------------

The first layout ran 1.0's floorplan script, which places the pins by their
interface spans with the pin placer. The placer chose other positions for
186 of 235 pins within the same spans, because the grade's netlist differs::

    FAIL  frozen       6 of 8 items passed
            fail pins: 186 changes: cmd_act_bank[0] (was M5 95.808 0.0 95.832 0.084, is M5 114.144 0.0 114.168 0.084), ...
            fail pin_order: 162 changes: clk (was bottom edge after cp_act_hold, is bottom edge after cp_bank_hold[0]), ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for rsch_1g: run once with --record, and commit it

Every other check passed (setup +49.7 ps SS, hold +8.5 ps FF). The arc-by-arc
hand-off comparison found the same 186 moves in the LEF abstract.

Fix: a build that takes another's slot now copies every signal pin of that
build's routed DEF (name, layer, shapes and placement status) into its
floorplan (``pin_source_def`` in the settings, 1.0's routed DEF for the
grade). The floorplan fails if a pin is missing, has no shape or is not in
orientation N, or if the count differs from the design's signal ports.

Run G3: a port left without its buffer
--------------------------------------

With 1.0's pins, the frozen table passed in full, and one check failed::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Synthesis had put a buffer behind ``rst_n``, so the placement stage's
``buffer_ports`` left the port alone, and the setup repair, which removed 811
buffers in the grade (none in 1.0), then took that one out. ``rst_n`` drove
the two flops of its reset synchronizer directly. Its recovery path had
992 ps to spare, so the removal gained nothing.

Fix: after each setup and hold repair (placement, tree, global route) every
input port other than a clock that drives anything but buffers gets a buffer
again, next to its pin, ahead of the stage's legalization. In G4 it acted at
placement and again after the tree. In 1.0 and 1.1 no port lost its buffer,
and their final DEFs stay byte-equal to R1's and E2's.

Run G4
------

``signoff run signoff/rsch_1g.toml --record`` on the build of b6c0313 (the
later commits change only records and documents) wrote the grade's rows of
``runs/signoff.csv``::

    SIGNOFF PASS rsch_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed
    PASS  slack        42 of 42 items passed
    PASS  goals        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed

    frozen ports, pins, pin_order, outline, layer/M8, layer/V7, layer/V8, layer/M9   0 changes each
    setup/func/SS   0.054367 ns, u_scoreboard.release_count[18]$_SDFFE_PP0P_/QN to u_scoreboard.scan_last[0]$_SDFFE_PP1P_/D
    hold/func/FF    0.009992 ns, scan_in[16] to u_regport.wdata_in[14]$_SDFF_PP0_/SI
    hold/shift/FF   0.009992 ns, scan_in[16] to u_regport.wdata_in[14]$_SDFF_PP0_/SI
    drop/VDD        2.5817 % (at most 3), 18.1 mV at u_scoreboard.u_sram_odd.u_macro
    drop/VSS        1.9659 % (at most 3), 13.8 mV at u_scoreboard.u_sram_odd.u_macro
    bench_read_gbps 32, bench_pause_one_read_gbps 32, bench_pause_several_read_gbps 32,
    bench_free_to_act_cycles 9; coverage 100% lines and branches; mutants 96.7% and 100%

The throughput of 32.0 GB/s holds with ``T_FAW`` programmed to 16 cycles
(16.0 ns at 1.0 GHz), as the testbench programs it (specification, Bank
timing at each grade). Power and IR drop rest on the SRAM figures of 2.0 and
2.78 mW and are estimates.

Own checks on the G4 build (``make signoff``'s list, run with the grade's
variables)::

    scan-shift          17 passed, 0 failed (clk chains of 441 or 442 flops, reg_clk chain of 43)
    scan-shift-bad      chains 3 and 9 fail on the swapped scan inputs, as they must
    reset-x             pass on the patched RTL and the grade's netlist
    reset-x-bad, reset-x-netlist-bad   fail, as they must
    check               all 11 items pass, utilization 51.03% (bound 53.3%), 7,109 flops,
                        8 in 4 synchronizers left out, 0 of 7,463 M7 signal segments on reserved tracks
    check-routed-bad    the copy with a wire on a reserved M7 track fails, as it must
    clock_report        skew 29.3 ps SS, 19.7 ps FF; insertion 308.2 ps, limit 350
    cell_mix            hold buffers 3,748 cells, 3.97% of the cell area; SLVT 1,909 cells, 3.1%
    sram-paths          hold into the SRAMs at FF with the latency: +21.0 ps request, +26.7 ps scoreboard
    sram-paths-bad      the copy with 200 ps less late allowance fails, as it must
    hold-margin         1,038 endpoints under 20 ps, worst 10.1 ps, worst ten all scan paths

``make grade-handoff-views``, ``grade-handoff-check``, ``grade-handoff-compare``
and the two damaged-copy targets ran on the G4 build, and each passed. The
grade's LEF abstract has the same 235 signal and 2 supply pins, names,
directions, uses and 339 port shapes as 1.0's, and the same size. Its Liberty
models have the same 235 pins and 468 arcs as 1.0's at both corners, with
every arc's timing changed (fast corner: delay +43.6 / -119.4 ps, constraint
+52.0 / -48.6 ps; slow corner: delay +77.0 / -292.7 ps, constraint +127.4 /
-118.0 ps; an earlier version of this record gave the fast corner's figures
as the slow corner's). The full list is
``handoff/work/compare/liberty_*.txt`` in the build folder.

CI on a clean clone of b6c0313 (run C4) passed 12 steps with none failed, the
pause run at 1.000 ns on the damaged ECO copies among them (21 s). It took
27 min 12 s, with run G4's whole sign-off, the own checks and the hand-off
running beside it on the same machine. C2 took 18 min 41 s alone, and the
one step added since takes about 20 s, but no CI run alone was timed on this
commit.

The layout picture of the G4 build is ``g4_layout.png`` beside this record
(``make grade-layout-picture``), and 1.0's is the README's.

Release run R3
--------------

Release 1.2 is commit 8b40baa. R3 ran on a clean checkout of it with an
empty build folder, with nothing in the checkout changed before or by the
run: ``make signoff SIGNOFF_ARGS=--release THREADS=8``, which rebuilt 1.0, the
ECO and the grade to GDS and ran the sign-off command under the release bars
and then every own check on each build, and after it ``make handoff`` as one
call, which wrote and checked every view of all three builds. ``make
signoff`` took 2 h 39 min 44 s and ``make handoff`` 25 min::

    SIGNOFF PASS rsch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rsch_pause: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS rsch_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       19 of 19 items passed
    signoff: SIGNOFF PASS for 1.0, the ECO and the 1.0 GHz grade, and every own check passed on each
    handoff-check-bad: every check fails on its damaged copy, as it must        (each build)
    handoff-compare-bad: the Liberty and the LEF pin comparison fail on their damaged copies, as they must
    handoff rc=0

The rebuilt final DEFs are byte-equal to the earlier builds' (sha256)::

    build/rsch/final/rsch.def        c63cf2a2...  = R1 (release 1.0)
    build/rsch_pause/final/rsch.def  c49fa18e...  = E2 and R2 (release 1.1)
    build/rsch_1g/final/rsch.def     c359576d...  = the G4 build

so 1.0's and 1.1's layouts are unchanged by the grade's work, and the grade's
layout is the one that G4 signed off. Every recorded figure of each
configuration came out equal (the record check's 17, 19 and 19 items). The
grade's figures equal G4's: setup +54.4 ps at SS, hold +10.0 ps at FF,
32.0 GB/s on all three throughput figures, free-to-act 9 cycles, IR drop
2.58% VDD and 1.97% VSS (estimate), 8,014 um2 of cells, 503,445 um of wire,
102.0 mW (estimate). Its own checks gave the same lines as on G4 above (skew
29.3 / 19.7 ps, insertion 308.2 ps, hold buffers 3.97%, SLVT 3.1%,
utilization 51.03% against 53.3%, 17 chains shifting, SRAM hold +21.0 /
+26.7 ps, hold margin worst 10.1 ps).

The lock check was not applicable in R3, because the checkout lay in a
folder with no lock beside it. A clone of 8b40baa beside the lock then ran
``signoff run CONFIG --only lock`` for each of the three configurations, and
each passed (3, 2 and 3 items). Nothing in ``tb/pending`` is open, so the
release bars had no item to fail on. The grade's hand-off comparison gave
the same figures as on G4: LEF pins equal to 1.0's (235 signal and 2 supply
pins, 339 port shapes, size 217.728 x 136.080 um), and Liberty models with
1.0's 235 pins and 468 arcs at both corners, every arc's timing changed, the
largest changes on the release port's clock-to-output arcs (``rl_queue``
and ``rl_pointer`` up to 292.7 ps shorter, ``rl_valid`` 77.0 ps longer at
SS). The checkout had no changed file after the run, so the pin table that
1.0's hand-off writes equals the committed one.

CI time
-------

The steps of CI now run in four lanes side by side once the ECO's patches are
applied (03bd723): 1.0's sign-off checks; the ECO's; the damaged ECO copies at
both periods followed by the grade's checks; and the flow through detailed
placement followed by the checks of its placed stage, with the early
sign-off beside them. Each sign-off lane uses four cores. CI fails unless all
twelve steps report a pass, so a lane that stops without a report fails it
(seen on a run with every command replaced by ``true`` and a count of 13).
The first two lane runs, on clean clones beside R3, failed. In C5 the early
sign-off and the equivalence check were two makes on one build folder, both
refreshing the same stamps, and the early sign-off stopped at once. The early
sign-off is now called on the placed DEF directly, with an output folder of
its own, which also keeps it from emptying the whole sign-off's reports of
1.0 (``build/signoff/rsch``). In C6 every step passed, but the summary
stopped without a verdict: the recipe's shell stops on a failed command, and
counting zero failures is one. Each step and each count now goes on past a
failure to the summary. Run C7 then passed
12 steps in 8 min 39 s beside R3, and run C8, with nothing else running,
passed 12 in 10 min 25 s (the time that ``make ci`` prints, after the
package step), within the 20-minute aim. The longest lane was the ECO's
sign-off checks (622 s, its mutants most of it), then 1.0's (589 s); the
flow lane took 119 s to placement and its early sign-off 420 s. Why C8 alone
took longer than C7 beside R3 was not looked into; each sign-off lane's
times differed by a fifth to a third between the two runs.

Before and after
----------------

=================================  ==================  ==================  ==================
figure                             1.0 (F3), 1,111 ps  grade (G4), 1,000   limit
=================================  ==================  ==================  ==================
setup slack, SS, func              +93.8 ps            +54.4 ps            >= 0
hold slack, FF                     +8.8 ps             +10.0 ps            >= 0, no waiver
clock skew, own, SS / FF           39.7 / 24.8 ps      29.3 / 19.7 ps      80 ps
insertion delay, latest flop, SS   339.5 ps            308.2 ps            350 ps
hold into the SRAMs, FF (request,  +16.9 / +19.2 ps    +21.0 / +26.7 ps    >= 0 (estimate)
scoreboard)
hold buffers                       3.50%               3.97%               under 10%
SLVT cells                         3.6%                3.1%                at most 35%
routed utilization                 50.98%              51.03%              51% / 53.3%
synthesized cells                  53,033              52,749              about 50,000
cell area (sign-off)               7,999 um2           8,014 um2           none
wire length                        534,165 um          503,445 um          none
power, workload, TT (estimate)     92.2 mW             102.0 mW            none
IR drop VDD / VSS (estimate)       2.33 / 1.77%        2.58 / 1.97%        3%
=================================  ==================  ==================  ==================

What was not run or stays open
------------------------------

- The release run R3 lay where the lock check does not apply; the lock
  was checked by a separate ``--only lock`` run on the same commit.
- The Liberty comparison lists every change but sets no bound on one.
- Hold margins stay thin, as in 1.0: +10.0 ps at FF on scan paths.
- Power rose from 92.2 to 102.0 mW, nearly all of it the SRAMs' assumed
  figures at the higher rate (93.7 mW of SRAM power in the sign-off's total,
  which counts them twice over, as for 1.0).
- Every SRAM figure is an estimate: typical-only views, assumed internal
  latency, and power at 2.0 and 2.78 mW per macro.
- The class reports at placement and after the tree use the flow's wire
  estimate; only the sign-off column uses extracted parasitics.
