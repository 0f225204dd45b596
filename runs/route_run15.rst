.. ===========================================================================
.. route_run15.rst : clean-checkout run 15, three-pass transition repair in full
.. ===========================================================================

Run 15: the three-pass transition repair in a full run
======================================================

Purpose
-------

Run 14 left 2 pins over the 80 ps transition cap at SS_aged. The fixes that followed it (repeaters kept out of
the memories' keep-outs, commit a16701c; up to three repair passes, commit d700269) left no pin over the cap in
trials on run 13's routed database (run 14 record, trials 2 and 3), but had not run in full. Run 15 is one
uninterrupted ``make signoff THREADS=8 RUN_NAME=run15`` from a clean clone of commit d352462 with an empty build
folder. The transition row of signoff/pending was taken out before the run, since a stale row fails its check.

Stages
------

Every stage up to the detailed route gave run 14's figures (placement, clock tree and global route reports
equal line for line; 228 pins over the cap on the extracted routed wires, setup -40.6 ps, FF hold +3.3 ps).
Stage times: global placement 1,735 s, placement 774 s, clock tree 528 s, global route 2,221 s, detailed route
2,694 s, transition repair 7,615 s (two analysis sessions of 2 threads each ran alongside during global
placement).

The transition repair stage ran all three passes (figures from its log, extracted wires after each pass):

======  ===============================  ====================  ===============  ===========================
Pass    drivers over the pass's target   cells changed         nets routed      extracted afterwards
        (first round)                    (new buffers)         again
======  ===============================  ====================  ===============  ===========================
1       743 over 68 ps                   783 (88)              67,698 (all)     12 pins, setup -8.5 ps
2       27 over 72 ps                    28 (5)                1,123            2 pins, setup -8.4 ps
3       3 over 72 ps                     3 (1)                 74               0 pins, setup -8.4 ps
======  ===============================  ====================  ===============  ===========================

Repeaters asked for inside a memory's keep-out and moved back towards their driver: 30 log lines in pass 1, one
in pass 2, one in pass 3 (``net27322``'s repeater, from (80.59, 87.75) to (68.45, 71.20) um). Each detailed
route ended at 0 violations and every net with two or more pins has a wire. Passes 1 and 2 equal trial 2 of the
run 14 record and pass 3 equals its trial 3 (which ran at 4 threads), figure for figure. FF hold on the
extracted wires after pass 3: +3.3 ps.

Sign-off
--------

Transition repair 7,615 s, timing repair 816 s (22 threshold swaps; the stage's own view: setup +5.1 ps,
FF hold +5.0 ps, 68,658 cells). The whole run took 20,329 s (5 h 39 min) from 07:22.

Whole recorded sign-off run, both modes, SS_aged, TT and FF: **SIGNOFF PASS tag_enforcer: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record.** Electrical passed at every corner (no pin over
the 80 ps cap; run 14: 2 at SS_aged). Setup +0.86 ps at SS_aged (``in_data[50]`` to ``u_parser.current[50]``),
hold +5.0 ps at FF, +7.9 ps at TT, +11.6 ps at SS_aged; clocks 16 of 16; routing, DRC, LVS, parasitics, ir,
power (90.6 mW), rtl, equiv, gatesim (20 of 20), goals passed. The figures equal trial 2's of the run 14 record
except the electrical check.

Own checks: the clock wire report failed on the same 6.43 um stretch on M5 (93.9% of the trunk wire on M6 and
M7; in signoff/pending), so ``make signoff`` exited with an error. The scan shift simulation and its self-test,
the skew report (56.9 ps register skew at SS_aged), the SLVT share (0.62% placed, 1.03% final), the four-state
reset simulation, utilization (52.0% at floorplan, 59.5% final) and the hand-off read-back with its self-test
passed. Excerpts are in runs/run15_reports.txt; runs/signoff.csv and the layout picture come from this run.

Correlation on the input port paths
-----------------------------------

The flow's final report read +5.1 ps on the worst setup path and the sign-off +0.86 ps on the same path, the
4.2 ps seen in trial 2 of the run 14 record. The cause (the flow's two-corner session picks another reference
register for the port budgets than the sign-off's per-corner sessions) and a fix tried in an analysis session
are in runs/eco_correlation.rst. The fix is not in the flow yet, so the sign-off's setup margin of run 15 is
thin (0.86 ps) and the flow does not see it.
