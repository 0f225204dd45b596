.. ===========================================================================
.. runs.rst : table of the flow runs
.. ===========================================================================

Runs
====

Every run of the flow that decided something is listed in the following table, newest last. Timing is at the
aged slow corner (SS_aged) with 5% OCV and 28 ps setup uncertainty, with scan flops and clock gates in and ideal
clocks before the tree. Overflow and DRC count are given only for routed runs. Area is standard-cell area
without macros (11,900 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - 1
     - before 6422887, 64 columns
     - placement without repair
     - -1,673 (scan enable left out)
     - -1,087
     - +3.5
     - not routed
     - not routed
     - 60,970
     - 8,660
     - placement_repair
   * - 2
     - 3f580ea, 32 columns
     - placement with repair
     - -441.2
     - -352.7
     - +22.9
     - not routed
     - not routed
     - 64,397
     - 8,476
     - placement_repair
   * - 3
     - 3f580ea, 32 columns
     - run 2 with SLVT freed for timing repair
     - -84.8
     - -28.8
     - +22.9
     - not routed
     - not routed
     - 64,185
     - 8,470
     - placement_repair
   * - 2T
     - 3f580ea, 32 columns
     - clock tree and global route on run 2's placement, no setup repair
     - -959.4 (global route)
     - -724.4
     - +10.4 SS_aged, -2.0 FF (tree)
     - 785
     - not routed
     - 68,976
     - 9,012
     - route_trial
   * - 4
     - 448ca9c, 32 columns
     - placement with repair, SLVT free for repair, scan stitched
     - -8.6
     - -0.012
     - +21.1
     - not routed
     - not routed
     - 62,984
     - 8,531
     - placement_repair
   * - 5
     - 448ca9c, 32 columns
     - global route after repair (floorplan with channels sized by pins, commit 2b0cae1); detailed routing
       not finished
     - 0.0 placed; -1.7 after the tree; -363.5 at global route before repair; -61.9 after repair
     - -0.626 after repair
     - -14.2 SS_aged, -5.1 FF after repair
     - 0
     - not routed
     - 67,959
     - 9,084
     - route_run5
   * - 6
     - b4cd7b7, 32 columns
     - detailed route, sign-off checks on the routed database; repair after routing tried
     - -16.6 at global route after repair; -33.2 extracted after routing; +5.3 after threshold swaps, on a database that had lost the router's patches
     - -0.167 extracted; 0.0 after swaps
     - -2.9 FF extracted; +4.1 FF after swaps
     - 0
     - 1
     - 68,144
     - 9,148
     - route_run6
   * - 7
     - b4cd7b7, 32 columns
     - run 6 with the memory clock tree and leaf clusters of 12; routed, repaired by threshold swaps,
       whole sign-off run
     - -2.1 after the tree; -30.6 at global route after repair; -39.1 extracted; -13.4 at sign-off after swaps
     - -0.205 extracted; -0.046 at sign-off
     - -5.4 FF extracted; -0.28 FF at sign-off
     - 0
     - 1
     - 68,611
     - 9,204
     - route_run7
   * - 8
     - 2079964, 32 columns (binding match register)
     - transition repair at global route, correlated repair stage; routed, repaired, whole sign-off run
     - +0.4 after the tree; -16.7 at global route after repair; -26.6 extracted; +6.4 after swaps; -0.002 at
       sign-off
     - -0.144 extracted; 0.0 after swaps
     - +9.1 FF at global route; +1.4 FF extracted; +5.03 FF at sign-off
     - 0
     - 0
     - 68,725
     - 9,257
     - route_run8
   * - release2
     - 2079964 (flow c76be4b), 32 columns
     - release run: one make signoff from a clean checkout, whole recorded sign-off run
     - -16.7 at global route after repair; -26.6 extracted; +5.2 after swaps; +6.4 at sign-off
     - -0.144 extracted; 0.0 after swaps
     - +9.1 FF at global route; +1.4 FF extracted; +5.03 FF at sign-off
     - 0
     - 0
     - 68,725
     - 9,257
     - release_run
   * - 9
     - 2079964 (flow 24d3868 and 6285e4b), 32 columns
     - routed, repaired, whole recorded sign-off run
     - -12.2 at global route after repair; -35.7 extracted; +5.3 after swaps; +7.4 at sign-off
     - -0.158 extracted; 0.0 after swaps
     - +8.5 FF at global route; +0.6 extracted; +5.7 FF at sign-off
     - 0
     - 0
     - 68,698
     - 9,256
     - route_run9
   * - 10
     - 2079964 (flow d8d687b), 32 columns
     - run 9's flow, one make signoff from a clean checkout, whole recorded sign-off run
     - +7.4 at sign-off (every figure equal to run 9's)
     - 0.0 at sign-off
     - +5.7 FF at sign-off
     - 0
     - 0
     - 68,698
     - 9,256
     - route_run13
   * - 12
     - 2079964 (flow 99ba077), 32 columns
     - clean checkout; slew stage in one pass; stopped in the timing repair stage (GRT-0234), no sign-off
     - -28.7 at global route after repair; -40.6 extracted after routing
     - not reached
     - +9.1 at global route; +3.3 FF extracted
     - 0
     - 0 (route and slew stages)
     - not reached
     - not reached
     - route_run13
   * - 13
     - 2079964 (flow 9e71d95), 32 columns
     - clean checkout; slew stage in two passes; whole recorded sign-off run (SIGNOFF FAIL: 10 open nets)
     - -28.7 at global route after repair; -33.8 extracted after the slew stage; +5.2 after swaps; +5.8 at
       sign-off
     - 0.0 at sign-off
     - +5.7 FF at sign-off
     - 0
     - 0 (router); 10 nets unrouted
     - 68,662
     - 9,295
     - route_run13
   * - trial14
     - 2079964 (flow ad39caf), 32 columns
     - run 13's build folder from its detailed route on; 20 um repeater rule; whole recorded sign-off run
       (SIGNOFF FAIL: stale pending rows; 2 pins over the transition cap)
     - -26.7 extracted after the slew stage; +5.5 at sign-off
     - 0.0 at sign-off
     - +5.1 FF at sign-off
     - 0
     - 0
     - 68,660
     - 9,294
     - route_run14
   * - trial15
     - 2079964 (flow a16701c), 32 columns
     - as trial14, with repeaters kept out of the memories' keep-outs; whole recorded sign-off run (2 pins over
       the transition cap)
     - -8.4 extracted after the slew stage; +5.1 after swaps; +0.9 at sign-off
     - 0.0 at sign-off
     - +5.0 FF at sign-off
     - 0
     - 0
     - 68,657
     - 9,294
     - route_run14
   * - 14
     - 2079964 (flow ad39caf), 32 columns
     - clean checkout; whole recorded sign-off run (SIGNOFF FAIL: stale pending rows; 2 pins over the
       transition cap)
     - -40.6 extracted after routing; -26.7 after the slew stage; +6.0 after swaps; +5.5 at sign-off
     - 0.0 at sign-off
     - +5.1 FF at sign-off
     - 0
     - 0
     - 68,660
     - 9,294
     - route_run14
   * - 15
     - 2079964 (flow d700269), 32 columns
     - clean checkout of d352462; three-pass transition repair; whole recorded sign-off run (SIGNOFF PASS, 28
       passed; own clock wire report failed)
     - -40.6 extracted after routing; -8.4 after the slew stage; +5.1 after swaps; +0.9 at sign-off
     - 0.0 at sign-off
     - +5.0 FF at sign-off
     - 0
     - 0
     - 68,658
     - 9,294
     - route_run15
   * - 16
     - dfe08ba (flow b539ba0), 32 columns
     - clean checkout of 0d52903; global route -15.0 with 25 pins over the transition cap; three-pass transition
       repair (67, 6, 2 and 2 pins over the cap); whole recorded sign-off run (SIGNOFF FAIL, 26
       passed: 2 pins over the transition cap, die 37,357 um2; own clock wire report failed)
     - -20.4 extracted after routing; -8.7 after the slew stage; +5.1 after swaps; +5.1 at sign-off
     - 0.0 at sign-off
     - +5.1 FF at sign-off
     - 0
     - 0
     - 70,241
     - 9,460
     - route_run16
   * - 18
     - dfe08ba (flow 4f15760), 32 columns
     - clean checkout of 88be9ad to the detailed route, then 4f15760 (net split behind a buffer at its largest
       size); global route -5.2 with 12 pins over the transition cap; one-pass transition repair (15, then 0 pins
       over the cap); whole recorded sign-off run (SIGNOFF FAIL, 26 passed, on three stale pending rows alone;
       own clock wire report failed)
     - -2.7 extracted after routing; -2.3 after the slew stage; +5.1 after swaps; +5.1 at sign-off
     - 0.0 at sign-off
     - +5.1 FF at sign-off
     - 0
     - 0
     - 70,370
     - 9,466
     - route_run18
   * - 18b
     - dfe08ba (flow 580c288), 32 columns
     - clean checkout of fa652b4 on a copy of run 18's build folder, from the transition repair on (a comment
       changed); same final database as run 18 byte for byte; whole recorded sign-off run (SIGNOFF PASS, 28
       passed; own clock wire report failed)
     - +5.1 at sign-off
     - 0.0 at sign-off
     - +5.1 FF at sign-off
     - 0
     - 0
     - 70,370
     - 9,466
     - route_run18
   * - 19
     - dfe08ba (flow 8979a7c), 32 columns
     - clean checkout of 8979a7c, ``make finish`` (no GDS, no sign-off run); own clock-path transition check: 51
       clock pins over the 50 ps clock cap at SS_aged (worst 62.89 ps), 1 at TT (51.46 ps), in both modes
     - -2.7 extracted after routing; -2.3 after the slew stage; +5.1 in the final stage
     - 0.0 in the final stage
     - +5.1 FF in the final stage
     - 0
     - 0
     - 70,370
     - 9,466
     - route_run20
   * - 20
     - dfe08ba (flow d412a6c), 32 columns
     - ``make finish`` with the clock tree step for the clock-path cap (stages to the scan stitching as in run 19):
       no clock pin over 50 ps (worst 49.07 ps at SS_aged); global route -13.2 ps with 26 pins over the transition
       cap; three-pass transition repair left 1 pin over (101.89 ps at SS_aged in the final stage)
     - -7.3 extracted after routing; -48.9 after the slew stage; +5.4 in the final stage
     - 0.0 in the final stage
     - +5.3 FF in the final stage
     - 0
     - 0
     - 70,555
     - 9,499
     - route_run20
   * - 21
     - dfe08ba (flow 707cf43), 32 columns
     - run 20's build folder from the transition repair on, with the repeater on a route around a keep-out: two
       passes, 0 pins over the cap; whole recorded sign-off run (SIGNOFF PASS, 28 passed; own clock wire report
       failed); own clock-path transition check passed (worst 49.07 ps at SS_aged)
     - -7.3 extracted after routing; -6.9 after the slew stage; +6.8 after swaps; +6.8 at sign-off
     - 0.0 at sign-off
     - +2.5 FF at sign-off (-2.0 in the flow's final report)
     - 0
     - 0
     - 70,553
     - 9,498
     - route_run20
