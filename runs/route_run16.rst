.. ===========================================================================
.. route_run16.rst : run 16, the whole run meant for release 1.2, and trial 18
.. ===========================================================================

Run 16: the whole run meant for release 1.2
===========================================

Run
---

Run 16 is one uninterrupted ``make signoff THREADS=8 RUN_NAME=run16`` from a clean clone of commit 0d52903 with
an empty build folder, started at 08:39:50 UTC on 2026-12-25. It carries every change listed under "After release
1.1" in the README: the egress fix (design review T1), the flow's port budget reference register at the slow
corner (L11), the global route's targets and repeaters (L12, L13, L15, L16), clock cells off the M7 strap pairs
(L14), the spare cells, and the transition repair after routing that routes again only the changed cells' nets
and their neighbours'. Analysis sessions of two threads and trial 18 (six threads) shared the machine from the
global route on.

The run did not give a release. Its repair after routing left 2 pins over the 80 ps transition cap, on one net,
so the sign-off's electrical check fails on them (figures under Sign-off below), and release 1.1 stays the
signed-off release. The cause is in the following sections, and the fix is in the flow since commit ace8283
(design review L17), judged by trial 18.

Stages
------

The stage figures are from the stage reports and logs (setup at SS_aged and hold at FF, on the flow's estimates or
extracted wires as each stage reads them); the times are those that ``make`` printed.

=========================================  ===========  =========  ========  =========
Stage                                      Setup WNS    FF hold    Cells     Run time
=========================================  ===========  =========  ========  =========
grade setup                                                                  26 s
synthesis                                                                    98 s
floorplan, scan and power grid                                               173 s
global placement                                                             1,587 s
placement, spare cells and repair          -9.1 ps                 63,274    925 s
scan stitching                                                               43 s
clock tree and repair                      -0.3 ps      +2.2 ps              755 s
global route, five steps                   -15.0 ps     +8.0 ps    70,201    2,415 s
detailed route                                                               2,843 s
transition repair, three passes            -8.7 ps      +4.0 ps              6,379 s
repair after routing (42 swaps)            +5.1 ps      +5.1 ps              698 s
final stage, extracted afresh              +5.1 ps      +5.1 ps    70,241    365 s
GDS and hand-off views                                                       349 s
=========================================  ===========  =========  ========  =========

The flow's stages took 16,656 s (4 h 38 min) up to the hand-off views; the own checks and the whole sign-off
run came after them (see Sign-off). The goal of three hours for a whole ``make signoff`` is missed. The
transition repair after routing took 6,379 s, most of it in three detailed routes of 1,724, 1,371 and 1,248 s.
Each of those routes spends about 22 minutes however few nets it routes again: pin access for the whole design
(5 to 8 minutes) and the router's first two iterations, which visit every part of the die (6 to 9 minutes each).
The pass that routed 127 nets took as long as the one that routed 3,193, within a few minutes.

Global route
------------

The global route stage ran its steps as follows (setup at SS_aged and hold at FF on the global route's estimate).

=====  =====================================================  ===========  =========  ==============
Step   What                                                   Setup WNS    FF hold    Pins over cap
=====  =====================================================  ===========  =========  ==============
1      first global route, before any repair                  -282.2 ps    -6.7 ps
1      timing repair (294 buffers removed, 318 cells          +0.1 ps
       resized, 41 buffers, 1,039 hold buffers), three
       rounds of upsizing (1,929, 314 and 98 drivers)
2      global route again, before the repair after upsizing   -14.8 ps     -1.3 ps
2      after that repair                                      -1.1 ps      +9.1 ps
3      four rounds of upsizing (220, 82, 33, 20 drivers),     -12.9 ps     +8.3 ps
       repeaters for 231 nets (234 buffers, 177 of them at
       a long net's midpoint)
4      repair after buffering, two rounds of upsizing,        -15.0 ps     +8.0 ps    25
       repeaters for 7 nets over the cap (2 nets left to
       the repair after routing, their drivers under 20 ps
       of slack)
5      clock nets on M6-M7, guides saved
=====  =====================================================  ===========  =========  ==============

The goal of the stage, within a few ps of zero with no pin over the cap, is missed: -15.0 ps with 25 pins over
the cap (trial 17f: -5.2 ps and 21 pins on release 1.1's placement; run 15: -28.7 ps and 103 pins). The worst
path at its end is inside the egress (``u_egress.pair_sum[0][1]`` to ``u_egress.header_sum[17]``, 27 levels), not
a port path. In an analysis session that routed the stage's database globally again (17 pins over the cap there,
setup -6.4 ps), the two worst pins, at 136 ps, were the loads of a 48 um and a 50 um net driven by a BUFx16f and
a BUFx24 at x = 190 um, y = 134 to 138 um, in the channel of the right-hand memories; two template memory inputs
read 104 to 105 ps, and the other pins 80 to 99 ps.

Transition repair after routing
-------------------------------

The first extraction after the detailed route found 67 pins over the cap, setup -20.4 ps and FF hold +3.9 ps
(run 15: 228 pins, -40.6 ps; trials 17a, 17d, 17f: 45 to 51 pins). The passes went as follows.

======  ====================================  ==================  ==========  ================================
Pass    Repair                                Nets routed again   Route time  After its route (extracted)
======  ====================================  ==================  ==========  ================================
1       104 drivers over 72 ps: 73 resized,   3,193 of 70,553     1,724 s     6 pins over the cap, setup
        34 buffers (25 repeaters)                                             -8.7 ps, FF hold +4.0 ps
2       9 drivers: 4 resized, 4 repeaters     314                 1,371 s     2 pins, -8.7 ps, +4.0 ps
3       5 drivers: 2 resized, 2 repeaters     127                 1,248 s     2 pins, -8.7 ps, +4.0 ps
======  ====================================  ==================  ==========  ================================

No pass routed the whole design, and no route stopped on a pin without an access point in this run. The threshold
swaps then gave setup +5.1 ps and FF hold +5.1 ps (42 swaps), and the final stage's extraction read the same two
pins over the cap: the input of repeater ``slew3_buffer_137438`` at 91.3 ps and the output of ``_40162_`` at
88.9 ps, on one net.

Cause of the two pins
---------------------

``_40162_`` is an AO21x2, the largest AO21, at (49.5, 69.4) um, on the row just above the source hash fence (49.7
um square at (14.2, 19.7) um, top edge at y = 69.4 um), with its load 36 um to the west at x = 13 um, past the
fence's west side. Its net runs along the fence's top edge. Each pass asked for a repeater 18 um along the net
(no farther than 20 um from a gate), which is inside the fence. The fences are exclusive regions, and a repeater
joins no fence group, so legalization moved it to the nearest free site outside the fence. The rows between the
fence and the memory row above it were full, and the nearest free site was next to the loads, 36 um from the gate:
the gate drove the whole net (10.2 fF) at 88.9 ps. Passes 1, 2 and 3 each added such a repeater at x = 12.7 to
14.9 um, and each left the gate's net as long as before. The same happened to ``_40178_`` (an AO21x2 at (52.7,
70.5) um), whose repeaters landed clear of the cap.

The fix (design review L17, commit ace8283): every fence that a driver stands outside is a keep-out of that
driver's repeaters, as the memories' keep-outs are. A repeater asked for inside one moves along its line until it
stands clear, back towards a gate, on towards the loads behind a buffer. The rule is shared by the global route
and the repair after routing.

Trial 18
~~~~~~~~

Trial 18 ran run 16's third pass again, from run 16's pass 2 database, its guides and its extraction, with the
fix (pass 3 resizing and legalization, detailed route, extraction; six threads, from 12:58 UTC). The repeater of
``_40162_`` was asked for at (47.5, 69.4) um in place of (31.7, 68.2) um, and legalization put it at (60.2, 69.9)
um, 11 um from the gate on the far side from the loads, since the row was full up to there. The route of 136
nets took 1,601 s. The extraction after it found 0 pins over the cap, setup -8.7 ps and FF hold +4.0 ps, where
run 16's third pass left 2 pins. The repeater drives the gate's load from 11 um on the far side, so the net is
longer than it need be; a free site beside the gate would serve it better. The fix has not yet been through a
whole run: the global route's repeaters follow the same rule, so the next whole run places and routes otherwise
than run 16.

Port paths
----------

The flow's final report reads the worst setup path at SS_aged as ``in_data[17]`` to ``u_parser.current[17]``,
+5.1 ps (final_worst.txt); its port budgets count from ``record_length[7]``, the register nearest the mean clock
arrival at SS_aged (design review L11). An analysis session on the final database with the final stage's
constraints and parasitics read the following port path figures.

=====================================  ============  =============================================================
Figure                                 Flow          Path
=====================================  ============  =============================================================
worst setup from an input, SS_aged     +5.14 ps      ``in_data[17]`` to ``u_parser.current[17]``
worst setup to an output, SS_aged      +136.2 ps     ``in_ready`` register to ``in_ready``
worst hold from an input, FF           +10.65 ps     ``scan_in[15]`` to ``u_aging.count[5]`` (scan input)
worst hold to an output, FF            +38.9 ps      ``out_data[122]`` register to ``out_data[122]``
=====================================  ============  =============================================================

The sign-off's own session at SS_aged reads the same path, ``in_data[17]`` to ``u_parser.current[17]``, at +5.1 ps
(0.0051 ns), with its input delay counted from the same register, ``record_length[7]``: the flow and the sign-off
agree within 0.1 ps on the worst setup path, where release 1.1's flow read 4.2 ps better than its sign-off. Its
data arrival, 1,179.8 ps, equals the flow's (final_worst.txt). At FF the sign-off's ten worst hold paths include two
input port paths, ``scan_in[15]`` at +10.6 ps (the flow: +10.65 ps) and ``ref_rst_n`` at +13.1 ps; no output port
path is among them, the tenth being +18.5 ps, where the flow reads +38.9 ps for the worst output. The worst path is
still an ingress port path, but 5.1 ps from zero, so no cell-by-cell reading was called for.

Spare cells
-----------

The place stage made 85 clusters (765 cells: 170 NAND2x1, 85 NOR2x1, 170 INVx1, 85 AOI21x1, 85 OAI21x1, 85
BUFx2 and 85 TIELOx1, all RVT) after global placement; every one of the 62,508 logic cells then stood within
19.9 um of a cluster. All 765 spares were in the final database and in the hand-off list
(``tag_enforcer_spares.txt``), 1.1% of the 70,241 final cells.

Clock trunk
-----------

The own clock wire report fails on run 16's final database: 93.6% of the trunk wire on M6 and M7, two stretches
over 4 um, 6.42 um on M4 in ``clknet_2_3_0_u_fifo.store[12].u_gate.gated_clk`` and 7.92 um on M4 in
``delaynet_8_clk``. The M5 stretch of runs 9 to 15 is gone, as on trial 16b's and trial 17a's databases, but the
fifth attempt (clock cells moved off the M7 strap pairs, design review L14) leaves the report failing. The row
stays in signoff/pending with its five attempts.

Sign-off
--------

The own checks and the whole recorded sign-off run came after the hand-off views. ``make signoff`` ended at
14:02:48 UTC, 19,378 s (5 h 23 min) after it started, with exit status 2: the sign-off's verdict was SIGNOFF
FAIL (26 passed; failed: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record),
and the own clock wire report failed. Every other own check passed. The failing lines were these::

    FAIL  electrical   11 of 13 items passed, 255 s
            fail slew/func/SS_aged: 2 pins over; worst slew3_buffer_137438/A 0.09134 ns (at most 0.08), _40162_/Y 0.0889 ns (at most 0.08)
            fail slew/shift/SS_aged: 2 pins over; worst slew3_buffer_137438/A 0.09134 ns (at most 0.08), _40162_/Y 0.0889 ns (at most 0.08)
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 37357 (at most 37300)

The die miss has a cause of its own. The floorplan derived the core from the synthesized netlist at 52%, in
steps of 0.432 um. The egress fix (design review T1) took synthesis from 50,360 to 50,627 cells, 0.9 um2 over
what run 15's core held at 52%, so the core took one more column (229.39 in place of 228.96 um) and the die came
to 233.71 x 159.84 um. The floorplan now keeps the outline of the freeze (design review L18); on run 16's netlist
it gives the 37,287.5 um2 die of run 15 with 52.0% used.

Its other figures: setup +5.1 ps at SS_aged, +105.3 ps at TT, +147.3 ps at FF; hold +5.1 ps at FF, +10.6 ps at TT,
+22.1 ps at SS_aged; no pin over the transition cap at TT or FF (worst 75.5 ps at FF); clock transition 31.0 ps;
port registers within 20.8 ps of their mean clock arrival; routing with 0 violations; DRC and LVS clean; static
drop 1.32% (9.27 mV); 90.8 mW on the workload; 70,241 placed cells, 9,460 um2 of cells; coverage 100% of lines
and 99.1% of branches; mutants 100% and 95% in control logic (survivor 96 only); the gate-level bench passed all
20 runs on both netlists of the fixed RTL; the final netlist proved against the RTL except 31 points left to 20,000
random cycles, as in run 15. The recorded figures went to the run's own checkout; runs/signoff.csv keeps release
1.1's.

Picture
-------

runs/layout_run16.png is run 16's routed layout, drawn from its final database by scripts/layout_picture.py (its
``dump`` and ``render`` steps, as ``make picture-final`` runs them). The README keeps release 1.1's picture.
Report excerpts of the run are in runs/run16_reports.txt, written by scripts/report_excerpts.sh from its build
folder.
