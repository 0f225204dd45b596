.. ===========================================================================
.. trial17.rst : transition targets and repeaters at global route
.. ===========================================================================

Trial 17: transition targets and repeaters at global route
==========================================================

Purpose
-------

Trial 16b ended the global route at setup -3.9 ps with 71 pins over the 80 ps transition cap, and its first
extraction after the detailed route found 120 pins over the cap and setup at -20.6 ps. These trials judge two
changes of the global route stage, at global route and on one detailed route each:

- the stage's transition targets follow the measured ratio of the extracted transition to the global route's
  estimate (66.7 ps in open rows, 57.1 ps beside and between the memories, against 72 and 62 ps);
- what four rounds of upsizing leave over the target gets repeaters at the loads' midpoint or a buffer beside a
  gate at its largest size, ahead of the last timing repair, and nets still over the cap after that repair get
  them once more.

The repeater code of the transition repair after routing moved into a file that both stages use
(flow/repeaters.tcl), unchanged in what it does.

Every trial ran from trial 16b's databases, on release 1.1's netlist with the spare cells of trial 16b. Trial 17a
ran steps 3 to 5 of the global route stage (8 threads) from trial 16b's step 2 database and was then routed in
detail (8 threads) and repaired after routing (8 threads). Trials 17b and 17c ran step 4 alone (4 threads) from
trial 17a's step 3 database. Trial 17d ran the whole stage (4 threads) from trial 16b's tree database, with the
code as committed, and was then routed in detail (4 threads). Other runs shared the machine, so stage times are
upper bounds.

Causes
------

On trial 16b's final global route and its first extraction, the extracted transition was compared with the
estimate driver by driver (the worst load pin of each driver over 40 ps on the estimate).

==============================  =======  ======  ================  ================  =======
Drivers                         count    median  99th percentile   largest           cause
==============================  =======  ======  ================  ================  =======
in open rows                    10,123   0.96    1.18              1.35
beside and between memories     2,841    1.00    1.39              2.13              coupling
==============================  =======  ======  ================  ================  =======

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

==============================  ==================  ==================  ==================  ==================
Step                            Trial 16b           Trial 17a           Trial 17c           Trial 17d
==============================  ==================  ==================  ==================  ==================
after the second repair         -17.1 / +3.6 ps     (trial 16b's)       (trial 17a's)       -13.0 / +8.0 ps
after the transition step       -22.3 / +4.5 ps     -30.3 / +3.1 ps     (trial 17a's)       -51.5 / +6.4 ps
end of the stage                -3.9 / +8.4 ps      -7.5 / +6.9 ps      -6.4 / +9.0 ps      -10.8 / +3.9 ps
pins over the cap at the end    71                  15                  14                  33
overflow                        0                   0                   0                   0
==============================  ==================  ==================  ==================  ==================

In trial 17d the first upsizing (step 1) found 2,284 drivers over their targets and upsized 2,051 of them, and
the transition step (step 3) found 488, upsized 269 in its first round, and put in 268 buffers on 270 nets, 202 of
them repeaters at a long net's midpoint. Trial 17a's step 3 put in 258 buffers (198 repeaters). Trial 17a's
step 4 upsized in two rounds and put in nothing more; trial 17c's step 4, as committed, put in 15 repeaters on
the 16 nets still over the cap after its repair. Many repeaters asked for between two memories stand at the
channel on the far side or beside the driver, since the midpoint lies over a memory.

Trial 17b ran step 4 again and again in new sessions until no net was over its target, at most three rounds.
The repair of each round made new drivers over their targets (168 and 146 in rounds 2 and 3), and the stage ended
at -27.0 ps with 34 pins over the cap in 1,357 s, so that variant is not in the flow.

The pins left at the end of trial 17d's stage lie on nets across a memory or along the channels (memory inputs of
the binding and template memories at 99 to 111 ps, repair_design's long-wire repeaters in the channels), on the
clock net from the egress header clock gate to its eight leaf buffers (81 to 88 ps, a gate that the stage does
not resize), and on three scan enable pins at 87 ps. The goal of no pin over the cap at the end of the global
route is not met.

Detailed route and first extraction
-----------------------------------

Trial 17a routed every net with 0 violations in 2,588 s. The first extraction of the transition repair stage
read the figures in the following table (extracted wires, SS_aged for setup and transitions, FF for hold).

=======================================  ================  ================  ================
Extracted routed wires                   Run 15            Trial 16b         Trial 17a
=======================================  ================  ================  ================
pins over the 80 ps cap                  228               120               51
setup WNS                                -40.6 ps          -20.6 ps          -13.1 ps
FF hold WNS                              +3.3 ps           +3.5 ps           +1.5 ps
=======================================  ================  ================  ================

48 of the 51 pins lie on nets of drivers within 15 um of a memory. 39 are on nets of repair_design's long-wire
and slew buffers (BUFx2 to BUFx10, nets of 26 to 57 um half perimeter), most of them in the channels at x about
145 to 149 um and 189 to 194 um and in the ingress strip; 11 on nets of gates (OA21x2, OA22x2 and a scan flop at
their largest size beside the memories, one AO21x1 in open rows); and one is a binding memory address input
across the memory row, behind a repeater of the global route (97.6 ps). The goal of tens of pins, not hundreds, is met in this trial.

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

Not done
--------

FIXME
