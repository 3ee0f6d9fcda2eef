Protocol models
===============

Two Murphi models check the in-order release of bundles that complete out of
order, at the smallest size at which requests collide: 2 queues, 2 banks, a
window of 4 bundles a queue, 2 entries a (bank, queue). ``make model`` builds
them with rumur (Debian package ``rumur``), compiles the verifiers with
``-O2 -mcx16`` and fails unless each run ends with "No error found". They are
not part of CI.

Message model (``model/rsch_messages.m``)
-----------------------------------------

One rule a message: credit, request, allocation at the intake head, match,
command (the activate and all reads of a bundle as one message), completion in
any order, stray completion, release, bank and activate holds, one core reset
a run and the end of the sweep. A message that the receiving state does not
expect is an assertion: a completion for a tag that is not outstanding (unless
it is a stray, which must be dropped), a second completion for a bundle, a
command while held or for a tag already at the controller, and a release that
carries no pointer, a pointer not held, a pointer of another bundle or a bundle
out of sequence. Invariants: credit within the queue manager's grant, a
completed lane holds its own pointer, occupancy within depth. Liveness: from
every state, a state with every request drained is reachable; one reset a run
keeps the reset from meeting it.

Pipeline model (``model/rsch_pipeline.m``)
------------------------------------------

Cycle by cycle: the four-phase slot, intake register and FIFO with its ready
rule, per-bank write buffers and SRAM ports, match heads and counts, credits
and one age bit, grant and accept of both iterations with the rotating
precedence, reservations, selection and the flight table, the scoreboard lanes
with their lap polarity, the completion window check, the release scan and the
power-up sweep over random scoreboard contents. Four runs are kept apart
(collision of two queues, a queue past a full window into its second lap,
holds, a stray completion), so the checker explores their sum, not their
product.

What the models leave out
-------------------------

- Bank timing: a read may wait any number of cycles, which stands for tRCD and
  tCCD_L; tRC, tRRD and tFAW are not modelled (the testbench checks them on
  every command).
- Weights: one age bit and no penalty or write-turn input; the tie rules are
  checked by the reference model and the testbench only.
- The register port and the timing registers; a core reset in mid-traffic in
  the pipeline model (only the power-up sweep is there; the message model has
  one reset a run).
- Only bank 0 is held alone in the pipeline model's hold run, and one stray
  completion is sent a run.

Runs
----

On the commit that adds this page, eight cores, two verifier threads each:

================  ===========  ==============  ======  ================
model             states       rules fired     time    result
================  ===========  ==============  ======  ================
rsch_messages     2,594,182    24,465,555      89 s    No error found
rsch_pipeline     6,283,314    18,476,290      214 s   No error found
================  ===========  ==============  ======  ================

``make model-bad`` runs each model once with one fault put in and passes only
if the verifier reports an error. With a release that does not wait for the
completion, the message model stops at once on "ownership: release carries no
buffer pointer". With the lane's done bit read without its lap polarity, the
pipeline model fails the invariant "a lane that looks done holds its own
bundle's completion" in the wrap run after 763,716 states; writing its long
error trace makes that run take over ten minutes.

The rules the models rest on are the specification's: a request is sent only
under a credit already granted, exactly one completion a bundle, credits and
completions ignored until the sweep ends. The final versions report no error,
so no counterexample has been turned into a testbench case from these runs.
