.. ===========================================================================
.. route_run13.rst : clean-checkout runs 10, 12 and 13, transition repair on the routed database
.. ===========================================================================

Runs 10, 12 and 13: clean-checkout sign-off, transition repair on the extracted wires
=====================================================================================

Purpose
-------

Run 10 is one uninterrupted ``make signoff`` from a clean checkout of commit d8d687b (the flow of run 9) with an
empty build folder, to carry run 9's figures. The open transition class was then classed on run 9's extracted
database, a repair stage on the routed database was written and tried twice on run 9's routed database, and
runs 12 and 13 are uninterrupted ``make signoff`` runs from clean checkouts with that stage in (one pass in
run 12, two passes in run 13).

Run 10
------

``make signoff THREADS=8 RUN_NAME=run10`` from a clean clone of d8d687b, build folder empty, took 6,259 s (104 min
19 s, shared with the trials below for part of the time). Its verdict was SIGNOFF OPEN: 27 checks passed,
electrical open (only on the pending row), six had nothing to judge. Every figure equals run 9's: setup
+7.4 ps, FF hold +5.7 ps, 276, 83 and 76 pins over the transition cap at SS_aged, TT and FF (worst 228 ps on
``_49641_/A``), clocks 16 of 16, routing 0 violations, 68,698 cells. The own clock wire report failed on the same
6.43 um stretch on M5 as in run 9, so ``make signoff`` exited with an error. Run 9's figures therefore come from
the flow of d8d687b, run again from nothing at 8 threads.

Transition classes (run 9 and 10, extracted at SS_aged)
-------------------------------------------------------

The 276 pins lie on 134 nets. By driver:

========================================  =====  =====  =============================================
Driver                                    nets   pins   Remark
========================================  =====  =====  =============================================
``wire*`` buffers of ``repair_design``     57     108    fanout 1 to 2, 40 to 50 um half perimeter,
                                                         drive 2 to 6, 85 to 122 ps
``load_slew*`` buffers                     28      44    same kind
gates and registers (``_N_``)              24      75    OA21x2, OA22x2, AO221x2 (largest sizes) on
                                                         28 to 45 um
``transition_buffer*`` (global route       11      29    BUFx5 and BUFx6f on 100 to 117 um nets with
step 3)                                                  up to 10 loads, up to 228 ps
memory clock buffers ``clkbuf_memory_*``    9       9    BUFx4 into a 25 fF macro clock pin, 87 ps
clock port net ``clk``                      1       2    100 um from the port's driving cell, 91.7 ps
clock branch ``clknet_5_11_0_clk_regs``     1       1    BUFx12f, nine clock buffers over 120 um, 84.5 ps
registers ``u_egress.fixed[*]``             3       8    SDFHx3 and x4 on 33 to 41 um
========================================  =====  =====  =============================================

The routed 2-pin nets run 1.5 to 2 times their half perimeter (``net28839``: 45 um half perimeter, 80 um
routed), and their global-route guides detour as far (88 um). Extracted capacitance per um agrees with the
flow's layer values within 10% on M2 to M6 (a fit over 23,433 routed nets: 0.173, 0.160, 0.186, 0.193 and
0.180 fF/um on M2 to M6). On the global-route parasitics of run 9's final global route, however, 136 of the 276 pins read
72 ps or less (down to 45 ps), and a limit of 60 ps there would catch 230 of them among 16,145 pins. No margin
at global route therefore finds these pins without touching a quarter of the design: the repair belongs on the
extracted wires.

Changes
-------

==============================  ===============================================================================
Change                          Reason
==============================  ===============================================================================
memory clock buffers BUFx12f    87 ps on all nine memory clock pins behind BUFx4 (cts.tcl)
(cts.tcl)
clock port buffer               the port's driving cell drove 100 um of wire to the two root buffers, 91.7 ps;
``clkbuf_port``, BUFx16f in     a BUFx16f beside the port drives it, and every clock path gains it alike
the row nearest the port
(cts.tcl)
slew stage between route and    the pins that routing takes over the cap are only seen on the extracted
eco (flow/slew.tcl)             wires: drivers resized on them in four rounds to 68 ps (15% margin), clock
                                buffers over the cap itself resized once, repeaters at the midpoint of nets
                                whose loads lie over 30 um away (loads spread over 40 um split between two),
                                buffers behind gates at their largest size; only those cells legalized, an
                                incremental global route, then every net routed again in detail
==============================  ===============================================================================

Trials on run 9's routed database
---------------------------------

Both trials ran the stage on run 9's routed database at 6 threads, and their result was extracted afresh in a
session of its own.

First trial (commit 3b3aae1's stage: 10% margin, one repeater a net, clock buffers left alone)
   The resizing took the pins over the cap from 277 to 118 on the extracted wires in four rounds (347, 83, 33
   and 21 cells), and 57 buffers were inserted (49 repeaters). With the wires of only the 957 touched nets
   destroyed, the detailed router stopped with ``DRT-1231`` (no access point) on
   ``u_egress.action[2]$_DFFE_PP_/SI``, a register beside a moved cell whose net had kept its wire. With every
   net routed again on its guides, the router ended at zero violations (the session took 1,708 s). Extracted
   afresh: 28 pins over the cap (against 277), setup -32.9 ps and FF hold +1.2 ps before the threshold-swap
   stage (against -35.7 and +0.6). Of the 28, eleven were the clock port and memory clock pins (fixed in the
   tree stage), one a clock branch net (84.3 ps), three the loads of one repeater whose ten loads spread over
   88 um (103 ps), and the rest nets judged under 72 ps that came out at 80 to 85 ps on their new routes.

Second trial (commit 99ba077's stage)
   763 drivers over 68 ps; 908 resizes in four rounds, ten clock buffers resized, 85 buffers inserted (67
   repeaters), 807 cells changed, 478 of them moved by legalization, 1,992 nets touched. The router ended at
   zero violations (the session took 1,770 s). Extracted afresh: 18 pins over the cap, two of them the clock
   port net's (fixed in the tree stage in a run from the tree on), setup -30.1 ps and FF hold +1.4 ps. The 16
   others lie on nine nets at 80.7 to 86.6 ps: small gates (AND5x1, AO221x2 at its largest size, SDFHx1) and
   buffers of drive 3 to 12 on 22 to 88 um, judged under 68 ps on the old routes and routed again longer.

Run 12
------

``make signoff THREADS=8 RUN_NAME=run12`` from a clean clone of commit f9d2b3c (the flow of 99ba077), build folder
empty, started at 18:09:54 and ran alongside run 13 from 18:28 on. Figures of its stages:

- Clock tree: setup +0.6 ps, FF hold +2.2 ps after the tree's repair.
- Global route after repair: setup -28.7 ps (run 9: -12.2 ps), hold +9.1 ps, 103 pins over the cap on the
  global-route parasitics.
- Detailed route: 0 violations (2,603 s). Extracted in the slew stage: 228 pins over the cap (run 9: 277 on the
  same count), setup -40.6 ps, FF hold +3.3 ps. The own clock wire report on this database fails on the same
  6.43 um stretch on M5 as in runs 9 and 10.
- Slew stage: 743 drivers over 68 ps; 684, 122, 58 and 38 resized in four rounds (75 pins left over the cap on
  the old wires), one clock buffer resized, 65 drivers at their largest size, 88 buffers inserted (68 repeaters),
  783 cells changed, 469 of them moved, 1,941 nets touched; every net routed again, 0 violations (3,278 s).
- Timing repair stage: stopped at once with ``GRT-0234`` (cannot find net ``scan_enable_0_0``). The slew stage
  gives the scan enable tree's nets a suffix before it extracts and saves the database, and the timing repair
  stage then read the global route stage's guides, which still carry the old names. The stage now writes the
  guides of its nets (renamed and new) as ``slew.guide``, and the timing repair stage reads those (commit
  9e71d95). Run 12 ended there, so it has no sign-off.

Cause of the clock trunk stretch (run 12's routed database)
------------------------------------------------------------

The stretch is the last 8 um down to the input of ``clkbuf_4_2__f_u_fifo.store[5].u_gate.gated_clk`` (pin at x =
145.22 um, y = 7.32 um) from the net's M6 run at y = 15.57 um. The pin lies under the VDD strap (x = 145.06 to
145.60 um) of an M7 strap pair, so the column above it has no M7 track, and the router took the drop on M5
(x = 145.36 um, 6.43 um long) rather than on an M7 track beside the pair with an M6 jog at the pin. The pin's
place is not the cause alone: 388 of the 1,167 pins that the trunk nets feed lie within 0.3 um of an M7 strap, and
only this one, 8 um below its net's M6 run, came out on M5. Moving buffers off the strap columns would move a
third of the tree for one stretch, so it was not tried; the item stays open.

Run 13
------

Change against run 12: the slew stage repairs in two passes (commit 9e71d95). Pass 1 is run 12's stage. Its
result is extracted in a session of its own, and pass 2 repairs on those wires with a 10% margin (72 ps), then
routes again in detail only the changed cells' nets and the nets of every cell within 1 um sideways and one row up
or down of a changed cell; a ``DRT-1231`` stop would add the named cell's nets and start the route again (up to
three attempts). The stage writes ``slew.guide``, which the timing repair stage reads (run 12's stop).

``make signoff THREADS=8 RUN_NAME=run13`` from a clean clone of commit 9e71d95, build folder empty, ran
uninterrupted from 18:28:37 for 17,638 s (4 h 54 min; alongside run 12 and a CI run for part of it). Stages up
to the detailed route gave run 12's figures exactly (228 pins over the cap on the extracted routed wires, setup
-40.6 ps, FF hold +3.3 ps). The slew stage took 5,727 s:

==========================================  ===================================================================
Step                                        Result
==========================================  ===================================================================
pass 1 (run 12's stage)                     783 cells changed (88 new buffers, 68 of them repeaters), 469
                                            moved, 1,941 nets touched, every net routed again, 0 violations
extraction after pass 1                     10 pins over the cap, setup -11.2 ps, FF hold +3.5 ps
pass 2, at 72 ps                            32 drivers, 28 resizes in three rounds, 10 drivers at their
                                            largest size, 10 buffers (7 repeaters); 32 cells changed, 25
                                            moved, 75 nets with a changed cell, 510 cells beside them, 1,224
                                            nets routed again
detailed route of pass 2                    first attempt, 0 violations (1,547 s)
extraction after pass 2                     4 pins over the cap, setup -33.8 ps, FF hold +3.5 ps
timing repair (threshold swaps)             67 swaps: setup +5.2 ps, FF hold +5.7 ps on its extraction
==========================================  ===================================================================

Sign-off (whole run, both modes, three corners): SIGNOFF FAIL, 24 passed; failed routing, lvs and parasitics;
open electrical; six not applicable. Setup +5.8 ps at SS_aged (run 10: +7.4 ps), hold +5.7 ps at FF, +9.2 ps at
TT, +13.6 ps at SS_aged; clocks 16 of 16 (register skew 55.4 ps, port registers within 24.0 ps of their mean,
clock transition 47.0 ps); static drop 1.36% (9.54 mV); power 90.6 mW; 68,662 placed cells; die 37,287.5 um2.

- Electrical: 5 pins over the 80 ps cap at SS_aged (run 10: 276), worst 89.3 ps on ``slew2_buffer_036074/A``
  and 87.9 ps on ``_39264_/Y``; none at TT (worst 71.6 ps) or FF. What is left are gates at their largest size
  (AO221x2, OA21x2, OA22x2) whose long net now ends at a BUFx12f repeater: the repeater's input is a heavier load
  than the gate can drive under 80 ps. Pass 2's repeater on the setup-critical path
  ``u_egress.next_header`` to ``out_data[96]`` sat behind pass 1's, two BUFx12f in series (64 ps), which took
  setup from -11.2 to -33.8 ps before the threshold swaps recovered it.
- Routing, lvs, parasitics: 10 nets open, each from a gate or register to the BUFx6f that the stage put beside
  it (``slew1_net_3636022``: ``_48041_/Y`` does not reach ``slew1_buffer_3636022/A``). Cause: the buffers were
  inserted before ``global_route -start_incremental``, so the global router heard of their nets only where
  legalization moved a cell; these ten buffers did not move, got no guide, and the detailed router left their
  nets unrouted without a violation. The same nets have no parasitics in sign-off's extraction and in the
  hand-off SPEF, so the own hand-off read-back fails its parasitics item on both modes' constraints.
  Fix (commit 2e60940, not yet run in full): the incremental global route opens before the first edit, and
  every net with two or more pins is checked for a wire after each detailed route of the stage; run on run
  13's slew database that check stops with the same ten nets, and on its routed database it passes.
- Clock wires: the same 6.43 um stretch on M5 (94.0% of the trunk wire on M6 and M7).

The README's figures, the layout picture, runs/signoff.csv and the pending list come from run 13; excerpts of
its reports are in runs/run13_reports.txt.
