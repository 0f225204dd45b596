.. ===========================================================================
.. trial17.rst : transition targets and repeaters at global route
.. ===========================================================================

Trial 17: transition targets and repeaters at global route
==========================================================

Purpose
-------

Trial 16b ended the global route at setup -3.9 ps with 71 pins over the 80 ps transition cap, and its first
extraction after the detailed route found 120 pins over the cap and setup at -20.6 ps. These trials judge the
following changes of the global route stage, at global route and on one detailed route:

- the stage's transition targets follow the measured ratio of the extracted transition to the global route's
  estimate (66.7 ps in open rows, 57.1 ps beside and between the memories, against 72 and 62 ps);
- what four rounds of upsizing leave over the target gets repeaters at the loads' midpoint or a buffer beside a
  gate at its largest size, ahead of the last timing repair;
- after the last timing repair, clock buffers over the cap take the next size, and nets still over the cap get
  repeaters, unless their driver has less than 20 ps of setup slack;
- a repeater whose midpoint lies over a memory moves towards the loads behind a buffer, and back towards the
  driver behind a gate.

The repeater code of the transition repair after routing moved into a file that both stages use
(flow/repeaters.tcl), so the last change applies there too.

Every trial ran from trial 16b's databases, on release 1.1's netlist with the spare cells of trial 16b (83
clusters, 747 cells). The trials are listed in the following table. Other runs shared the machine, so stage times
are upper bounds.

=======  ==========================  ===============================================================  =======
Trial    from                        what ran                                                         threads
=======  ==========================  ===============================================================  =======
17a      trial 16b, after step 2     steps 3 to 5 with the targets and step 3's repeaters; detailed   8
                                     route, repair after routing, threshold swaps, finish
17b      trial 17a, after step 3     step 4 repeated until no net was over its target                 4
17c      trial 17a, after step 3     step 4 with repeaters for nets over the cap after its repair     4
17d      trial 16b, clock tree       the whole stage as 17c; detailed route, first extraction,        4
                                     repair after routing
17e      trial 17d, after step 2     steps 3 to 5, adding clock buffers resized after the last        8
                                     repair and repeaters moved towards the loads behind a buffer
17f      trial 17e, after step 3     steps 4 and 5 with every change (the slack rule added);          8
                                     detailed route, repair after routing
=======  ==========================  ===============================================================  =======

Causes
------

On trial 16b's final global route and its first extraction, the extracted transition was compared with the
estimate driver by driver (the worst load pin of each driver over 40 ps on the estimate).

==============================  =======  ======  ================  ========
Drivers                         count    median  99th percentile   largest
==============================  =======  ======  ================  ========
in open rows                    10,123   0.96    1.18              1.35
beside and between memories     2,841    1.00    1.39              2.13
==============================  =======  ======  ================  ========

Of the 73 drivers whose nets the extraction found over the cap (120 pins), 58 stood within 15 um of a memory, and
16 of those had read under the 62 ps target of release 1.1's flow (41 to 61 ps). The worst such net is a 2-pin
net of 45 um from a BUFx3 repeater in a channel: its wire capacitance was 7.9 fF on the estimate and 16.3 fF
extracted, 11.6 fF of it coupling to the wires beside it, which run at close spacing in the channel. The 15
drivers in open rows had read 67 to 210 ps, and the worst of them were buffers at their largest size on long
nets (a BUFx24 over 113 um with 10 loads at 209.7 ps, 213.7 ps extracted), which release 1.1's flow left to the
repair after routing (design review L13).

Global route
------------

The global route figures are given in the following table (setup at SS_aged and hold at FF on the global-route
estimates).

=========  ===================  ===================  ==============  =========================================
Trial      after step 3         end of the stage     pins over cap   step 4 after its repair
=========  ===================  ===================  ==============  =========================================
16b        -22.3 / +4.5 ps      -3.9 / +8.4 ps       71              nothing
17a        -30.3 / +3.1 ps      -7.5 / +6.9 ps       15              two rounds of upsizing
17b        (17a's)              -27.0 / +3.3 ps      34              step 4 three times, repeaters in two
17c        (17a's)              -6.4 / +9.0 ps       14              upsizing, 15 repeaters on 16 nets
17d        -51.5 / +6.4 ps      -10.8 / +3.9 ps      33              upsizing, 20 repeaters on 23 nets
17e        -25.2 / +3.0 ps      -16.0 / +8.6 ps      17              upsizing, clock buffers, 5 repeaters
17f        (17e's)              -5.2 / +7.4 ps       21              upsizing, clock buffers, 3 repeaters, 2
                                                                     nets left for their slack
=========  ===================  ===================  ==============  =========================================

Global route overflow was 0 in every trial. In trial 17d the first upsizing (step 1) found 2,284 drivers over
their targets and upsized 2,051 of them, and the transition step (step 3) found 488, upsized 269 in its first
round, and put in 268 buffers on 270 nets, 202 of them repeaters at a long net's midpoint (trial 17a: 258 buffers,
198 repeaters). Many repeaters asked for between two memories stood at the channel on the far side or beside the
driver, since their midpoint lies over a memory.

Trial 17b ran step 4 again in new sessions until no net was over its target, at most three rounds. The repair of
each round made new drivers over their targets (168 and 146 in rounds 2 and 3), and the stage ended at -27.0 ps
with 34 pins over the cap in 1,357 s, so that variant is not in the flow.

Of the 33 pins left at the end of trial 17d's stage, 8 were on one branch net of the egress header clock (a
BUFx12f 40 um from its eight leaf buffers, 81 to 88 ps), which the stage resized only in step 3; 6 on nets of
repeaters of step 4 that stood at the near edge of a memory, moved back towards their driver, with the crossing
still ahead of them (two binding memory address inputs at 101 to 102 ps); and the rest on repair_design's
long-wire repeaters in the channels and on template memory inputs. Trial 17e resized clock buffers after the last
repair too and moved such repeaters towards the loads: 17 pins, but its worst path, -16.0 ps, ran through one of
those repeaters on a binding memory address input, with no timing repair after it. Trial 17f keeps the last
repeaters off drivers with less than 20 ps of slack: -5.2 ps and 21 pins. The goal of no pin over the cap at the
end of the global route is not met.

Detailed route and first extraction
-----------------------------------

Trial 17a routed every net with 0 violations in 2,588 s, trial 17f in 2,605 s (both at 8 threads), and trial 17d
in 4,894 s at 4 threads beside two other runs. The first extraction of the transition repair stage read the
figures in the following table (extracted wires, SS_aged for setup and transitions, FF for hold).

==========================  ==========  ==========  ==========  ==========  ==========
Extracted routed wires      Run 15      Trial 16b   Trial 17a   Trial 17d   Trial 17f
==========================  ==========  ==========  ==========  ==========  ==========
pins over the 80 ps cap     228         120         51          45          45
setup WNS                   -40.6 ps    -20.6 ps    -13.1 ps    -14.9 ps    -5.1 ps
FF hold WNS                 +3.3 ps     +3.5 ps     +1.5 ps     +1.3 ps     +2.0 ps
==========================  ==========  ==========  ==========  ==========  ==========

In trial 17a, 48 of the 51 pins lie on nets of drivers within 15 um of a memory. 39 are on nets of
repair_design's long-wire and slew buffers (BUFx2 to BUFx10, nets of 26 to 57 um half perimeter), most of them in
the channels at x about 145 to 149 um and 189 to 194 um and in the ingress strip; 11 on nets of gates (OA21x2,
OA22x2 and a scan flop at their largest size beside the memories, one AO21x1 in open rows); and one is a binding
memory address input across the memory row, behind a repeater of the global route (97.6 ps). The goal of tens of
pins, not hundreds, is met in these trials.

Transition repair after routing
-------------------------------

Trial 17a's repair after routing took one pass. It resized 106, 31, 8 and 2 drivers in four rounds, found 19
drivers with no larger size, and put in 21 buffers, 18 of them repeaters (127 cells changed, 103 of them moved by
legalization). Their nets and those of the 1,603 cells beside them, 3,162 nets, were routed again. The first
route stopped after 890 s on a pin without an access point (``src_key[47]``, scan enable), and the second, with
that cell's 5 nets added, ended with 0 violations in 1,354 s. The extraction after the pass found 0 pins over the
cap, setup -14.4 ps and FF hold +1.8 ps, so the stage ended after pass 1, in 3,065 s (run 15: three passes,
7,615 s; trial 16s: 12,242 s).

The threshold swaps of the next stage (flow/eco.tcl) then changed 49 cells and took setup to +5.2 ps and FF hold
to +5.1 ps in 607 s (the stage's own extracted view). The worst paths after them are the ingress port paths from
``in_data`` to ``u_parser.current`` (+5.2 ps and up), which leave a third of the cycle to the logic between the
port and its register.

Trial 17d's repair after routing resized 89, 31, 17 and 11 drivers in four rounds and put in 18 buffers, 16 of
them repeaters (107 cells changed); its detailed route of 2,838 nets was stopped in its first iteration to free
the machine for other runs. Trial 17f's pass 1 changed 89 cells, 19 of them new buffers (15 repeaters), and routed
2,751 nets again. Its first route stopped in its third iteration on a pin without an access point
(``reply_data[15]``, a register that the pass had not touched), and the second, with that cell's nets added,
ended with 0 violations; the pass's routes took 2,782 s beside other runs. The extraction after pass 1 found 4 pins
over the cap, setup -7.0 ps and FF hold -0.9 ps, so the stage went on to pass 2, which was stopped at the end of
the session. A hold miss after the repair after routing is new in these trials (trial 17a: +1.8 ps). The next stage
repairs setup and hold by threshold swaps, and whether it closes that miss was not seen.

The first detailed route of pass 1 stopped so in trials 16b, 17a and 17f alike, each time on a pin of a cell that
the pass had not changed and whose nets were not routed again (``u_egress.header[216]``, ``src_key[47]``,
``reply_data[15]``). The stage then routes again with that cell's nets added, which cost 890 s in trial 17a and about 1,450 s in
trial 17f (beside other runs). This is a weakness of the stage as it stands; widening the set of neighbours whose
nets are routed again was not tried.

Clock trunk and spare cells
---------------------------

The own clock wire report on trial 17a's final database (the clock tree of trial 16b, with the clock cells moved
off the M7 strap pairs) found 93.7% of the trunk wire on M6 and M7 and the four stretches on M4 of trial 16b's
routed database (4.40 to 7.18 um, on trunk nets of the FIFO word clock gates), so it still fails after this
fifth attempt.

All 747 spare cells of trial 16b's placement (83 clusters) were in trial 17a's final database, every one of them
dont_touch, after the global route, the detailed route, the repair after routing, the threshold swaps and the
finish stage. With those 83 clusters the farthest logic cell was 26.0 um from a cluster, and 1,403 of the 1,404
cells over 20 um stood in the hash fences; the flow's 85 clusters add one at each fence centre for that reason
(trial 16).

Stage times
-----------

=====================================  ==========  =========  ==============================================
Stage                                  Time        Threads    trial
=====================================  ==========  =========  ==============================================
global route (whole stage)             2,417 s     4          17d
detailed route                         2,588 s     8          17a
detailed route                         4,894 s     4          17d, beside two other runs
transition repair after routing        3,065 s     8          17a (one pass, one route started again)
threshold swaps                        607 s       8          17a
finish                                 441 s       8          17a
=====================================  ==========  =========  ==============================================

With run 15's times for the other stages and for the sign-off part of ``make signoff`` (2,836 s), and trial 16b's
for placement (867 s) and the clock tree (750 s), a whole run would take about 16,000 s (4.5 hours), against
20,329 s in run 15. The goal of three hours is not met: global placement (1,735 s), the global route (about
2,400 s), the detailed route (about 2,600 s) and the one pass of the repair after routing (about 3,000 s, of it
about 2,200 s in its detailed routes) take 2.7 hours alone.

Not done
--------

- No trial ran the fixed egress RTL or the 85 spare clusters through the flow; trial 17 used release 1.1's netlist
  and trial 16b's 83 clusters.
- No trial ran the hand-off views or the sign-off, so the flow's final report was not compared with the sign-off
  on the worst input path, and FF hold on the port paths was not read from both. These come from the release run.
- The goals not met: no pin over the cap at the end of the global route (trial 17f: 21), and a whole
  ``make signoff`` within three hours (about 4.5 hours).
- The own clock wire report still fails (four stretches on M4).
- Trial 17f's repair after routing was stopped in pass 2, with 4 pins over the cap and FF hold at -0.9 ps after
  pass 1; trial 17d's was stopped in its detailed route, and the refactoring of the transition
  collection into flow/repeaters.tcl (after trial 17f's global route) was checked only by comparing the collected
  drivers with the old code's on trial 17f's final global route, not by a new run of either stage.
- The first route of every pass after routing stopped on a pin without an access point (above).
