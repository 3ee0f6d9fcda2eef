Bowline-RSCH interface
======================

This note specifies what is seen at the ports and registers of ``rsch``. It is
written so that a testbench and a reference model can be built from it alone.
Cycle numbers count edges of ``clk`` (1.111 ns at 900 MHz, 1.000 ns in the
1.0 GHz speed grade). "Cycle t" is the interval that ends with edge t, and a
port value "in cycle t" is the value sampled at that edge. Every functional input is sampled into a boundary register at the end of
the cycle in which it is presented, and every functional output is driven from
a register.

Parameters
----------

==================  =====  =====================================================
name                value  meaning
==================  =====  =====================================================
``NUM_QUEUES``      24     queues served; queue identifiers are 5 bits wide
``NUM_BANKS``       16     banks of the pseudo-channel; group = bank[3:2]
``BANK_DEPTH``      8      pending bundles per (bank, queue)
``WINDOW``          32     outstanding bundles per queue, request to release
``FLIGHT``          8      bundles between activate selection and last read
``SCAN_CHAINS``     17     chains 0 to 15 on ``clk``, chain 16 on ``reg_clk``
==================  =====  =====================================================

``NUM_QUEUES`` is a constant of ``rsch_pkg`` and may be set between 24 and 32.
A queue identifier at or above it is out of range wherever it appears.

Ports
-----

North edge, queue manager:

================  ===  =====  ====================================================
port              dir  width  meaning
================  ===  =====  ====================================================
``rq_valid``      in   1      a bundle read request is presented
``rq_ready``      out  1      the request is taken at the end of a cycle with both
``rq_queue``      in   5      queue
``rq_bank``       in   4      bank
``rq_row``        in   15     row
``rq_column``     in   5      first column
``rq_length``     in   2      reads less one (3 is a four-read bundle)
``cr_valid``      in   1      a credit update is presented; always taken
``cr_queue``      in   5      queue
``cr_count``      in   4      bundles of credit added
``rl_valid``      out  1      a bundle is released
``rl_queue``      out  5      queue of the released bundle
``rl_pointer``    out  15     buffer pointer that the bundle's completion carried
================  ===  =====  ====================================================

South edge, memory controller:

==================  ===  =====  ==================================================
port                dir  width  meaning
==================  ===  =====  ==================================================
``clk``             in   1      core clock, 900 MHz (1.0 GHz in the speed grade)
``rst_n``           in   1      core reset, asynchronous assertion, active low
``cmd_act_valid``   out  1      activate command
``cmd_act_bank``    out  4      bank
``cmd_act_row``     out  15     row
``cmd_rd_valid``    out  1      read command
``cmd_rd_bank``     out  4      bank
``cmd_rd_column``   out  5      column
``cmd_rd_autopre``  out  1      read with auto-precharge; marks a bundle's last read
``cmd_rd_tag``      out  10     {queue, sequence} of the bundle
``cp_valid``        in   1      completion of one bundle; always taken
``cp_tag``          in   10     {queue, sequence}
``cp_pointer``      in   15     buffer pointer of the bundle's data
``cp_bank_hold``    in   16     bank b is held by the controller
``cp_act_hold``     in   1      no new activate may be started
==================  ===  =====  ==================================================

East edge, write scheduler:

============  ===  =====  ========================================================
port          dir  width  meaning
============  ===  =====  ========================================================
``ws_turn``   in   4      bit g: bank group g would turn the bus around from writes
============  ===  =====  ========================================================

West edge, register port and scan:

===============  ===  ===========  ==============================================
port             dir  width        meaning
===============  ===  ===========  ==============================================
``reg_clk``      in   1            register port clock, 100 MHz, asynchronous
``reg_rst_n``    in   1            register port reset, active low
``reg_req``      in   1            four-phase request
``reg_write``    in   1            1 for a write
``reg_addr``     in   8            register address
``reg_wdata``    in   16           write data
``reg_ack``      out  1            four-phase acknowledge
``reg_rdata``    out  16           read data, valid while ``reg_ack`` is high
``scan_en``      in   1            scan shift enable
``scan_mode``    in   1            scan mode; holds every SRAM disabled
``scan_in``      in   17           chain inputs
``scan_out``     out  17           chain outputs, low until the chains are stitched
===============  ===  ===========  ==============================================

Normal operation
----------------

After both resets the configuration registers hold their defaults and the
scheduler is disabled. Software writes the timing registers and the turnaround
penalty, then sets ``CONTROL.enable``. The queue manager grants credits on
``cr_`` and sends requests on ``rq_``. Each accepted request becomes one bundle
with the next sequence number of its queue (0 to 31, wrapping). For each
bundle the block sends one activate and ``length + 1`` reads, all with the tag
{queue, sequence}, to columns ``column``, ``column + 1`` and so on (modulo 32).
The last read has ``cmd_rd_autopre`` set. The controller returns exactly one
completion per bundle once all its data is in the buffer, with the buffer
pointer. The block releases the bundles of each queue in sequence order, each
with the pointer of its own completion.

Rules for the queue manager:

- A request may be sent only when a credit already granted to its queue covers
  it, counting every request of that queue sent so far. Credit is then never
  waited for behind a release.
- It keeps each (bank, queue) at most 8 and each queue at most 32 bundles
  between request and release. A request beyond either limit is not lost: it
  stalls the link until there is room.
- After a core reset it sends no credit before the first cycle in which
  ``rq_ready`` is high, and starts its credit count afresh.

Rules for the controller:

- It forwards commands as they come. The block has already met every timing of
  its registers between its own commands.
- It holds a bank (``cp_bank_hold``) while it uses the bank for writes or
  refresh, and all activates (``cp_act_hold``) while it needs the row bus.
  Activates may still leave up to 4 cycles after a hold is seen at the pin,
  and reads of bundles already activated are still sent, so the controller
  raises a hold ahead of its need by 4 cycles plus the read window
  (``T_RCD + 8 * T_CCD_L`` cycles at most, with ``T_RCD`` and ``T_CCD_L`` each
  taken as at least 1).
- It is reset with the core, so no completion is outstanding across a core
  reset, and it precharges every bank as it leaves reset.

Command timing
--------------

The block keeps every rule below between its own commands, counting cycles
between the commands' cycles at the ports. A register value of 0 means no
constraint beyond the fixed rules. Each interval is timed with the register's
value at the command that starts it, so a timing write applies to intervals
that start after it.

=============  ===================================================================
register       rule
=============  ===================================================================
``T_RC``       activate to activate, same bank
``T_RCD``      activate to each read of its bundle (0 is taken as 1)
``T_RPRE``     read with auto-precharge to the next activate of that bank
``T_RRD_S``    activate to activate, different bank groups
``T_RRD_L``    activate to activate, same bank group
``T_FAW``      an activate and the fourth activate before it
``T_CCD_L``    read to read, same bank group
fixed          activates at least 4 cycles apart, and those of one bank group at
               least 4 x ``T_CCD_L`` apart (``T_CCD_L`` taken as at least 1); at
               most one read per cycle
=============  ===================================================================

Full rate (one four-read bundle every 4 cycles, 28.8 GB/s) needs ``T_RRD_S``
and ``T_RRD_L`` of at most 4, ``T_FAW`` of at most 16, ``T_CCD_L`` of at most 2,
and successive bundles in different bank groups. The builder prefers a group
other than the last activate's to get that. With banks drawn at random, some
slots find free banks in the last activate's group only, and up to a few read
cycles in a thousand can then be lost.

Registers
---------

The register port is a four-phase handshake on ``reg_clk``. The master sets
``reg_write``, ``reg_addr`` and ``reg_wdata``, raises ``reg_req`` and holds
them all until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is
high. The master then lowers ``reg_req``, and must not raise it again before
``reg_ack`` has fallen. Every access is acknowledged, to any address.
Reads of unmapped addresses return 0 and writes to them are ignored.

=======  ====================  ======  =========  ====================================================
addr     name                  access  reset      fields
=======  ====================  ======  =========  ====================================================
0x00     ``ID``                RO      0x5253     block identifier
0x01     ``CONTROL``           RW      0x0000     bit 0 ``enable``
0x02     ``STATUS``            RW1C    0x0300     sticky flags below; bits 8 and 9 read only
0x03     ``PENALTY``           RW      0x0010     bits 7:0 turnaround penalty
0x04     ``QUEUE_PAUSE_LO``    RW      0x0000     bit q pauses queue q, q = 0 to 15 (ECO build)
0x05     ``QUEUE_PAUSE_HI``    RW      0x0000     bit q-16 pauses queue q, q = 16 to 31 (ECO build)
0x10     ``T_RC``              RW      by build   bits 6:0
0x11     ``T_RCD``             RW      by build   bits 5:0
0x12     ``T_RPRE``            RW      by build   bits 6:0
0x13     ``T_RRD_S``           RW      by build   bits 3:0
0x14     ``T_RRD_L``           RW      by build   bits 3:0
0x15     ``T_FAW``             RW      by build   bits 5:0
0x16     ``T_CCD_L``           RW      by build   bits 2:0
0x20     ``RELEASES``          RO      0          bits 15:0 bundles released, wrapping; a release
                                                   counts from the cycle after its ``rl_`` cycle
=======  ====================  ======  =========  ====================================================

Rows marked (ECO build) exist only in the build with the queue pause change,
release 1.1, which is described under Pausing a queue. In release 1.0 both
addresses are unmapped.

The timing registers count ``clk`` cycles. Releases 1.0, 1.1 and 1.2 reset
them to values chosen at 900 MHz, so in release 1.2, the 1.0 GHz grade, each
stands for a shorter time. Revision A1 of the grade (``rsch_1g_a1``) resets
them to 1.0's times at its 1.000 ns ``clk``, each rounded up to whole cycles.
Nothing else in the register map differs.

=============  =============  ===========  ======  ===========
register       1.0, 1.1, 1.2  at 1.111 ns  A1      at 1.000 ns
=============  =============  ===========  ======  ===========
``T_RC``       43             47.77 ns     48      48.00 ns
``T_RCD``      13             14.44 ns     15      15.00 ns
``T_RPRE``     17             18.89 ns     19      19.00 ns
``T_RRD_S``    2              2.22 ns      3       3.00 ns
``T_RRD_L``    4              4.44 ns      5       5.00 ns
``T_FAW``      15             16.67 ns     17      17.00 ns
``T_CCD_L``    2              2.22 ns      3       3.00 ns
=============  =============  ===========  ======  ===========

Bits of ``STATUS``:

===  ======================  ===============================================  ===============================
bit  name                    set when                                         set at the end of
===  ======================  ===============================================  ===============================
0    ``rq_range``            a request for a queue at or above                the cycle in which the intake
                             ``NUM_QUEUES`` was dropped                       examines the head
1    ``cr_range``            a credit for a queue at or above                 the cycle after the ``cr_``
                             ``NUM_QUEUES`` was dropped                       cycle
2    ``cr_overflow``         a credit count saturated at 255                  the second cycle after the
                                                                              ``cr_`` cycle
3    ``cp_stray``            a completion for a tag that is not outstanding   the second cycle after the
                             was dropped                                      ``cp_`` cycle
4    ``timing_refused``      a timing register write was refused              the cycle in which the core
                                                                              takes the write
8    ``idle``                (read only) no reservation, no bundle in
                             flight; 1 from the cycle in which the last
                             bundle's last read is at ``cmd_rd_``
9    ``ready``               (read only) the core is out of reset and swept
===  ======================  ===============================================  ===============================

Writing 1 to a sticky bit clears it. A flag set in the same cycle as its clear
stays set. Unused bits read 0.

The timing registers (0x10 to 0x16) can be written only while
``CONTROL.enable`` is 0 and ``STATUS.idle`` is 1. A write at any other time is
acknowledged, leaves the register unchanged and sets ``timing_refused``.
``CONTROL`` and ``PENALTY`` can be written at any time. A new penalty is used
from slot s+1 when the core takes the write in phase 0, 1 or 2 of slot s, and
from slot s+2 when it takes it in phase 3.

Pausing a queue
---------------

This section holds for the ECO build only. Firmware stops the scheduling of a
queue, for example to drain an egress port or to flush a queue, by setting its
bit in ``QUEUE_PAUSE_LO`` or ``QUEUE_PAUSE_HI``, and lets it compete again by
clearing the bit. No reset is needed and the other queues are not disturbed.
Both registers can be written at any time. Bits of queues at or above
``NUM_QUEUES`` read 0 and ignore writes.

While a queue is paused:

- it takes part in no match, so no new bundle of it is reserved;
- its requests are still taken into the request SRAMs within the (bank, queue)
  and window limits, and the queue manager's rules are unchanged;
- its credits still count, and a credit update for it is added as usual;
- its credit age is held: it neither grows nor is cleared, and it grows again
  from the first slot in which the queue is no longer paused;
- bundles of it that were already matched still activate, read, complete and
  release in order, and its completions are still taken.

The age is held because a pause is not time spent waiting for the scheduler. A
released queue therefore neither overtakes the queues that waited meanwhile nor
loses the place that it had before the pause.

The scheduler copies both registers into the pause bits of the slot at the end
of every slot. A write that the core takes in phase 0, 1 or 2 of slot s applies
from slot s+1, and one taken in phase 3 from slot s+2. A pause or a release of
a queue therefore applies from the second slot after the write at the latest,
as a new ``PENALTY`` does. With one queue or several paused and the others with
enough work, the others keep one four-read bundle a slot (28.8 GB/s).

Where requests meet
-------------------

=================================================  =================================================
case                                               outcome
=================================================  =================================================
intake write and builder read on one request SRAM  the read goes first; the write waits one cycle or
                                                   more in the bank slice, and the (bank, queue)
                                                   count rises only once it is written
completion write and release read on one           the release read never uses a word in the cycle
scoreboard word                                    it is written; the queue is scanned again later
completion and release on one scoreboard word      a completion for the head sequence makes it
                                                   releasable from the next scan on; the order of
                                                   release never changes
equal weights                                      credit age decides; of two ages at 255, the one
                                                   that reached 255 in the earlier slot, and of two
                                                   that reached it in the same slot, the one first
                                                   in the rotating order of the slot after that;
                                                   otherwise the rotating priority of the slot
                                                   (queue ``s mod NUM_QUEUES`` first in slot s, then
                                                   upward)
two granting banks of one queue                    a bank of a group not turning first when the
                                                   queue's age and the penalty are both non-zero,
                                                   then the rotating bank priority (bank ``s mod
                                                   16`` first in slot s, then upward)
full (bank, queue), 8 bundles pending              the head request waits at the intake, ``rq_ready``
                                                   falls within 3 cycles, later requests wait behind
full window, 32 bundles of a queue outstanding     as for a full (bank, queue)
queue at or above ``NUM_QUEUES`` on ``rq_``        taken, dropped at the intake head, ``rq_range`` set,
                                                   no sequence number used
queue at or above ``NUM_QUEUES`` on ``cr_``        dropped, ``cr_range`` set
credit overflow                                    the count saturates at 255, ``cr_overflow`` set
credit update and match on one queue in one cycle  both apply: count + added - 1
completion for a tag that is not outstanding       dropped, ``cp_stray`` set; a tag is outstanding from
                                                   its request until its release
second completion for an outstanding tag           outside the controller's rules; the bundle is
                                                   released once, with the pointer of either
                                                   completion, and ``cp_stray`` may be set
timing register written while enabled or busy      refused, ``timing_refused`` set
several reservations legal for one activate        the oldest whose group differs from the last
                                                   activate's, else the oldest; age by match slot,
                                                   then by bank number
several bundles with a read legal in one cycle     the one activated first
held bank                                          not matched, and its reservation waits
pause written in the cycle its queue is matched    (ECO build) the match stands; a write taken in
                                                   phase 3 of slot s applies from slot s+2, so the
                                                   queue can still be matched in slot s+1
pause of a queue with a reservation that is not    (ECO build) the reservation stands, and its bundle
yet activated                                      is activated, read, completed and released as usual
every queue paused                                 (ECO build) no new match; reservations and bundles
                                                   in flight finish, ``STATUS.idle`` rises once no
                                                   reservation is left and the last bundle in flight
                                                   has sent its last read; releases follow as
                                                   completions arrive
pause bit of a queue at or above ``NUM_QUEUES``    (ECO build) the write is ignored and the bit reads 0
core reset with pause bits set                     (ECO build) both registers return to 0 with the
                                                   rest of the configuration, so after the sweep no
                                                   queue is paused
register port reset alone with pause bits set      (ECO build) the bits are kept and scheduling goes
                                                   on unchanged
access to 0x04 or 0x05 in the first cycle after a  (ECO build) after a core reset the access is served
reset ends                                         once the sweep is over and reads 0; after a
                                                   register port reset alone it returns the bits as
                                                   they stood before the reset
=================================================  =================================================

Resets
------

``rst_n`` resets the core (every ``clk`` register) and ``reg_rst_n`` the
register port's ``reg_clk`` side. Each is asserted asynchronously and released
through its own two-stage synchronizer. ``reg_clk`` must give at least two
rising edges with ``reg_rst_n`` low before ``rst_n`` is released, because the
register port's flops clear only on those edges.

A core reset alone clears all scheduling state: requests, reservations,
credits, ages, bundles in flight and windows. Configuration returns to the
defaults. After release, the scoreboard is swept for 128 cycles, and
``rq_ready`` first rises when the sweep ends, in the cycle that is phase 0 of
slot 0. Until then ``rq_ready`` is low, ``cr_`` and ``cp_`` are ignored, no
command is sent, and the register port starts no new transfer (a request that
is waiting is served afterwards). A register transfer that the core has already
acknowledged completes: the core keeps its acknowledge and read data until it
sees the request fall, so the port never gives a short acknowledge or data that
no register held. The core can still take an access at the first ``clk`` edge
after ``rst_n`` falls. It is served from the values held before the reset, and
a write acknowledged before a core reset is lost to the defaults. A read of ``STATUS.ready`` after reset returns 1 once the sweep is
over. In the ECO build the two pause registers belong to the configuration,
so a core reset clears them, as it does ``CONTROL``, and a register port reset
alone keeps them.

A register port reset alone clears only the ``reg_clk`` side of the port. The
configuration and all scheduling state are kept. A transfer in progress is
abandoned: the core sees its request fall and drops its acknowledge.
``reg_ack`` and ``reg_rdata`` clear at the first ``reg_clk`` edge after
``reg_rst_n`` falls. A write whose transfer the reset abandons may or may not
take effect. The port's reset ends when its synchronizer releases it, at the
second rising edge of ``reg_clk`` with ``reg_rst_n`` high, and the port takes
a new request in the first ``reg_clk`` cycle after that.

No port accepts a transfer while the logic behind it is in reset.

Timing of the ports
-------------------

=================  ==============================  ============
group              budget at the pins              clock
=================  ==============================  ============
``rq_ cr_``        input 610 ps                    ``clk``
``rl_ rq_ready``   output 555 ps                   ``clk``
``cmd_``           output 390 ps                   ``clk``
``cp_``            input 445 ps                    ``clk``
``ws_``            input 500 ps                    ``clk``
``reg_``           input and output 4.0 ns         ``reg_clk``
``scan_``          40% of the shift period         either
=================  ==============================  ============

In mode ``shift``, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
100 MHz. A core reset is needed after shift before functional traffic.

Figures for verification
------------------------

These follow from the rules above and were settled with the reference model:

- ``rq_ready`` first rises 130 cycles after the first ``clk`` edge with
  ``rst_n`` high: two cycles of reset synchronizer and 128 of sweep.
- A hold seen at the pins in cycle h stops every activate from cycle h+5 on.
- ``T_RRD_L`` applies between two activates of the same bank too.
- With ``T_RPRE`` at 0, a bank is free in the cycle its auto-precharge read is
  at the port.
- Payload fields of ``cmd_act_`` and ``cmd_rd_`` are 0 while their valid is
  low; ``rl_queue`` and ``rl_pointer`` keep the last release's values (0 after
  a core reset).
- Every register transfer, read or write, returns the register's value from
  before the access on ``reg_rdata``.
- The core takes a register access in the ``clk`` cycle that ends with the
  fourth ``clk`` edge after the ``reg_clk`` edge at which ``reg_req`` is first
  sampled high (counting the first ``clk`` edge after that ``reg_clk`` edge as
  the first), provided the core is ready. A write takes effect at the end of
  that cycle.
- A lone completion for the head of a queue is released on ``rl_`` six cycles
  after its ``cp_`` cycle; releases of one queue come at most one in four
  cycles.
