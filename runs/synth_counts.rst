First synthesis: cells per unit
===============================

This run is the first synthesis of the full RTL, at ``NUM_QUEUES = 32``, flat at SS against the
func SDC (1111 ps, 35 ps setup uncertainty, 5% derate, SRAMs at 10%).

================  =============================================================================
date              2026-12-22
command           ``make synth THREADS=8``
sources           RTL on top of 1ea1525, before it was committed; sha256 of the 18 files of
                  ``design.json`` in their order begins c42a709e4d16eb3b
synthesis         version as in the tools README, 8 threads, 24 s wall, 43 s CPU, 0.9 GB
reports           ``build/rsch/reports/synth/`` (``cells_by_unit.txt``, ``estimate.txt``,
                  ``paths.txt``)
================  =============================================================================

Cells per unit
--------------

Cells include the 18 SRAM macros and the 308 clock-gate cells that the RTL places. The last
column is the statement of work's estimate under "Function".

====================  ======================================  ======  =========  ========  ========
unit                  instances                               cells   registers  area um2  estimate
====================  ======================================  ======  =========  ========  ========
intake                ``u_intake``                             1,910        397     258.2
bank slices           ``g_bank[0..15].u_slice``               31,758      4,912   9,972.6
intake and pointers   the two rows above                      33,668      5,309  10,230.8    11,000
weights               ``u_weight``                            10,542      1,156   1,335.0     4,000
matcher               ``u_matcher``                           18,974        617   2,317.8    22,000
timers and builder    ``u_bank_timers``, ``u_cmd_builder``     4,964        858     652.7     2,000
scoreboard            ``u_scoreboard``                         2,595        364     861.6     6,000
register port         ``u_regport``, ``u_config``                609        157      83.6     2,000
top level             reset synchronizers and glue               244          4      36.7
total                                                         71,596      8,465  15,518.2    47,000
====================  ======================================  ======  =========  ========  ========

A bank slice is 1,985 cells with 307 registers, and its SRAM macro takes 365 um2 of its 623 um2.
The 18 macros take 6,398 um2 of the total, so the standard cells take 9,120 um2 before scan. The
cells are 84.7% RVT, 9.8% LVT and 5.4% SLVT.

The RTL as committed in d031afc, after a few more edits, gives 71,406 cells (8,600 registers,
15,266 um2), and the estimate then misses the clock by 11 ps on a path from a grant register of
the matcher to the match head of a bank slice.

The total is 43% over the plan of about 50,000 cells. Intake and pointers are three times their
estimate, and the weights are two and a half times theirs. The queue count sets the size, so we
synthesized the same RTL with ``NUM_QUEUES`` set to 28 and to 24 in a copy of the package:

==============  ======  =========  ========  =====================
``NUM_QUEUES``  cells   registers  area um2  estimate slack (ps)
==============  ======  =========  ========  =====================
32              71,596      8,465  15,518.2  1
28              62,635      7,691  14,357.6  6
24              52,937      6,933  13,202.1  0
==============  ======  =========  ========  =====================

At 24 queues the matcher is 12,029 cells, the weights 6,516 and the bank slices 25,146. Of the
allowed values, 24 is nearest 50,000 cells.

Unit borders
------------

The units keep their borders in synthesis, and the modules below them are flattened. A build
optimized across all module borders gave 68,482 cells, 3.8% fewer, but 11,170 of them
fell to the top level and could not be counted to a unit. The estimate's slack was the same to
within 10 ps, so we keep the borders.

Worst paths at SS
-----------------

Synthesis estimates the layout's wires and a clock tree, and by that estimate the clock is met
with 1 ps to spare. The four latest paths between registers all run in the matching loop:

================================  ==================================================  ======  =====
from                              to                                                  levels  slack
================================  ==================================================  ======  =====
``u_matcher/matched_prev[8]``     ``u_matcher/g_bank[1].u_grant.grant[8]``            12      1 ps
``u_matcher/bank_first[11]``      ``g_bank[8].u_slice/g_queue[12].count_state[0]``    21      7 ps
``u_matcher/matched_prev[4]``     ``u_matcher/g_bank[5].u_grant.grant[1]``            12      7 ps
``u_matcher/bank_first[1]``       ``g_bank[5].u_slice/g_queue[12].count_state[0]``    21      8 ps
================================  ==================================================  ======  =====

The grant paths spend 400 ps of the cycle in two nets of fan-out 33 (``matched_prev`` and its
inverter, slews of 250 to 350 ps), which repair in layout will buffer. The path into the bank
slice is the phase 3 update: 21 cells from the accept result to the match count of one queue.
The ports have room: the latest output (``rl_valid``) has 73 ps to spare.

With ideal clocks and wire loads by fan-out alone, the worst slack is -208 ps (TNS -65.6 ns), on
the scoreboard's ``write_lane`` registers. Each of them drives 128 write-mask pins of the two
scoreboard SRAMs through one inverter, a net that synthesis leaves to the layout's buffering.

At 24 queues
------------

The package now sets ``NUM_QUEUES = 24`` on top of d031afc. The same command on those sources
(sha256 begins 39f94dcdb7e638a6) gave 53,051 cells:

==================  ======  =========  ========
unit                cells   registers  area um2
==================  ======  =========  ========
intake               1,594        341     216.9
bank slices         26,740      4,016   9,162.6
weights              6,542        793     839.4
matcher             10,560        584   1,286.0
timers and builder   4,714        858     636.7
scoreboard           2,104        308     804.8
register port          618        157      84.0
top level              179          4      23.4
total               53,051      7,061  13,053.8
==================  ======  =========  ========

The estimate again meets the clock by 1 ps. The four latest paths run from the matcher's
``matched_prev`` registers into the grant registers (12 to 15 cells, 0.5 to 2 ps of slack), and
the latest output (``rl_valid``) has 82 ps to spare. The 128-pin write-mask net of the scoreboard
sets the fan-out-only figure of -206 ps, as before. The cells are 85.8% RVT, 9.0% LVT and 5.2%
SLVT.

This netlist was placed, and the placed netlist (``5_detail_place``) was proved equal to the RTL
by the equivalence check in 10 s.

Not checked
-----------

The RTL was still changing while these runs were made, so the counts should be taken again once
it is frozen.
