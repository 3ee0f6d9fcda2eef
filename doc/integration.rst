Bowline-RSCH integration notes
==============================

The read scheduler is one flat hard block of 217.728 x 136.080 um, with its
origin at the south-west corner of the die. The chip places 64 copies of it,
one per pseudo-channel of two HBM3 stacks. These notes give what the chip team
needs to place, feed, clock, test and time those copies. The interface itself
(ports, protocols, registers) is in the interface document, and the reasons
behind the floorplan are in the specification, sections Floorplan, Power grid
and bumps, and Clocking.

Placement on the chip's grids
-----------------------------

A copy is placed by its origin (X, Y) in chip coordinates. We assume the chip
uses the kit's track definitions from its own origin, and the bump arrays of
the specification (VSS bumps at (50i, 50j) um and VDD bumps at
(25 + 50i, 25 + 50j) um, both on a 50 um pitch). Four grids then bind:

==================  =================================  ==========================
grid                in block coordinates               condition in R0
==================  =================================  ==========================
M5 pins (N and S)   x = 0.012 + 0.048k um              X multiple of 0.048 um
M4 pins (W and E)   y = 0.012 + 0.048k um              Y multiple of 0.048 um
free M7 tracks      x = 0.016 + 0.192m um              X multiple of 0.192 um
bump sites          VSS at (0, 0), pitch 50 um         X and Y multiples of 50 um
==================  =================================  ==========================

In R0 all four hold together when X is a multiple of 600 um and Y a multiple
of 150 um (the least common multiples of the conditions). The free M7 tracks
then also keep the same phase on the chip's M7 grid in every copy, so one
chip-wide pattern of every third track serves all of them.

No other orientation keeps all four. With a mirror about the y axis (MY), the
north and south pins need X = 0.024 um modulo 0.048 and the free M7 tracks
need X = 0.032 um modulo 0.064, which no X meets, so either the pins or the M7
tracks leave their grid. A mirror about the x axis (MX) needs Y = 0.024 um
modulo 0.048 for the pins and Y = 13.920 um modulo 50 for the bumps, which no
Y meets either. MY also swaps the east and west pin edges, MX the north and
south ones, and R180 both. The block is therefore placed in R0 only.

Pins
----

Each interface sits on the edge that faces its neighbour, with one register
next to its pins:

- North: the queue manager (``rq_``, ``cr_``, ``rl_``), on M5.
- South: the memory controller (``cmd_``, ``cp_``) and ``clk`` and ``rst_n``,
  on M5.
- East: the write scheduler (``ws_``), on M4.
- West: the register port (``reg_``), ``scan_en``, ``scan_mode`` and the 17
  scan chains, on M4.

Budgets count from the mean clock arrival at the block's registers. The
external delay is what the chip may spend outside the block, from its own
register to the pin or from the pin to its own register.

The floorplan places the pins of each edge from the logic that reaches them,
so the layouts of the present sources have their pins at new places along the
same edges and layers, up to 15.2 um from those of release 1.4
(``cp_bank_hold``). A chip floorplanned for release 1.4's pins must move its
routes to the positions in the table below, which ``make handoff`` writes from
the final DEF.

.. include:: integration_pins.rst

Routing over the block
----------------------

Signal and clock wires inside the block use M2 to M7. Every third M7 track,
starting with the first track at x = 0.016 um, is kept free over the whole
height of the block: 1,134 of its 3,402 vertical M7 tracks. The chip may route
north-south buses of minimum width on those tracks across the block. Nothing
else may be drawn on M1 to M7 over the block, and the LEF abstract covers all
of it but those tracks. M8 and M9 carry only the supply straps.

Supply straps and bump feeds
----------------------------

The grid ends in M8 straps of 1.6 um, east-west, and M9 straps of 1.6 um,
north-south, which alternate between VSS and VDD every 4 um (centres at
x = 3.080 + 4k um). In the abstract the M8 and M9 straps are the block's
supply pins. The chip's
bump pads (16 um squares) lie directly over them, and each pad feeds its own
net on the two straps of that net that run under it, so the block needs no
chip-level grid of its own. The south-west corner of the block must lie on a
VSS bump site, which the placement rule above keeps.

The static drop inside the block is held to 3% of the supply on each rail.
The block takes the whole 3% from bump to cell, so the chip's budget for the
path from its supply to the bumps must come on top of it.

Clocks, resets and modes
------------------------

==============  ================  ==============================================
port            period            notes
==============  ================  ==============================================
``clk``         1.111 ns          south edge, one tree, SRAM clock pins on it;
                                  1.000 ns in the 1.0 GHz speed grade
``reg_clk``     10 ns             west edge, own tree, asynchronous to ``clk``
``rst_n``       asynchronous      active low, released through a synchronizer
``reg_rst_n``   asynchronous      active low, resets the register port side
==============  ================  ==============================================

Each reset is asserted asynchronously and released inside the block through
its own two-stage synchronizer. The synchronized reset stays asserted for two
edges of its clock after the pin rises, and every other flop resets
synchronously on those edges, so the clock must run through the release.
``reg_clk`` must give at least two rising edges with ``reg_rst_n`` low before
``rst_n`` is released, because the register port's flops clear only on those
edges. After a core reset the scoreboard is swept for 128 cycles, and
``rq_ready`` first rises when the sweep ends. No request may be sent before.

The block has two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In
``shift``, both are 1, both clocks run at 100 MHz, and ``scan_mode`` holds
every SRAM disabled, so a shift never writes a macro. After a shift the chip
must assert ``rst_n`` and wait for ``rq_ready`` before traffic, because the
shift leaves every register with scan data.

Scan chains
-----------

==========  ===========  ===========  =================================
chain       clock        length       scan_out
==========  ===========  ===========  =================================
0 to 15     ``clk``      439 or 440   0 and 8 inverting, others not
16          ``reg_clk``  43           inverting
==========  ===========  ===========  =================================

Chains 0 and 8 have 439 flops and the others on ``clk`` 440. Every flop but
the stages of the four synchronizers is on a chain. Chains 0, 8 and 16 invert,
so the tester must expect the complement of the shifted data at their
``scan_out``. Each chain input and output has a budget of 40% of the shift
period against its own clock. The lengths and senses are those of the scan
shift simulation on the final netlist (``make scan-shift TEST_STAGE=final``).

The SRAMs
---------

The kit's SRAM views are stand-ins, and three figures of this block rest on
assumptions about them:

- Timing: the views are typical only and serve both corners, with a 10%
  derate. They state no internal clock latency. We assume 100 ps at the slow
  corner and 50 ps at the fast one, and the tree places each SRAM clock pin
  about that much ahead of the flops. Hold into the macros carries 50 ps more
  uncertainty in the constraints, and setup into them the same 60 ps, 25 ps
  more than the clock's. The SRAM path report checks the slow corner's
  latency.
- Power: 1.8 mW for each request SRAM and 2.5 mW for each scoreboard SRAM at
  full rate, added by the sign-off to what the views state.
- Drop: the drop analysis takes the same power.

When real views arrive, the SRAM clock branch must be placed again from their
stated latency (the tree's target, in the clock-tree stage), and the SRAM path
report and the whole sign-off run again. The SRAM paths table below shows how
far the branch may move before it does.

SRAM paths
----------

The table gives the worst slack of the paths out of and into each SRAM type in
mode ``func``, from the routed layout with its extraction (``make sram-paths``
on the layout of run U1). Setup and hold into the macros already carry the
60 ps of uncertainty at their clock pins. Early and late are how far the SRAM
clock branch may move from where it stands before a group fails. The branch
moves at both corners at once, so the allowance of a type is the smaller of
its two corners. All figures are estimates, because they rest on the
typical-only views and the assumed latency.

==========  ======  =========  ========  ========  =======  =====  =====
SRAM        corner  setup out  hold out  setup in  hold in  early  late
==========  ======  =========  ========  ========  =======  =====  =====
request     SS      610.2      53.7      502.2     155.7    53.7   155.7
request     FF      720.7      120.9     772.5     19.2     120.9  19.2
scoreboard  SS      758.1      94.0      341.9     169.6    94.0   169.6
scoreboard  FF      789.8      141.8     698.6     21.4     141.8  21.4
==========  ======  =========  ========  ========  =======  =====  =====

The request SRAM pins arrive 105.8 ps ahead of the mean flop arrival at SS and
47.7 ps ahead at FF (scoreboard 104.9 and 45.1 ps). A macro that samples and
launches the whole assumed latency after its pin leaves 105.7 ps (request) and
119.6 ps (scoreboard) of the late allowance at SS, and 19.2 and 21.4 ps at FF.
Real views with a longer latency than assumed at FF, or a branch that arrives
later, would cut first into hold into the macros at FF. A branch that arrives
earlier cuts into hold out of them at SS, which has 53.7 ps.

Hand-off views
--------------

``make handoff`` builds every view from the final database into
``build/rsch/handoff/`` and checks each one with a short script, which is also
run on a damaged copy of the view and must fail there
(``make handoff-check-bad``). The views are not committed.

=====================  ==============================================  ==================================================
view                   contents                                        check
=====================  ==============================================  ==================================================
``rsch.gds``           the merged, filled layout that the sign-off     checked by the sign-off's DRC and LVS
                       checks
``rsch.v``             final scan-inserted netlist, no taps or fill    every port connected, scan ports on the chains
``rsch_slow.spef``,    extraction of the routed layout with the kit's  every net of the netlist with a load is annotated
``rsch_fast.spef``     rules
``rsch.lef``           size, pins as placed, M1 to M7 covered but the  reads with the technology LEF, pins equal the
                       free M7 tracks, M8 and M9 straps as pins        DEF's, free M7 tracks open, pins reachable
``rsch_slow.lib``,     timing model of mode ``func`` at SS and at FF   reads in the timer, ports equal the netlist's
``rsch_fast.lib``
``rsch_func.sdc``,     the constraints as read, in plain numbers       read on the netlist at both corners with no
``rsch_shift.sdc``                                                     missing object, no ``source`` or variable
``rsch_pins.csv``      every port bit with its edge, layer, location,  every port once
                       clock and budget
``clock_report.txt``   arrival at every SRAM clock pin and at the      the report's own skew and insertion checks
                       flops that drive and capture it, SS and FF
``rsch_spares.csv``    the grade and A1 only: every spare cell with    each spare present as listed, each tied input on
                       its place, the tie or net of each pin and the   its group's tie, outputs open, used spares on
                       clock leaf of its flop                          their listed nets
=====================  ==============================================  ==================================================

The grade's views are written to ``build/rsch_1g/handoff/`` and A1's to
``build/rsch_1g_a1/handoff/``. A1's Liberty models are compared arc by arc with
the grade's, and its LEF pins with 1.0's. A1 changes only M1 to M4 and V1 to V3
of the grade's layout, so a top level that has the grade's abstract keeps it.
The compact derivative's views are written to ``build/rsch_compact/handoff/``.
Its Liberty models are compared arc by arc with 1.1's, and its LEF pins with
1.0's by edge, order along the edge, layer, size and track, since its outline
is smaller.

Some limits of these views:

- The kit has one extraction model, so the slow and the fast SPEF carry the
  same wires. Nothing is scaled.
- Each Liberty model is written in a session of its own with one corner
  loaded, from the func constraints without ``set_driving_cell``, so the
  clock-to-output of the fast model is the fast corner's. The writer leaves
  out the exceptions between the two clocks, which bound only the register
  port's internal crossings.
- Drivers with no load (the unused SRAM read bits, for example) have no wire
  and no entry in the SPEF. The SPEF check counts them apart.
- The LEF has no SYMMETRY line, because the block is placed in R0 only, and
  no antenna data, because the kit's LEFs carry none.

Release 1.1, queue pause ECO
----------------------------

Release 1.1 adds the queue pause registers (``QUEUE_PAUSE_LO`` at 0x04 and
``QUEUE_PAUSE_HI`` at 0x05, see the interface note) and is laid out in release
1.0's outline, pins and power layers. For the chip:

- No pin moves. Ports, pin shapes, pin order, the outline, the M8 and M9 grid
  and the free M7 tracks are those of 1.0, and the sign-off's frozen check
  holds them to 1.0's routed layout. The regenerated pin table equals 1.0's.
- Software sees two new registers. Until it writes them, 1.1 behaves as 1.0
  does, and 0x04 and 0x05 read 0 in both releases.
- Every view is replaced: GDS, netlist, both SPEF, LEF, both Liberty models,
  the SDC of both modes, the pin list and the clock report. The LEF keeps 1.0's
  size, pins and free tracks, so a floorplan made for 1.0 stands.
- The scan chains keep their ports. The sixteen ``clk`` chains hold three
  flops more each (442 or 443), and the ``reg_clk`` chain keeps its 43. Test
  patterns made for 1.0 must be generated again.
- Timing at the pins keeps the same budgets, and the sign-off of 1.1 checks
  them as for 1.0. The Liberty models of 1.1 replace 1.0's for the top's
  timing. ``make handoff`` compares them arc by arc with 1.0's: both corners
  have the same 235 pins and 468 arcs, and the largest changes are listed in
  the table below.

=========================================  ================  ================
largest changes, 1.1 against 1.0           SS                FF
=========================================  ================  ================
``rl_valid`` output transition             +222.9 ps         +72.4 ps
``rl_valid`` clock-to-output               +203.0 ps         +75.4 ps
``rl_pointer[5]`` output transition        -156.9 ps         -60.4 ps
``rst_n`` setup                            +83.0 ps          +51.5 ps
``clk`` minimum period                     -23.4 ps          +4.0 ps
other arcs                                 within 155.2 ps   within 67.8 ps
=========================================  ================  ================

The figures come from ``make handoff-compare`` on the views of runs U2 (1.1)
and U1 (1.0), each laid out from the present sources (run H4).

``make handoff`` writes 1.1's views into ``build/rsch_pause/handoff/``
beside 1.0's and checks each of them in the same way.

1.0 GHz speed grade
-------------------

The 1.0 GHz grade (``rsch_1g``) is release 1.1's function laid out anew at a
1.000 ns ``clk``, with ``reg_clk`` and scan shift unchanged at 10 ns. It drops
into the slot made for 1.0, because the outline, the pins, their order and the
power layers are 1.0's. The grade's hand-off shows this in its LEF abstract,
whose size, pins and free M7 tracks can be set beside 1.0's, and in the
arc-by-arc comparison of its Liberty models with 1.0's, which requires the
same pins and arcs at both corners.

Its port budgets are 1.0's scaled to the shorter period, and are given in the
specification (Speed grades, Clock and port budgets). The pin table above
holds the 900 MHz budgets. The grade is placed and its scan chains stitched
anew, and test patterns must be generated for it. Its SRAM power for power and
drop analysis is given in the specification (Speed grades, SRAM power).

The bank timing registers count ``clk`` cycles (interface note, Command
timing). The defaults of 1.0, 1.1 and 1.2 were chosen at 900 MHz, and in the
1.0 GHz grade each stands for a shorter time. All three releases keep them.
Revision A1 of the grade (``rsch_1g_a1``) changes only these seven reset
values, to 1.0's times at 1.000 ns rounded up to whole cycles, so that each
A1 default stands for at least the time of 1.0's at 900 MHz:

=============  ======  ===========  ===========  ======  ===========
\              1.0, 1.1 and 1.2                  A1
-------------  --------------------------------  -------------------
register       cycles  at 1.111 ns  at 1.000 ns  cycles  at 1.000 ns
=============  ======  ===========  ===========  ======  ===========
``T_RC``       43      47.77 ns     43.00 ns     48      48.00 ns
``T_RCD``      13      14.44 ns     13.00 ns     15      15.00 ns
``T_RPRE``     17      18.89 ns     17.00 ns     19      19.00 ns
``T_RRD_S``    2       2.22 ns      2.00 ns      3       3.00 ns
``T_RRD_L``    4       4.44 ns      4.00 ns      5       5.00 ns
``T_FAW``      15      16.67 ns     15.00 ns     17      17.00 ns
``T_CCD_L``    2       2.22 ns      2.00 ns      3       3.00 ns
=============  ======  ===========  ===========  ======  ===========

The defaults are reset values, not the timing of any memory device, and are
not a safe memory timing at either grade by themselves. Software must write
the bank timing registers for the grade and the memory in use before it sets
``CONTROL.enable``, converting each time of the memory to cycles of the
grade's ``clk`` and rounding up. The registers take a write only while
``CONTROL.enable`` is 0 and ``STATUS.idle`` is 1. Any other write is refused
and sets ``STATUS.timing_refused``. A core reset returns them to the defaults,
so they must be written again after it, before the scheduler is enabled.

A1's defaults do not give the grade's full rate. ``T_FAW`` of 17 cycles
limits the reads to 30.1 GB/s, and ``T_RRD_L`` and ``T_CCD_L`` lie above the
full-rate bounds (specification, Speed grades, Timing defaults of revision
A1). The grade's 32.0 GB/s needs ``T_FAW`` programmed to 16 cycles (16 ns),
and the chip must confirm that the memory allows it.

Compact derivative
------------------

The compact derivative (``rsch_compact``) is release 1.1's function at the
same 1.111 ns ``clk`` in a smaller block of 200.556 x 125.550 um (25,180 um2,
85.0% of 1.1's), for a chip that takes it in place of 1.1. Its ports, their
edges and their order along each edge are 1.0's, and its interface, port
budgets, register map, clocks, resets, modes and SRAM power are 1.1's. The
floorplan behind it is in the specification (Compact derivative).

Placement
~~~~~~~~~

The derivative is placed in R0 at X multiples of 600 um and Y multiples of
6 um. X keeps the free M7 tracks and the north and south pins on the chip's
grids and the bump arrays at the same offset in x as for the block. Y keeps
the east and west pins on the M4 tracks, and its 25 offsets against the bump
arrays (0 to 48 um in steps of 2 um) were each analysed for static drop
(below). Copies may therefore stand one over the other at a pitch of 126 um,
where the block needs 150 um. In columns of copies on the 600 um grid a copy
takes 200.556 x 126 um, 25,270 um2, against 1.1's 217.728 x 150 um,
32,659 um2, and 64 copies save 0.473 mm2.

Pins
~~~~

Every pin keeps its edge, layer and shape, and the pins of each edge keep
1.0's order. Runs of neighbouring pins keep their own spacing, and each run
moved with its edge, so a bus stands about 8% nearer the west or south end
than in 1.0. The derivative's pin list (``rsch_pins.csv`` of its hand-off)
gives every position. The groups lie at:

=======  ====================================  ====================  ====================
edge     pins                                  1.0 and 1.1, um       derivative, um
=======  ====================================  ====================  ====================
north    ``cr_``                               31.60 to 32.84        29.05 to 30.30
north    ``rq_`` and ``rq_ready``              151.88 to 174.16      139.88 to 160.43
north    ``rl_``                               176.36 to 200.75      162.44 to 185.00
south    ``cp_bank_hold``, ``cp_act_hold``     52.24 to 67.88        47.96 to 62.60
south    ``clk``                               85.16                 78.44
south    ``rst_n`` and ``cmd_``                95.72 to 99.66        88.00 to 91.93
south    ``cp_tag``, ``cp_pointer``,           189.90 to 193.07      174.78 to 177.95
         ``cp_valid``
east     ``ws_turn``                           87.18 to 87.47        80.41 to 80.70
west     ``reg_``                              47.72 to 51.95        43.93 to 48.16
west     ``scan_en``, ``scan_mode``            72.49, 82.57          66.88, 76.19
west     ``scan_in``, ``scan_out``             9.90 to 126.16        9.13 to 116.41
=======  ====================================  ====================  ====================

Supply and drop
~~~~~~~~~~~~~~~

The grid is the block's, with the M9 straps at the same pitch and phase
(centres at x = 3.080 + 4k um), so the bump pads stand over its straps as over
the block's. The north row of VDD pads may straddle the north edge and the
east column of VSS pads the east edge, and each feeds only the strap points
over the die. The static drop was analysed at each of the 25 offsets in y
with the sign-off's own power of each instance. The worst, at 40 um, drops
2.34% on VDD and 1.87% on VSS (1.89% at 38 um), over the south scoreboard
macro, within the block's 3% (``make ir-offsets`` on the views of run U5). The
sign-off feeds the derivative at that offset and reads 2.13%. As for the
block, the chip's budget from its supply to the bumps comes on top. Power for
the chip's budget is 41.4 mW, against 40.9 mW for 1.1 (runs U5 and U2).

What the chip changes
~~~~~~~~~~~~~~~~~~~~~

- The footprint, the placement lattice and the pin positions above. Routes to
  the pins must follow them, in the same order.
- The LEF abstract and the Liberty models of the derivative replace 1.1's.
  The models have 1.1's pins and arcs, with new delays (compared arc by arc
  in its hand-off). The free M7 tracks keep their phase on the chip's grid.
- The scan chains are stitched anew by location, so test patterns must be
  generated for the derivative. Its spare cells are listed in its spare list,
  as the grade's are.
- Power and the SRAM figures are 1.1's. The derivative's clock tree is its
  own (its clock report is in the hand-off).

Low-power derivative
--------------------

The low-power derivative (``rsch_lp``) takes the compact derivative's place
with the same footprint, lattice, pins, grid, bump feeds, interface, port
budgets, register map, clocks, resets, modes and SRAM power. It differs in
the clock gating of its registers, which the specification describes
(Low-power derivative), and so in its netlist, clock tree and timing views.

Power for the chip's budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip budgets each copy by its standard cells with the clock tree and the
SRAMs at the assumed figures (1.8 mW a request SRAM and 2.5 mW a scoreboard
SRAM, 33.8 mW a copy). The cells' figures are the sign-off's power of each
final view at TT:

=====================  ===================  ====================  ====================
run of the bench       compact derivative   low-power derivative  saving
=====================  ===================  ====================  ====================
``test=workload``      7.602 mW             5.890 mW              1.712 mW, 22.5%
``test=pause``         7.441 mW             5.726 mW              1.714 mW, 23.0%
=====================  ===================  ====================  ====================

A copy therefore counts 39.7 mW on the workload against the compact
derivative's 41.4 mW, and 64 copies save 109.6 mW. The gating choices were
made from the workload run, so the pause run, which no choice was made from,
is given beside it (runs U5, U6 and U7 of the run records). The
static drop stays within 2.33% on VDD and 1.89% on VSS at every bump offset of
the lattice with the sign-off's power of each instance, and the sign-off feeds
the grid at the compact derivative's worst offset, 40 um (2.13%).

What the chip changes
~~~~~~~~~~~~~~~~~~~~~

- The LEF abstract is the compact derivative's in outline, pins and layers.
  The Liberty models have the same pins and arcs with new delays, compared
  arc by arc with the compact derivative's in the hand-off.
- The power figure per copy above replaces the compact derivative's.
- The scan chains are stitched anew, so test patterns must be generated for
  this netlist. Each clock gate takes ``scan_en`` as its test enable, so every
  flop is clocked in shift.
- The spare list is the derivative's own, with the compact derivative's plan.

Placement lattice of the released builds
----------------------------------------

1.0, 1.1, A0 and A1 can take the derivative's lattice, X multiples of 600 um
and Y multiples of 6 um in R0, in place of the 150 um in Y given under
Placement on the chip's grids. The 150 um came from the bump sites alone. A Y
multiple of 6 um is a whole number of M4 tracks (125), so the east and west
pins stay on their grid, and X keeps the other grids as before. The bump
arrays then stand at any even offset in y from the block, 0 to 48 um, and the
south-west corner need not lie on a VSS bump site.

The static drop of each build was analysed at all 25 offsets, on its final
views and with its own sign-off power of each instance (run U8 on the views of
runs U1 to U4). Every offset stays within the block's 3% on both rails:

=======  ==============  ==============  ===============  ==========
build    worst VDD       worst VSS       offsets over 3%  lattice
=======  ==============  ==============  ===============  ==========
1.0      2.38% at 30 um  1.93% at 12 um  none             600 x 6 um
1.1      2.37% at 30 um  1.93% at 12 um  none             600 x 6 um
A0       2.64% at 30 um  2.14% at 12 um  none             600 x 6 um
A1       2.64% at 30 um  2.14% at 12 um  none             600 x 6 um
=======  ==============  ==============  ===============  ==========

The worst point of every build lies over the east scoreboard macro, 37 um from
the nearest VDD feed. The sign-off's own drop check feeds each build at offset
0 only, so the other offsets rest on ``make ir-offsets``. Copies may now stand one over the
other at a pitch of 138 um instead of 150 um. A copy then takes
217.728 x 138 um (30,046 um2) against 32,659 um2, and 64 copies save
0.167 mm2. As before, the chip's budget from its supply to the bumps comes on
top of the 3%.
