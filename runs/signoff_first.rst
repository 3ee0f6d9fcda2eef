First whole sign-off runs
=========================

Two whole runs of the sign-off command, ``signoff run signoff/rsch.toml -j 8``,
on the routed GDS of the full design (``NUM_QUEUES`` = 24), both modes (``func``
and ``shift``), every corner. ``runs/signoff.csv`` is generated: it is the
figure record that the second run wrote with ``--record``, committed unchanged.
The runs' report folders lie under the build folder and are not kept; the
figures below are the ones the runs printed and recorded.

Run F1: SIGNOFF FAIL
--------------------

Three checks failed; the layout itself routed clean (no DRC, no overflow).

``crossings``
  The reset synchronizers and the two register-port synchronizers were
  reported as crossings without a declared synchronizer. Diagnosis: the
  configuration named no ``[[crossing]]`` entries. Fix: one entry for each
  crossing the specification names (``reg_clk`` to ``clk`` request and ack
  synchronizers, both reset synchronizers), the reset ones with
  ``modes = ["func"]`` and the scan path given an entry of its own.

``electrical`` (port buffers)
  Inputs driving more than one cell straight from the pin, and scan outputs
  driven by a flop of the chain with no buffer. Fix: ``buffer_ports -inputs``
  in the detailed-placement stage, and a buffer on each ``scan_out`` in the
  scan stitch stage.

``record``
  The run was made without ``--record``. Fix: the recorded run below.

Run F2: SIGNOFF PASS
--------------------

``SIGNOFF PASS rsch``: 28 checks passed. Not applicable: ``frozen`` (no
earlier frozen layout), ``antenna`` (the kit states no antenna rules),
``rebuilt``, ``levels`` (one flat level), ``faults`` and ``record`` as the
command reports them for a single level.

================================  ======================  =====================
figure                            F2                      limit
================================  ======================  =====================
setup slack, SS, func             +57.5 ps                >= 0
hold slack, FF                    +8.6 ps                 >= 0, no waiver
setup slack, shift                +5.6 ns                 >= 0
bench_read_gbps                   28.803                  >= 28.8
bench_free_to_act_cycles          9                       <= 12
synth_cells                       53,033                  about 50,000
die                               217.73 x 136.08 um      1.6:1
cell area                         7,765 um2
utilization, routed               50.2%
power (workload activity)         91.9 mW (SRAMs 84.6)
IR drop                           2.32% (16.2 mV)         3%
clock latency / skew              275 ps / 33.3 ps        350 ps / 80 ps
clock slew                        27 ps
port skew                         14.6 ps
coverage, lines / branches        100% / 100%             90%
mutants, all / control            86.7% / 90%             85% / 70%
wire length                       527 mm
================================  ======================  =====================

The flow's own figures on the same layout (``build/rsch/reports/final_timing.txt``,
own extraction) are setup +48.3 ps at SS and hold +9.5 ps at FF; they repeat
exactly on a rebuild at eight threads.

What stays open
---------------

- Power and IR drop count the SRAMs at the assumed 1.8 and 2.5 mW, and the
  skew counts an assumed SRAM internal clock latency of 100 ps (SS) and 50 ps
  (FF): the kit's views give neither, so these figures are estimates.
- Hold margin at FF is 8.6 ps; the flow repairs to a margin and sign-off reads
  within 1 ps of the flow.
- Mutant figures of F2 are from the testbench of that run. Survivors and the
  tests added since are listed in the testbench notes (``tb/README.rst``).
