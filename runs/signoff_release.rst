Sign-off on the head commit and release 1.0
===========================================

Two whole runs from a clean checkout with an empty build folder. Run F3 is
``make signoff SIGNOFF_ARGS=--record`` on commit 3738755, which rebuilds the
flow from synthesis, runs the sign-off command with ``--record`` and then every
own check on the final views. ``runs/signoff.csv`` is the figure record that F3
wrote, committed unchanged. Run R1 is the release run on the commit that adds
that record (see the last section). The report folders lie under the build
folder and are not kept; the lines below are copied from them.

Between F2 and F3 the constraints gained 50 ps of hold uncertainty at every
SRAM clock pin, for the assumed internal latency that the SRAM views do not
state (specification, section Clocking). The flow repaired hold into the
macros against it, which doubled the hold buffers. Nothing else in the design
changed, and the flow gives the same layout on every rebuild at eight threads.

Run F3: SIGNOFF PASS
--------------------

The verdict, then the check lines in the order the command printed them::

    SIGNOFF PASS rsch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed

``record`` is not applicable in a run that writes the record, and ``faults``
because the configuration plants no fault of its own.

Own checks that ``make signoff`` then ran on the final views, each beside its
damaged copy where it has one (``signoff: SIGNOFF PASS, and every own check
passed on final``)::

    scan-shift          17 passed, 0 failed (chains 0 to 15 of 438 or 439 flops on clk, chain 16 of 43 on reg_clk)
    scan-shift-bad      chains 3 and 9 fail on the swapped scan inputs, as they must
    reset-x             reset_x: pass, no output unknown after reset (RTL and final netlist)
    reset-x-bad         the unreset release register is found unknown, as it must
    reset-x-netlist-bad the held release flops of the final netlist are found unknown, as they must
    check               PASS utilization 51.0% of the core; PASS m7_reserved 1134 of 3402 tracks kept free,
                        0 of 9516 signal segments on them; all 11 items pass
    check (damaged)     the copy with a mirrored macro turned R0 fails request_rows, as it must
    check-routed-bad    the copy with a signal wire on a reserved M7 track fails m7_reserved, as it must
    clock_report        PASS skew_clk_slow 39.7 ps (flops 299.8 to 339.5, SRAMs with 100 ps 312.1 to 327.0), limit 80
                        PASS skew_clk_fast 24.8 ps (flops 157.9 to 177.3, SRAMs with 50 ps 170.0 to 182.8), limit 80
                        PASS insertion 339.5 ps at u_matcher.g_bank[13].u_grant.grant_prefer$_SDFF_PP0_/CLK, limit 350
    cell_mix            PASS hold_buffers 3179 cells, 279.5 um2, 3.50% of the cell area, limit 10%
                        PASS slvt_share 2164 cells, 3.6% of the cells, limit 35%
    sram-paths          the late allowance covers the assumed latency at both corners
    sram-paths-bad      the copy with 200 ps less late allowance fails, as it must
    hold-margin         902 endpoints under 20 ps, worst 8.7 ps, worst ten: 6 scan path, 4 port (each mode)

The whole of ``make signoff`` took 52 minutes on eight threads, of which the
sign-off command took 31. The insertion delay of 339.5 ps at SS, to the
latest flop, is 10.5 ps under its limit (the sign-off's mean arrival is
315 ps).

================================  ===========  ===========  ======================
figure                            F2           F3           limit
================================  ===========  ===========  ======================
setup slack, SS, func             +57.5 ps     +93.8 ps     >= 0
hold slack, FF                    +8.6 ps      +8.8 ps      >= 0, no waiver
setup slack, SS, shift            +5.6 ns      +5.6 ns      >= 0
bench_read_gbps                   28.803       28.803       >= 28.8
bench_free_to_act_cycles          9            9            <= 12
synthesized cells                 53,033       53,033       about 50,000
die                               29,628 um2   29,628 um2   goal 29,628 to 29,629
cell area                         7,765 um2    7,999 um2
utilization, routed               50.2%        50.98%       own band 45 to 51%
hold buffers                      1,560        3,179        under 10% of area
power (workload activity)         91.9 mW      92.2 mW
IR drop, VDD                      2.32%        2.33%        3%
clock latency, sign-off           275 ps       315 ps       350 ps
clock skew, sign-off              33.3 ps      39.7 ps      80 ps
port skew                         14.6 ps      14.4 ps
coverage, lines / branches        100 / 100%   100 / 100%   90%
mutants, all / control            86.7 / 90%   96.7 / 100%  85 / 70%
wire length                       527 mm       534 mm
================================  ===========  ===========  ======================

The routed utilization of 50.98% lies just inside the own check's band, which
allows for the repairs above the 48% of the first placement. The hold buffers
at the SRAM inputs took the rest of the margin, so a further repair that adds
cells will need the band reconsidered against the outline.

Worst paths
-----------

Worst setup path, ``func`` at SS, from ``timing/func/SS/setup.rpt``. The
clock reaches the launch flop at 335.5 ps and the capture flop at 291.2 ps
(after one period), and the data path has 23 stages. The five largest stage
delays::

    Startpoint: u_scoreboard.stage2_queue[2]$_SDFF_PP0_
    Endpoint: u_scoreboard.read_enable[0]$_SDFF_PP0_
         6    4.2801    0.0571    0.0860    0.4216 v u_scoreboard.stage2_queue[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         2    2.6801    0.0524    0.0749    1.2075 ^ u_scoreboard._3656_/Y (AND5x1_ASAP7_75t_R)
         7    3.9516    0.0377    0.0513    0.5040 ^ u_scoreboard._2401_/Y (AND2x2_ASAP7_75t_R)
         1    1.2539    0.0204    0.0495    1.0608 v u_scoreboard._3641_/Y (AO33x2_ASAP7_75t_L)
         2    1.0999    0.0271    0.0463    0.5502 ^ u_scoreboard._2414_/Y (AND3x1_ASAP7_75t_R)
                                            0.0938   slack (MET)

The path runs inside the scoreboard, from a pipeline register of the queue
scan to a read enable. The capture flop's clock arrives 44 ps before the launch
flop's, which the path pays for.

Worst hold paths at FF, from the slack check's items::

    hold/func/FF   | 0.008785 ns (at least 0), scan_in[16] to u_regport.wdata_in[8]$_SDFF_PP0_/SI
    hold/shift/FF  | 0.008785 ns (at least 0), scan_in[16] to u_regport.wdata_in[8]$_SDFF_PP0_/SI

Port budgets: the worst port path of each edge and direction, setup at SS and
hold at FF in ``func``, from ``timing/func/SS/sta.tsv`` and
``timing/func/FF/sta.tsv`` (slack in ns, then endpoint and startpoint)::

    north in   slack max setup        0.102094  u_weight.cr_hit[0]$_SDFF_PP0_/D        cr_queue[1]
    north out  slack max output setup 0.236169  rl_queue[4]                            u_scoreboard.rl_queue[4]$_SDFFE_PP0P_/QN
    south in   slack max setup        0.366909  u_bank_timers.bank_hold[4]$_SDFF_PP0_/D cp_bank_hold[4]
    south out  slack max output setup 0.405910  cmd_rd_autopre                         u_cmd_builder.cmd_rd_autopre$_SDFF_PP0_/QN
    east in    slack max setup        0.344616  u_weight.ws_turn_q[0]$_SDFF_PP0_/D     ws_turn[0]
    west in    slack max setup        0.365703  g_bank[8].u_slice.rd_entry[24]$_SDFF_PP0_/SI scan_in[15]
    west out   slack max output setup 0.396640  scan_out[15]                           g_bank[8].u_slice.rd_entry[3]$_SDFF_PP0_/QN
    north in   slack min hold         0.022081  u_intake.in_request[26]$_SDFF_PP0_/D   rq_queue[0]
    north out  slack min output hold  0.057964  rq_ready                               u_intake.rq_ready$_SDFF_PP0_/QN
    south in   slack min hold         0.014592  u_scoreboard.cp_queue_q[4]$_SDFF_PP0_/D cp_tag[9]
    south out  slack min output hold  0.052623  cmd_act_row[0]                         u_cmd_builder.cmd_act_row[0]$_SDFF_PP0_/QN
    east in    slack min hold         0.048289  u_weight.ws_turn_q[2]$_SDFF_PP0_/D     ws_turn[2]
    west in    slack min hold         0.008785  u_regport.wdata_in[8]$_SDFF_PP0_/SI    scan_in[16]
    west out   slack min output hold  0.048743  scan_out[10]                           u_regport.acc_wdata[10]$_SDFF_PP0_/QN

The east edge has inputs only. The clocks check puts every port register
within 14.4 ps of the mean arrival at SS (limit 55.6 ps).

Hold margin
-----------

``make hold-margin`` on the final views of F3, FF only, one mode a session:

=======  ========================  ===========  ==============================
mode     endpoints under 20 ps     worst        classes of the worst ten
=======  ========================  ===========  ==============================
func     902 (858 scan path, 28    +8.7 ps      6 scan path, 4 port
         port, 13 flop to SRAM,
         3 flop to flop)
shift    902, the same split       +8.7 ps      6 scan path, 4 port
=======  ========================  ===========  ==============================

The worst ten are scan paths into SI pins and register-port inputs, none of
them an SRAM path, and the two modes agree because the hold checks at SI pins
do not depend on ``scan_en``. The flow repairs hold to a margin of about
10 ps, which is where most of these endpoints stop.

The SRAM paths were the case for more margin. The views state no internal
latency, so without the change above the sign-off took hold into the macros at
the clock pin, where F2 showed +19.1 ps (request) and +27.5 ps (scoreboard) at
FF. With the assumed 50 ps of latency at FF those would have been -30.9 and
-22.5 ps. The constraints now carry the 50 ps as hold uncertainty at the SRAM
clock pins, and in F3 the worst hold into the macros is +16.9 ps (request) and
+19.2 ps (scoreboard) with the latency counted. At SS the assumed 100 ps
leaves 101.2 and 123.9 ps (``make sram-paths``, which fails if either corner
goes short). These figures rest on the typical-only views and the assumed
latency, and are estimates. The scan and port paths have no such dependence,
so no more margin is set for them.

Power and IR drop
-----------------

The power check's figures (``power`` in the report, corner TT, workload
``test=workload``)::

    pass total | 92.16 mW on the run test=workload, mode func, corner TT
    clock 2.98 mW, sequential 3.00 mW, combinational 1.60 mW, macro 84.58 mW
    internal 53.09 mW, switching 2.91 mW, leakage 2.36 mW

Internal, switching and leakage cover only what Liberty states, 58.36 mW. The
sign-off adds ``power.macro_mw`` for each SRAM on top of its Liberty power,
16 x 1.8 + 2 x 2.5 = 33.8 mW, to reach 92.16 mW. The SRAMs' Liberty views
already give 50.78 mW (per request macro 2.42 mW internal and 0.13 mW leakage,
per scoreboard macro 4.85 and 0.13 mW), so the macro line of 84.58 mW counts
the SRAMs twice over, once from their views and once from the stated figures.
The standard cells take 7.58 mW. The SRAM figures, the total and the drop are
estimates.

The sign-off's drop is therefore pessimistic for the SRAMs. Its worst point is
on the scoreboard macro in the east of the block::

    pass drop/VDD | 2.3274 % (at most 3), 16.3 mV at u_scoreboard.u_sram_odd.u_macro (212.45, 68.208)
    pass drop/VSS | 1.7719 % (at most 3), 12.4 mV at u_scoreboard.u_sram_odd.u_macro (212.45, 67.824)

The flow's own drop analysis at placement (``5_placed_ir.txt`` of the F3
build, slow corner) takes the stated SRAM figures alone and the cells at a
default activity, and gives 1.31% on VDD and 1.06% on VSS.

Cell density
------------

.. image:: f3_cell_density.png

Cell density of the F3 layout in 4 um bins (``make layout-picture``). The
densest columns stand at the pin faces of the request SRAMs, where the hold
buffers of the macros' inputs sit. The layout routed with no violation.

What was not run
----------------

- The mutant check draws one set of 30 and 20 mutants; other draws
  (``--seed``) were not run.
- The DRC deck ran on 62 of the die's 308 windows, as the command chooses.
- Power and IR drop rest on the assumed SRAM figures; no real SRAM view exists
  in the kit.

Release run R1: SIGNOFF PASS with the release bars
--------------------------------------------------

Release 1.0 is commit 6dae4d7, which adds the record of F3. From a clean
checkout of it with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt the flow, ran ``signoff run
signoff/rsch.toml -j 8 --release`` and then every own check, and ``make
handoff`` built and checked every view::

    SIGNOFF PASS rsch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    signoff: SIGNOFF PASS, and every own check passed on final
    abstract: 217.728 x 136.080 um, 235 signal pins, 1134 M7 tracks open, 1379 obstruction rectangles
    handoff-check-bad: every check fails on its damaged copy, as it must

``make signoff`` took 42 minutes and ``make handoff`` 8, and ``handoff-check``
passed every check of every view before its damaged copies were tried. The
generated pin table came out equal to the committed one. The release bars
leave nothing open (``tb/pending`` is empty), and the record
check compares R1 with the figures that F3 wrote: every one of the 17 recorded
figures came out equal, since the flow repeats exactly at eight threads (setup
+93.8 ps, hold +8.8 ps, 92.16 mW, 534 mm of wire). The other 28 checks gave the
same lines as in F3.
