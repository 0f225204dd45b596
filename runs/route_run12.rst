.. ===========================================================================
.. route_run12.rst : clean-checkout runs 10 and 12, transition repair on the routed database
.. ===========================================================================

Runs 10 and 12: clean-checkout sign-off, transition repair on the extracted wires
===============================================================================

Purpose
-------

Run 10 is one uninterrupted ``make signoff`` from a clean checkout of commit d8d687b (the flow of run 9) with an
empty build folder, to carry run 9's figures. The open transition class was then classed on run 9's extracted
database, a repair stage on the routed database was written and tried twice on run 9's routed database, and
run 12 is one uninterrupted ``make signoff`` from a clean checkout of commit 99ba077 with that stage in.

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
