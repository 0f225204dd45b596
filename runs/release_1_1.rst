.. ===========================================================================
.. release_1_1.rst : release 1.1, run 15 and its release check
.. ===========================================================================

Release 1.1: the signed-off block from run 15
=============================================

Run
---

Release 1.1 takes its figures, its picture and its hand-off views from run 15. Run 15 is one uninterrupted
``make signoff THREADS=8 RUN_NAME=run15`` from a clean clone of commit d352462 with an empty build folder. The
commits between d352462 and the release commit change only documents, run records, signoff/pending and
runs/signoff.csv, so the release commit builds the same block. The release check is ``signoff run --release``
on run 15's build folder, from a clean clone of commit 00fbe68, with a results folder of its own. A first
release check (19:52 to 20:47) ran from a clone in which the lock check found no locked limits to compare, so
it passed with that check not applicable (28 passed). It was run again from a clone in which the lock was
compared, and that second check is the release's.

The run and the check are given in the following table (times in UTC, 2026-12-24).

===================================  ==========  ==========  ===============  ==================================
Step                                 Start       End         Time             Verdict
===================================  ==========  ==========  ===============  ==================================
``make signoff`` (run 15)            07:22:21    13:01:09    20,329 s         SIGNOFF PASS, 28 passed, six not
                                                                              applicable; ``make`` exit 2 (own
                                                                              clock wire report)
``signoff run --release``            20:53:00    21:45:25    3,145 s          SIGNOFF PASS, 29 passed, five not
                                                                              applicable (the release bars, lock
                                                                              and record compared)
===================================  ==========  ==========  ===============  ==================================

Some lines of the release check were these::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 442 s
    PASS  electrical   13 of 13 items passed, 652 s
    PASS  slack        36 of 36 items passed, 656 s
    PASS  clocks       16 of 16 items passed, 1206 s
    PASS  drc          3 of 3 items passed, 2839 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tag_enforcer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Stages
------

The stage figures of run 15 are given in the following table, from the stage reports (setup at SS_aged and hold
at FF on the flow's estimates or extracted wires, as each stage reads them) and the stage times of the run.

=======================================  ===========  =========  ========  =========
Stage                                    Setup WNS    FF hold    Cells     Run time
=======================================  ===========  =========  ========  =========
synthesis                                                        50,360    111 s
floorplan, scan and power grid                                             181 s
global placement                                                           1,735 s
placement and repair                                             62,105    774 s
scan stitching                                                   62,120    32 s
clock tree and repair                    +0.6 ps      +2.2 ps    67,041    528 s
global route, five steps                 -28.7 ps     +9.1 ps    68,564    2,221 s
detailed route                                                             2,694 s
transition repair, three passes          -8.4 ps      +3.3 ps    68,658    7,615 s
repair after routing (22 swaps)          +5.1 ps      +5.0 ps    68,658    816 s
final stage, extracted afresh            +5.1 ps      +5.0 ps    68,658    372 s
GDS and hand-off views                                                     391 s
=======================================  ===========  =========  ========  =========

The first extraction after the detailed route found 228 pins over the transition cap and setup at -40.6 ps. The
transition repair's passes left 12, 2 and 0 pins over the cap (record of run 15). The flow's final report reads
+5.1 ps on the worst setup path, where the sign-off reads +0.9 ps, because the flow's port budgets take another
reference register (Tag Enforcer Design Review, L11).

Sign-off
--------

The whole recorded sign-off of run 15 passed every check in both modes at SS_aged, TT and FF. Its main figures
are setup +0.9 ps at SS_aged (``in_data[50]`` to ``u_parser.current[50]``), hold +5.0 ps at FF, no pin over the
transition cap at any corner, 0 router violations, DRC and LVS clean, a static drop of 1.36% and 90.6 mW on the
workload. runs/signoff.csv holds its recorded figures, and runs/run15_reports.txt holds report excerpts. The
README's target table gives every figure with its check.

Hand-off
--------

The hand-off views were written by ``make handoff`` in run 15 and read back by ``make handoff-check`` in the same
run (every item passed, and each of the six broken views of the self-test failed). Their manifest, as
flow/handoff.tcl wrote it, is runs/release_1_1_manifest.txt. It names the run, commit d352462 and a hash of the
final database and of each view.

Open
----

- The own clock wire report failed on one 6.43 um stretch of clock trunk on M5, the drop to a leaf buffer's
  input under a VDD strap of an M7 pair (93.9% of the trunk wire on M6 and M7). It stands in signoff/pending, and
  ``make signoff`` exits with an error because of it.
- The flow's port budgets take another reference register than the sign-off's (design review L11), so the flow's
  repair never saw the block's thinnest path at its sign-off slack.
- A functional fault of the egress RTL was found after run 15 by a new backpressure sequence (a denied frame
  dropped in the cycle of its own template read lets the next frame leave with the denied frame's template in
  its first beat). Release 1.1 carries it. The fix comes with the next release.
