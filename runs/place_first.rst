First placements
================

Four placements decided the outline and the placement stage. Each ran
``make place THREADS=8`` from the synthesized netlist of the same day; the
figures come from ``build/rsch/reports/5_placed_timing.txt`` and
``5_placed_area.txt``.

P1, 32 queues, no timing repair
-------------------------------

The 71,406-cell netlist on the first outline (die 235.44 x 147.15 um) placed at
49.5% with WNS -79.1 ps and TNS -3,513 ps at SS. The placement stage ran
``repair_design`` only. Failing endpoints by unit:

==============  =========  ==========
unit            endpoints  worst ps
==============  =========  ==========
``g_bank[*]``   32         -79.1
``u_matcher``   62         -62.7
``u_weight``    6          -31.8
``u_intake``    1          -30.0
==============  =========  ==========

The worst paths ran from the weight unit's ``age_zero`` and ``queue_first``
registers into the grants, from the grant registers into the bank slices' match
counts (the phase 3 update), and between bank slices through the intake's
allocation. Five global-placement seeds on an earlier netlist spread from -46
to -113 ps, so one seed decides nothing by itself.

The cell count was 43% over the plan, so ``NUM_QUEUES`` was set to 24
(``synth_counts.rst``) and the outline derived again for 48%: die
217.73 x 136.08 um.

P2, 24 queues, no timing repair
-------------------------------

WNS -61.6 ps, TNS -165.9 ps, three endpoints, all in the phase 3 update of one
bank slice::

    u_matcher.g_bank[11].u_grant.grant_prefer/QN   SDFHx1   fanout 4   slew 252 ps   184 ps
    ... accept of bank 11 ...                                                        543 ps
    rebuffer2917                                   BUFx6f   fanout 15                606 ps
    g_bank[11].u_slice._2721_                      OR2x2    fanout 7                 725 ps
    g_bank[11].u_slice._2722_                      INVx1    fanout 8    slew 161 ps  824 ps
    ... count_state[0] of queue 11 ...

A minimum-size scan flop drives the accept's preference input with a 252 ps
slew, and the match strobe fans out to every queue's count in the slice through
weak cells. Nothing in the RTL is long here: the loop has 21 cells, as planned,
and its cells are undersized. So the fix was made in the placement stage, not
in the RTL.

P3, 24 queues, setup repair at placement
----------------------------------------

``repair_timing -setup`` after ``repair_design`` gave +61.9 ps, but it rebuilt
540 cones of logic, which lengthens the equivalence check. Restricted to
failing paths (``-few_cells -skip_pin_swap``) it repaired nothing (-61.6 ps).
Sizing every cell without rebuilding logic (``-skip_pin_swap``) gave +65.4 ps
and TNS 0, with 30 hold buffers and 2 other buffers added. Cell area rose from
14,190 to 14,254 um2, and SLVT stayed at 4.2% of cells. The stage keeps this
setting.

P4, floorplan corrections
-------------------------

A trial route showed two faults of the floorplan: the macros' pins lay off the
M4 tracks (DRT-0073), and the east scoreboard macro's pin column shorted to its
own M4 supply pins through the router's vias. Macro y is now a multiple of
0.048 um and the east scoreboard macro's x lies 0.046 um past a multiple of
0.048 um. The narrower outline put the scoreboard pair inside the request rows'
span, so the west zone went from 26 to 14 um. Result: WNS +68.8 ps, TNS 0,
utilization 49.2% placed, and the floorplan check passes all eleven items.

Not run at placement: hold (ideal clocks), global route, signal DRC.
