.. ===========================================================================
.. trial16.rst : flow changes after release 1.1, judged at global route
.. ===========================================================================

Trial 16: the flow after release 1.1, at global route and one detailed route
============================================================================

Purpose
-------

Release 1.1 (run 15) was closed by a transition repair after routing whose first pass routed every net again,
from a global route that ended at setup -28.7 ps with 103 pins over the transition cap. The first extraction
after the detailed route found 228 pins over the 80 ps cap and setup at -40.6 ps. These trials judge the
following changes, each at global route, and all of them together on one detailed route:

- the port budgets of the flow's repair sessions count from the register nearest the slow corner's mean, as the
  sign-off does at SS_aged (design review L11);
- drivers beside and between the memories are upsized at global route to a target of 62 ps against 72 ps
  elsewhere, and no buffer goes behind a buffer at its largest size (L12, L13);
- clock buffers and clock gates are moved off the M7 strap pairs after the tree is built (L14);
- spare cell clusters are inserted after global placement;
- every pass of the transition repair after routing routes again only the changed cells' nets and their
  neighbours'.

Trial 16a ran the port budget change alone and trial 16b every change, each from synthesis with an empty build
folder at 8 threads. Trial 16b ran the spare cell script of commit 9dea12a (83 clusters), before the clusters at
the fence centres were added (85 clusters in the flow now). Trial 16s ran the new transition repair stage at 4
threads on run 15's routed database. Other runs shared the machine, so the stage times are upper bounds.

Causes
------

The 228 pins of run 15's first extraction were classed by where their driver stands, by detour and by the step
that made the driver. 165 had their driver beside or between memories, and 111 lay on nets that must cross a
memory. The routed wires follow their guides (median 1.02 of the guide length), so the global-route estimate
already has their length. What it misses is capacitance. Beside and between the memories the extracted wires
carry about 1.2 times the capacitance per um of the estimate (1.04 in open rows), and 118 of the pins had read
72 ps or less on the estimate.

The global route's third step took setup from -0.2 to -55.5 ps in run 15. Only 5 of the worst 50 paths after it
held no cell that the step had changed, and 35 of the 42 changed cells on them were buffers that it had put
beside a driver with no larger size.
Behind a buffer at its largest size such a BUFx4 took over the whole net as a weaker driver (``core_rst_n``: the
stage went from 96 to 161 ps).

The clock trunk stretch on M5 is the drop to the input of a leaf buffer that stood under an M7 strap pair, where
no M7 drop can reach it.

Placing blockages in the narrow channels was not tried. The 2.18 um channels held 22 of the pins, and 21 of
those lay on nets that cross a memory, which a blockage only moves.

Global route
------------

The global route figures are given in the following table (setup at SS_aged and hold at FF on the global-route
estimates, after each of the stage's steps).

=================================  ==================  ==================  ==================
Step                               Run 15              Trial 16a           Trial 16b
=================================  ==================  ==================  ==================
first global route                 -210.5 / -18.1 ps   -211.7 / -18.1 ps   -221.9 / -8.9 ps
after upsizing                     -27.6 / +2.9 ps     -23.5 / +3.1 ps     -40.0 / +3.7 ps
after the second repair            -0.2 / +8.5 ps      -10.3 / +7.0 ps     -17.1 / +3.6 ps
after the transition step          -55.5 / +6.8 ps     -50.6 / +6.0 ps     -22.3 / +4.5 ps
end of the stage                   -28.7 / +9.1 ps     -3.4 / +8.1 ps      -3.9 / +8.4 ps
pins over the cap at the end       103                 120                 71
overflow                           0                   0                   0
stage time                         2,221 s             2,724 s             2,451 s
=================================  ==================  ==================  ==================

The transition step now costs 5.2 ps instead of 55.3 ps. Its first round upsized 191 drivers and buffered 155
gates at their largest size, and put no buffer behind a largest buffer. The 71 pins left over the cap at the
end of the stage are mostly on long nets whose driver is already a buffer at its largest size (the worst,
``_49641_/A``, reads 209.7 ps on the estimate and read 238.2 ps extracted in run 15). Those nets need repeaters
along their length, which only the repair after routing places so far. The goal of no pin over the cap at the end
of the global route is not met.

Clock tree: the strap rule moved 323 clock cells in its first round, and 8 were left under a pair after six
rounds (the legalizer put them back each time). Setup after the tree was -0.2 ps (run 15: +0.6 ps) and FF hold
+1.7 ps, with 67,690 cells including 747 spares (run 15: 67,041).

Detailed route
--------------

Trial 16b routed every net with 0 violations in 2,601 s. The first extraction of the transition repair stage
read the results in the following table.

=======================================  ================  ================
Extracted routed wires, SS_aged          Run 15            Trial 16b
=======================================  ================  ================
pins over the 80 ps cap                  228               120
setup WNS                                -40.6 ps          -20.6 ps
FF hold WNS                              +3.3 ps           +3.5 ps
=======================================  ================  ================

Of the 120 pins, 57 were already over the cap at the end of the global route, on the long nets that L13 leaves
to the repair after routing. Repeaters on those nets before routing would take the count to about 60. The goal
of tens of pins, not hundreds, is therefore not met yet.

The own clock wire report on this routed database (before the repair after routing) no longer finds the M5
stretch of runs 9 to 15. It finds four others, of 4.30 to 7.18 um on M4, on trunk nets whose driver and a leaf
buffer stand in the same row a few um apart (``clknet_3_2_0_u_fifo.store[15].u_gate.gated_clk``: 7.18 um from
the driver at x 138.1 um to the leaf at x 129.2 um, y 30.1 um), with 93.8% of the trunk wire on M6 and M7. The
report therefore still fails, after this fifth attempt.

The transition repair's pass 1 on trial 16b changed 284 cells and routed 6,670 nets again. Its first route
stopped at the end on a pin without an access point (``u_egress.header[216]``), and the second, with that cell's
nets added, ended clean, so the pass's routes took 4,048 s. The extraction after it found 9 pins over the cap,
setup -21.4 ps and FF hold +1.4 ps. The trial was stopped in pass 2, at the end of the session.

Transition repair on run 15's routed database
---------------------------------------------

Trial 16s ran the new stage on run 15's routed database. Its passes are compared with run 15's in the following
table (extracted wires after each pass, SS_aged).

======  ====================================  ====================================
Pass    Run 15: nets routed again, result     Trial 16s: nets routed again, result
======  ====================================  ====================================
1       67,698 (all), 12 pins, -8.5 ps        8,216, 11 pins, -6.9 ps
2       1,123, 2 pins, -8.4 ps                1,816, 7 pins, -13.2 ps
3       74, 0 pins, -8.4 ps                   467, 0 pins, -38.7 ps
======  ====================================  ====================================

No pass routed the whole design, and each ended with 0 routing violations and every net wired. The stage still
took 12,242 s at 4 threads on a shared machine. Each detailed route, whatever the count of nets, spent about
15 minutes on pin access over the whole die and two full iterations of about 20 minutes each, because the router
works on every tile in its first iterations (pass 1: 3,939 s). Routing only the changed nets therefore saves
little time with this router.

The stage left no pin over the cap, but setup fell to -38.7 ps after pass 3, against -8.4 ps in run 15. The worst
path is the core reset's distribution from ``core_rst_n`` to ``desc_push``, which now carries four repeaters of the
three passes (``slew1_buffer_135987``, ``slew2_buffer_136051``, ``slew3_buffer_036058``, ``slew1_buffer_335989``),
each put in for transition alone, behind the global route's ``transition_buffer_1_035967``. The repair after
routing had no setup check, and the threshold swaps of the next stage were not run on this database. The reset
tree's long nets need repeaters placed before routing, where the timing repair still sees them.

Not done
--------

- No trial ran the fixed egress RTL through the flow; trials 16a and 16b used release 1.1's netlist.
- Trial 16b's transition repair, the threshold swaps, GDS, the hand-off views and the sign-off were not run in
  this trial, so neither the sign-off figures nor the spare cells' survival to the final database were checked
  in a full run, and the flow's final report was not compared with the sign-off on the worst input path.
- The goals of the flow rework that are not met: no pin over the cap at the end of the global route (71 left),
  tens of pins at the first extraction (120), and a whole ``make signoff`` within three hours. The stage times of
  trial 16b from synthesis to the detailed route add up to 8,747 s, against 8,276 s in run 15 (global placement
  1,733 s, placement 867 s, clock tree 750 s, global route 2,451 s, detailed route 2,601 s, each beside other
  runs).
- The own clock wire report still fails (four stretches on M4 in trial 16b's routed database).
- The repair after routing lost setup on the core reset's tree in trial 16s (-38.7 ps).
