.. ===========================================================================
.. route_run8.rst : closure run on the split binding lookup
.. ===========================================================================

Run 8: split binding lookup, transition repair at global route, correlated repair stage
======================================================================================

Purpose
-------

Close what the run 7 sign-off left open, each at its cause. The RTL is commit 2079964 (binding lookup one cycle
longer, parser header end bits made constant) and the synthesis keeps array words and state encodings apart.
The flow is commit 26eab1f. The run used 8 threads in the build folder of the working copy; its global route
steps 2 to 4 were run by hand on the databases that step 1 and each later step saved, while the steps were being
written (commit 26eab1f holds the script as it ran). The release run repeats it from a clean checkout.

Changes against run 7
---------------------

The changes, each with the report that gave its reason, are listed in the following table.

==============================  ===============================================================================
Change                          Reason
==============================  ===============================================================================
binding match register          run 7 sign-off, setup -13.4 ps on the binding read into ``res_group``
per-word arrays, no FSM         run 7 rtl check, 2,145 registers without a partner or differing
recoding in synthesis
parser header end bits          one of two rtl check runs failed 30 parser registers behind two unreset flops
constant                        tied off by synthesis
F0 4.32 um below T0             run 6 and 7 routing, one M4 spacing violation between the two pin columns
repair stage: threshold swaps   run 7 repair stage read +3.0 ps where sign-off read -13.4 ps (correlation record
only, connections checked       "Repair stage correlation on the run 7 database")
hold margin 10 ps at global     run 7, FF hold +2.5 ps at global route and -5.4 ps extracted
route
upsizing after timing repair    run 7 sign-off, 1,305 pins over the transition cap
==============================  ===============================================================================

Transition classes of run 7
---------------------------

The 1,304 cell pins over the 80 ps cap at SS_aged in the run 7 sign-off lie on 498 nets. The nets are classed in
the following table by the driver's name, which tells which step made it, and by fanout and span (half
perimeter of the pins).

==========================================  ======  ======
Class                                       Nets    Pins
==========================================  ======  ======
driver from synthesis (sized later)         210     659
driver a wire buffer of repair_design       183     402
driver a slew buffer of repair_design       95      226
clock buffer                                10      17
driver a buffer or inverter                 338     955
fanout under 4                              446     858
fanout 8 to 31                              38      385
span under 25 um                            69      262
span 25 to 50 um                            302     715
span over 100 um                            43      95
==========================================  ======  ======

None of the drivers came from a timing repair buffer. Most of the nets are short, with weak drivers (BUFx2 and
BUFx3 drive 264 of them), and their routes detour through the macro channels and the area around F0: one
35.6 um net of a scan flop ran 98 um on M2 to M6 with 41 vias and reached 161 ps. Placement estimates read the
median pin within 2% of the extracted slew, but only 293 of the 898 input pins over the cap read over 72 ps on
them, so no margin on placement estimates finds these nets without flagging thousands of others (17,723 pins at
a 55 ps limit).

Global route trials
-------------------

Three repair orders were tried on run 7's tree database before this run (4 to 8 threads), judged at global route.

======================================================  ================  ===========  ==========  ========
Trial                                                   Setup WNS         FF hold      Pins over   Cells
======================================================  ================  ===========  ==========  ========
A. repair_design on global-route parasitics (15%)       -434.5 ps         +1.2 ps      155         72,897
before and after timing repair, hold margin 13 ps
B. repair_design on placement estimates, 20% margin     -410.7 ps before  -31.1 ps     528
and 50 um wire limit                                    timing repair
C. timing repair, then upsizing on global-route         -28.7 ps          -15.5 ps     not         69,246
parasitics (three rounds), routed again                 (TNS -790 ps)                  counted
======================================================  ================  ===========  ==========  ========

Trial A inserted 2,656 buffers, of which the setup repair removed 568, and each repair_design on global-route
parasitics took 10.5 minutes. Trial B buffered 1,663 nets and was stopped. Trial C showed that larger drivers
load the stages ahead of them and speed up short paths, which led to a second setup and hold repair after the
upsizing.

Global route of run 8
---------------------

The stage runs in four sessions, since ``repair_timing`` and any resizing after a new global route stopped with
``EST-0104`` (inconsistent parasitics state) when run again in the session that had made earlier changes. Its
figures are given in the following table (SS_aged setup, FF hold, pins over the cap on global-route parasitics).

==================================================================  ==========  =========  ==========  ======
Step                                                                Setup WNS   FF hold    Pins over   Cells
==================================================================  ==========  =========  ==========  ======
clock tree and repair                                               +0.4 ps     +2.2 ps                67,239
1. repair_design on placement, first global route                   -212.1 ps   -14.6 ps
1. setup repair (357 buffers removed), hold repair (676 buffers)    +0.1 ps     +10.0 ps
1. upsizing: 950 drivers over 72 ps, 179 after three rounds
2. new global route                                                 -19.0 ps    +3.0 ps               68,487
2. setup and hold repair, new global route                          -0.2 ps     +8.5 ps    289         68,566
3. 254 drivers over 72 ps: 191 upsized, 118 buffered in two rounds
4. new global route                                                 -60.5 ps    +4.2 ps               68,687
4. setup and hold repair, new global route                          -16.7 ps    +9.1 ps    142         68,725
==================================================================  ==========  =========  ==========  ======

The last step halved the pins over the cap for 16.5 ps of setup on five endpoints, all behind
``u_egress.next_header`` (the header or data select of the 128 output bits). Overflow was zero at every step and
the utilization 59.4%.

Detailed route, repair and sign-off
-----------------------------------

The detailed router ended at zero violations after five rounds (17,132 after the first), in 1,360 s for the whole
stage. F0's new place removed the M4 spacing violation of runs 6 and 7. The figures after routing are given in
the following table.

================================================  ===========  =========  ===========================
Step                                              Setup WNS    FF hold    Other
================================================  ===========  =========  ===========================
extracted, before the repair stage                -26.6 ps     +1.4 ps    TNS -143.8 ps
repair stage, own view (64 threshold swaps)       +6.4 ps      +5.0 ps
final stage, extracted afresh                     +6.4 ps      +5.0 ps    68,725 cells
``signoff run`` (flow of commit 26eab1f)          -0.002 ps    +5.03 ps   one endpoint, ``in_data[53]``
================================================  ===========  =========  ===========================

The repair stage and the final stage agree exactly, so the correlation fix holds. The worst paths before the
repair all started at ``u_egress.next_header``, through a chain of seven wire buffers to the far skid and output
registers, and the swaps closed them.

The whole sign-off run on this database gave SIGNOFF FAIL with 22 checks passed. The failures were these:

* slack: setup -0.002 ps on one input path (``in_data[53]`` to ``u_parser.current[53]``), which the flow read at
  +9.3 ps. The port budget's reference register is picked when the constraints are read, and the repair and
  final stages read them before the wires were extracted. Both stages now read them again after extraction,
  where the path reads -4.7 ps, on the safe side (commit c76be4b).
* crossings: the aging toggle flop is now named after the net it drives (``tick_toggle``), so the configuration's
  entry for ``u_aging.tick_toggle`` matched nothing. The entry follows the name (commit c76be4b).
* clocks: 77.1 ps of clock transition at TT on three pins. The tree builder hung ``fifo_wdata[43]`` straight on a
  level-5 branch net (``clknet_5_16_0_clk_regs``, 50 um across) instead of under a leaf buffer. This is open.
* electrical (open): 290 pins over the 80 ps cap at SS_aged (run 7: 1,305), 62 at TT (268) and 55 at FF (106).
  The worst, 263 ps at every corner, lies on the inputs of ``_56058_`` and ``_56086_``.
* stale rows: hold, routing and both rtl rows of signoff/pending had nothing left to fail under them, so the
  check failed until they were removed. The rtl check proved the final netlist against the RTL (31 of 27,156
  points on 20,000 random cycles, in the parser's beat counters), so the synthesis fix closed it.

The clock wire report gave 79.5% of the wire above the leaf buffers on M6 and M7, with 70 stretches over 4 um on
M4 and M5 (run 7: 77.5% and 84). A global route of the same database with no overflow rounds
(``-congestion_iterations 0``) left 12 trunk nets with such stretches in their guides, none in the FIFO, and the
flow's route, which took five overflow rounds, left 72, 43 of them in the FIFO word trees. The router's overflow
rounds therefore reroute clock nets below their layer range. No fix was tried in this run.

The repair and final stages were then run again on run 8's routed database with commit c76be4b (4 threads). The
repair stage read -26.6 ps before and +5.2 ps after 142 swaps, the final stage the same, and
``signoff run --only slack,crossings,clocks`` gave setup +6.36 ps and hold +5.03 ps with every slack item
passing, the crossings passing and the clocks open only on the three pins above. The release run repeats this
from a clean checkout (run record "Release run: one make signoff from a clean checkout").
