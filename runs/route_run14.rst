.. ===========================================================================
.. route_run14.rst : clean-checkout run 14, repeater places in the transition repair
.. ===========================================================================

Run 14 and its trials: repeater places in the transition repair on the routed database
======================================================================================

Purpose
-------

Run 13 left 5 pins over the 80 ps transition cap at SS_aged and 10 nets unrouted by the transition repair
stage (the second fixed in commit 2e60940, not yet run in full). This record gives the cause of the 5 pins,
the fixes tried on run 13's routed database, and run 14: one uninterrupted ``make signoff`` from a clean
checkout of commit ad39caf.

Cause of run 13's last pins over the cap
----------------------------------------

The 5 pins lie on three 2-pin nets, each from a gate at its largest size to a repeater that pass 2 of the
stage put on the gate's long net (run 13's final database, sign-off parasitics at SS_aged):

===============  ====================  ==========================  ==========  =========  ==============
Driver           at (um)               repeater, at (um)           wire (fF)   distance   slew (ps)
===============  ====================  ==========================  ==========  =========  ==============
``_39264_``      (96.9, 103.4)         BUFx12f (138.2, 103.7)      10.05       41 um      87.8 / 89.3
AO221x2
``_47780_``      (148.1, 128.0)        BUFx12f (189.1, 128.8)      11.06       41 um      80.3 / 83.8
OA22x2
``_39326_``      (54.1, 98.0)          BUFx12f (96.2, 99.9)        8.33        42 um      78.6 / 80.2
AO221x2
===============  ====================  ==========================  ==========  =========  ==============

(slew at the gate's output and at the repeater's input.) The stage asks for a repeater at the midpoint between
the driver and its loads' centre, but each of the three gates stands in a channel beside a row of memories
(the binding memories at x = 58.8 to 92.2 um, the policy memories at 100.9 to 134.3 um, template 0 at 152.5 to
185.7 um), and the midpoint lies over the memories, where there are no rows (rows stop 3.24 um east and west
of every macro). Legalization then moved each repeater to the nearest free row, on the far side of the
memories, so the x2 gate drove the whole crossing (35 to 42 um) and the repeater's 2 fF input. From the three
nets, such a gate's slew rises by about 5 ps a fF over some 25 ps, which puts 20 um of wire near 60 ps.

Fixes
-----

=====================================  =====================================================================
Change (commit)                        Reason
=====================================  =====================================================================
a repeater stands no farther than      the gates above drove 35 to 42 um at 79 to 89 ps; 20 um puts such a
20 um from a driver that is not a      gate near 60 ps
buffer (ad39caf)
a repeater that would stand in a       legalization moved repeaters asked for over a memory to its far side,
memory's row keep-out is moved back    whatever fraction of the way was asked for (trial 1 below)
towards its driver, one site at a
time, until clear (a16701c)
up to three passes, a later pass on    a pass-2 net of a cell beside a changed one came out longer when routed
the wires of the pass before, until    again, and over the cap (trial 2 below)
none is over the cap or nothing
changes (commit of this record)
=====================================  =====================================================================

Trial 1: the 20 um rule on run 13's routed database (flow ad39caf)
------------------------------------------------------------------

``make signoff THREADS=8 RUN_NAME=trial14`` on a copy of run 13's build folder, so that every stage up to the
detailed route was kept and the flow ran from the transition repair stage on (9,733 s). Its stages give run
14's figures exactly (run 14 below):

- Pass 1: the same resizing as run 13 (743 drivers over 68 ps, 783 cells changed, 88 buffers, 68 of them
  repeaters); extracted afterwards 7 pins over the cap (run 13: 10), setup -8.7 ps (run 13: -11.2 ps).
- Pass 2: 29 drivers over 72 ps, 22 resizes, 8 buffers (6 repeaters), 29 cells changed, 1,100 nets routed
  again; extracted afterwards 2 pins over the cap (run 13: 4), setup -26.7 ps (run 13: -33.8 ps).
- Timing repair: setup +5.5 ps at sign-off.
- The two pins left: ``slew2_buffer_136075/A`` (80.3 ps), the repeater of ``_39326_`` above, asked for at 20 um
  from the gate and moved by legalization to the same place as in run 13, past the binding memories; and
  ``clkbuf_leaf_80_clk_regs/A`` (80.2 ps), on the clock branch ``clknet_5_11_0_clk_regs`` (a BUFx16f driving
  nine clock buffers over 120 um, resized from BUFx12f by pass 1), which read 78.7 ps before pass 2 and came
  out over the cap after pass 2 routed its neighbours again.
- The 10 open nets of run 13 are gone: every net has a wire, and the sign-off's routing, lvs and parasitics
  checks failed only on their pending rows, under which nothing failed any more. The own hand-off read-back
  passes.

Trial 2: the keep-out rule on run 13's routed database (flow a16701c)
---------------------------------------------------------------------

``make signoff THREADS=8 RUN_NAME=trial15`` on another copy of run 13's build folder, run alongside run 14.

- Pass 1: 35 of the 68 repeaters were asked for inside a memory's keep-out and were moved back towards their
  drivers (5 of them to the driver itself); extracted afterwards 12 pins over the cap, setup -8.5 ps.
- Pass 2: 27 drivers over 72 ps, 25 resizes, 5 repeaters (one moved clear of a memory), 28 cells changed,
  1,055 nets routed again; extracted afterwards 2 pins over the cap, setup -8.4 ps (trial 1: -26.7 ps).
- Timing repair: 22 swaps, setup +5.1 ps on the stage's extraction.
- Sign-off (whole run, both modes, three corners): SIGNOFF FAIL, 24 passed; routing, lvs and parasitics failed
  only on their stale pending rows, as in trial 1; electrical open. Setup +0.9 ps at SS_aged, hold +5.0 ps at
  FF, +7.9 ps at TT, +11.6 ps at SS_aged; register skew 54.1 ps; 68,657 cells. The worst setup path is the
  same in the flow's final report and in sign-off (``in_data[50]`` to ``u_parser.current[50]``), but sign-off
  reads its arrival 4.2 ps later (1,173.6 against 1,169.4 ps); in trial 1 the two differed by 0.5 ps. The
  cause of that gap on an input port path has not been looked at, and it leaves the sign-off's setup margin
  thin with this flow.
- The two pins left: ``_64071_/B1`` (82.5 ps) and ``_64112_/A1`` (81.9 ps), two loads of ``net27322``: a
  BUFx16f below the binding memories at (63.8, 65.9) um drives four loads up the 2 um channel between the
  binding and policy memories, to y = 111 um. Pass 2 read those pins under 72 ps; the net was routed again as
  a neighbour of a changed cell and came out longer.

Trial 3: a third pass on trial 2's result (flow d700269)
--------------------------------------------------------

The third pass alone, run on trial 2's transition repair database in the stage's own modes (apply, route,
extract, each in a session of its own as the stage runs them) at 4 threads:
3 drivers over 72 ps, 2 resized, one repeater for ``net27322`` (asked for at (80.6, 87.8) um inside the binding
memories' keep-out and moved back to (68.5, 71.2) um, beside its driver), 3 cells changed, 69 nets routed
again. The detailed route ended at 0 violations and every net has a wire. Extracted afterwards: 0 pins over the
cap, setup -8.4 ps, FF hold +3.3 ps. The timing repair and the sign-off were not run on this database, so its
result at sign-off (after the threshold swaps, on the sign-off's own extraction) is not known.

Run 14
------

``make signoff THREADS=8 RUN_NAME=run14`` from a clean clone of commit ad39caf, build folder empty, ran
uninterrupted from 00:52 for 18,227 s (5 h 4 min; alongside trials 1 to 3 for most of it). Stages up to the detailed route
gave run 13's figures exactly (228 pins over the cap on the extracted routed wires, setup -40.6 ps, FF hold
+3.3 ps), and the transition repair stage gave trial 1's.

Sign-off (whole run, both modes, three corners): SIGNOFF FAIL, 24 passed; failed routing, lvs and parasitics;
open electrical; six not applicable. Every figure equals trial 1's. Setup +5.5 ps at SS_aged (run 13: +5.8 ps),
hold +5.1 ps at FF, +8.8 ps at TT, +12.6 ps at SS_aged; clocks 16 of 16 (register skew 55.7 ps in sign-off, 58.5 ps
in the own report; port registers within 25.2 ps of their mean; clock transition 47.0 ps); static drop 1.36%
(9.52 mV); power 90.6 mW; 68,660 placed cells, cell area 9,293.9 um2; die 37,287.5 um2; router 0 violations,
DRC 0 on the windows drawn.

- Routing, lvs, parasitics: each failed on one item only, its pending row, under which nothing failed any more
  (``nothing fails under the pending row tag_enforcer:routing:opens: remove the row``). Every net has a wire:
  the fix of commit 2e60940 closed run 13's 10 open nets. The rows were written for run 13 and were still in
  the checkout; they are removed now.
- Electrical: 2 pins over the 80 ps cap at SS_aged, ``slew2_buffer_136075/A`` (80.3 ps) and
  ``clkbuf_leaf_80_clk_regs/A`` (80.2 ps), none at TT or FF; causes as in trial 1.
- Own checks: the clock wire report failed on the same 6.43 um stretch on M5 (94.0% of the trunk wire on M6 and
  M7), so ``make signoff`` exited with an error; the scan shift simulation, the four-state reset simulation,
  the SLVT share, utilization and the hand-off read-back passed.

The README's figures, the layout picture, runs/signoff.csv and the pending list come from run 14; excerpts of
its reports are in runs/run14_reports.txt.
