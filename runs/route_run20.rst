.. ===========================================================================
.. route_run20.rst : runs 19 to 21, transition on clock paths
.. ===========================================================================

Runs 19 to 21: transition on clock paths
========================================

Runs
----

- Run 19 is ``make finish THREADS=8`` from a clean clone of commit 8979a7c with an empty build folder, from 09:43 to
  11:35 UTC on 2026-12-28, followed by the own clock-path transition check (scripts/clock_slew_check.tcl) on its
  final database and SPEF. It has no GDS and no sign-off run.
- Run 20 is ``make finish THREADS=8`` with the clock tree step that holds the clock-path cap (flow/cts.tcl) and the
  clock driver repairs of the global route and the repair after routing judged against that cap. Its stages up to
  the scan stitching were built into an empty build folder earlier the same day, from inputs that are those of
  commit 8979a7c (no input of those stages differs); the clock tree and every later stage ran from 16:07 to 18:07 UTC on 2026-12-28 (7,174 s).
- Run 21 is run 20's build folder with the repeater on a route around a keep-out in the repair after routing
  (flow/slew.tcl). ``make finish THREADS=8`` ran the transition repair and every stage after it again, from
  18:09 to 19:13 UTC, and ``make signoff THREADS=8 RUN_NAME=run21`` ran GDS, the hand-off views, every own check and
  the whole recorded sign-off run from 19:19 to 19:59 UTC. Both ran in the working tree of commit 707cf43, which
  holds the flow of this record; the files changed in that tree were documents, this record and
  scripts/report_excerpts.sh, none of them an input of a stage. A CI run on a clean clone of commit 707cf43 shared
  the machine from 18:58 to 19:29 UTC, during the threshold swaps, the final stage and the own checks.

The miss of run 19
------------------

The constraints cap the transition at 80 ps on every pin and at 50 ps on clock paths (``set_max_transition
-clock_path``). The installed timer leaves the clock-path cap out of ``report_check_types -max_slew``, which then
judges a clock pin against 80 ps, and the flow's clock repairs and the sign-off's electrical check read that
report. The own clock-path transition check judges every pin that a clock reaches against the cap that the
constraints set. On run 19's final database and SPEF, in 5 min 7 s:

======  ========  ======  ====  =======  ==============================================
Mode    Corner    Pins    Over  Worst    Worst pins
======  ========  ======  ====  =======  ==============================================
func    SS_aged   11,929  51    62.89    ``clkbuf_leaf_77_clk_regs/A`` (62.89), ``clkbuf_leaf_76_clk_regs/A``
                                         (55.49), ``clkbuf_leaf_75_clk_regs/A`` (55.44)
func    TT        11,929  1     51.46    ``clkbuf_leaf_77_clk_regs/A``
func    FF        11,929  0     46.97    ``clkbuf_leaf_77_clk_regs/A``
shift   SS_aged   11,929  51    62.89    as in func
shift   TT        11,929  1     51.46    as in func
shift   FF        11,929  0     46.97    as in func
======  ========  ======  ====  =======  ==============================================

Of the 51 pins at SS_aged, 26 are inputs of leaf buffers of the tree, 23 are inputs of buffers behind clock gates
of the FIFO and the statistics counters, and 2 are clock gate outputs (the flow's own list, on the same database
and SPEF, gives the same count and worst pin). On the placement estimates of run 19's clock tree database (clock
wire on M6), 39 pins read over 50 ps at SS_aged, worst 63.62 ps at ``clkbuf_leaf_77_clk_regs/A``, all on four
level-5 branch nets driven by a BUFx12f: ``clknet_5_11_0_clk_regs`` (10 loads; the leaf buffer of
``clkbuf_leaf_77_clk_regs`` lies 100 um from the driver, the other nine within 36 um), ``clknet_5_2_0_clk_regs`` (15
loads), ``clknet_5_7_0_clk_regs`` (18 loads) and ``clknet_5_1_0_clk_regs`` (19 loads). The extracted figure of that
pin is within 2% of its estimate, so the tree's estimates show these nets as routing leaves them. Upsizing the
driver of ``clknet_5_11_0_clk_regs`` to a BUFx24 alone left that pin at 53 ps on the estimates: its wire is the
limit (design review L20).

The fix
-------

- The flow lists the pins that a clock reaches over a given transition itself (``clock_slew_report`` in
  flow/repeaters.tcl), at 90% of the clock-path cap (45 ps).
- After the tree, in up to six rounds, every clock driver (tree buffer or clock gate) of a net with a pin over
  45 ps takes the next size; a buffer at its largest size hands the loads over 45 ps (the farther half, if all
  are over) to a new BUFx12f at the midpoint between it and their centre.
- The global route and the repair after routing upsize the clock drivers of nets with a pin over 45 ps once per
  pass, and the repair after routing counts clock pins over 50 ps among the pins that call for another pass.
- ``make clock-slew`` runs the own check on the final database as one of the own checks of ``make signoff``, and
  ``make clock-slew-selftest`` (also in CI) shows it failing on a BUFx2 that drives sixteen flop clock pins (17
  pins over at SS_aged, 55.97 ps) and passing a BUFx12f that drives two.

Run 20
------

The clock tree step read 116 pins over 45 ps on the estimates (worst 67.4 ps) and took them down in four rounds:

::

    clock transition round 0: 116 pins over 45.0 ps (worst 67.4 ps), 16 drivers, 16 resized, 0 nets split
    clock transition round 1: 42 pins over 45.0 ps (worst 56.7 ps), 7 drivers, 3 resized, 0 nets split
    clock transition: clknet_5_2_0_clk_regs split, 11 of 15 loads to clkbuf_split_0 at (26.70, 23.64) um, ...
    clock transition: clknet_5_11_0_clk_regs split, 4 of 10 loads to clkbuf_split_1 at (14.63, 89.90) um, ...
    clock transition round 2: 23 pins over 45.0 ps (worst 52.5 ps), 6 drivers, 0 resized, 2 nets split
    clock transition round 3: 8 pins over 45.0 ps (worst 47.4 ps), 4 drivers, 0 resized, 0 nets split
    clock transition after the tree: 0 pins over the 50 ps cap on estimates, worst 47.4 ps

The 8 pins left over 45 ps (up to 47.4 ps) are inputs of buffers behind FIFO clock gates, on nets driven by a
BUFx24, the largest size. The step did not split those nets: their names hold brackets, which the database
spells escaped and the step's list of loads does not, so the lookup missed them. This is a weakness of the step;
it left no pin over the cap in this run. The step took 88 s, and the clock tree stage 368 s (run 19: 328 s).
The clock tree database of the same inputs was written twice, before and after a comment of flow/cts.tcl changed,
and the two were byte for byte the same.

At the global route, the clock drivers were judged on the global route's estimates: 134 pins over 45 ps (worst 58.6
ps), 26 drivers upsized, then 61 over 45 ps (worst 59.4 ps), 1 upsized. The global route ended at -13.2 ps with 26
pins over the transition cap (run 19: -5.2 ps and 12 pins), with no overflow. The first extraction after the
detailed route read 48 pins over the transition cap, setup -7.3 ps and FF hold -3.8 ps (run 19: 15 pins, -2.7 ps,
+4.1 ps), and no clock pin over 50 ps (worst 49.2 ps). The repair after routing ran three passes (1, 1 and 1 pins
left) and ended with one pin over: a BUFx24 by the north-west corner of the source hash fence drives 95 um of wire
to the register of ``in_data[107]``, below the fence's south-east corner. Each pass asked for a repeater at the
midpoint, inside the fence, and the rule that walks such a repeater clear of the keep-outs along the straight line
to the loads put all three beside the loads (x = 57.6 to 59.0 um, y = 19.4 um). The threshold swaps after routing
gave setup +5.4 ps and FF hold +5.3 ps (13 swaps), and the final stage read the input of the last of those
repeaters at 101.89 ps at SS_aged, over the 80 ps cap.

The own clock-path transition check on run 20's final database passed in both modes: no pin over 50 ps, worst
``clkbuf_leaf_332_clk_regs/A`` at 49.07 ps at SS_aged, 43.97 ps at TT and 43.28 ps (``clkbuf_leaf_334_clk_regs/A``)
at FF, of 11,933 pins.

Run 21
------

A wire runs from its driver to its loads along one of the two L-shaped routes between them, or near the straight
line. In the repair after routing, a net whose repeater's midpoint lies in a keep-out now takes its repeater at the
clear point of the three routes, sampled every micrometre, whose Manhattan distance from the driver is nearest the
midpoint's: on towards the loads behind a buffer, back towards a gate, as before (design review L21). In pass 1,
six nets took that rule, among them the net of run 20's miss::

    repeater on the route: transition_buffer_1137262 (BUFx24_ASAP7_75t_L), midpoint (36.37, 42.12) um in a
    keep-out, repeater at (13.34, 19.09) um, 47.7 of 95.5 um along the y-first route

The stage ended after two passes (3,139 nets routed again in pass 1; in pass 2 the one pin left was resized and
538 nets routed again), in 2,812 s (run 20: three passes, 3,342 s):

===============================  ==========================  =========  =========
Extraction                       Pins over the cap           Setup      FF hold
===============================  ==========================  =========  =========
after the detailed route         48 (no clock pin over 50)   -7.3 ps    -3.8 ps
after pass 1                     1                           -6.9 ps    -3.3 ps
after pass 2                     0                           -6.9 ps    +5.6 ps
===============================  ==========================  =========  =========

The threshold swaps after routing gave setup +6.8 ps with 5 setup swaps and 45 hold swaps, and left FF hold at -2.0
ps on the flow's own reading: ``scan_in[1]`` to ``u_parser.left[6]$_DFFE_PP_/SI``, through two hold buffers and the
port's buffer, all three of the slowest flavour, with the port budgets counted from
``u_fifo.entry_data[480]$_DFF_P_``, whose clock arrives 36 ps before that register's at FF. The final stage read
the same: setup +6.8 ps, hold -2.0 ps, 70,553 cells, 9,498 um2 of cells, and no pin over the transition cap.

Sign-off
--------

The recorded sign-off run gave SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record. Its figures:

- Setup: +6.8 ps at SS_aged (``u_egress.next_header`` to ``out_data[126]``), +111.2 ps at TT, +154.1 ps at FF.
- Hold: +2.5 ps at FF on ``scan_in[1]`` to ``u_parser.left[6]`` (the path that the flow read at -2.0 ps, its port
  budgets counted from another register, design review L11), +10.4 ps at TT, +22.4 ps at SS_aged. Shift mode: setup
  +5.49 ns at SS_aged, hold as in func.
- Data transition: no pin over the cap at any corner in either mode; worst ``_40290_/A1`` at 71.79 ps at SS_aged,
  66.95 ps at TT, 67.77 ps at FF. The electrical check judges clock pins against the same 80 ps.
- Register clock pins: 30.78 ps at most at TT. Port registers: 42.6 ps from their mean at SS_aged (at most 47.15
  ps), 0 of 667 over.
- Drop 1.35% on VSS and 1.34% on VDD; power 90.9 mW on the workload; die 37,287 um2; 70,553 cells placed, 50,627
  synthesized.

Own checks: the clock-path transition check passed, with the figures of run 20 (no pin over 50 ps, worst
``clkbuf_leaf_332_clk_regs/A`` at 49.07 ps at SS_aged, 43.97 ps at TT, 43.28 ps at FF, of 11,933 pins, in both
modes), and its self-test failed on the case over the cap as it must. The own clock wire report failed on two
stretches of 4.18 um and 5.88 um on M4, in ``clknet_3_2_0_u_fifo.store[3].u_gate.gated_clk`` and
``clknet_3_7_0_u_fifo.store[7].u_gate.gated_clk`` (92.8% of the trunk wire on M6 and M7), so ``make signoff`` exited
with an error. Every other own check passed. The skew report read 81.0 ps of register skew at SS_aged (336.6 ps mean
insertion), 67.6 ps at TT and 61.6 ps at FF.

The recorded run wrote its figures to runs/signoff.csv in the working tree; main's runs/signoff.csv keeps release
1.1's record, since no release is declared on run 21. Report excerpts are in runs/run21_reports.txt (written by
scripts/report_excerpts.sh), and the routed layout is runs/layout_run21.png (scripts/layout_picture.py on the final
database).

Weaknesses
----------

- The worst clock pin reads 49.07 ps at SS_aged, 0.93 ps under the clock-path cap. The tree step's target of 45 ps
  on the placement estimates (47.4 ps left at its end) rose by about 2 ps after routing.
- The clock tree step does not split a net whose name holds brackets: in run 20 it left 8 pins behind FIFO clock
  gates between 45 and 47.4 ps on its estimates.
- The register clock skew at SS_aged rose from 56.9 ps (run 15) to 81.0 ps, and the port registers' distance from
  their mean from 24.2 ps to 42.6 ps, in the runs whose clock drivers the step upsized; the cause is not traced
  further.
- Hold at FF is +2.5 ps in sign-off, and the flow's own final report reads -2.0 ps on the same path.
- The global route ended at -13.2 ps with 26 pins over the cap (run 19: -5.2 ps and 12), and the first extraction
  after routing read 48 pins (run 19: 15).
