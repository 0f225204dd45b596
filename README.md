<!-- ------------------------------------------------------------------------
     README.md : tag enforcer block, status and use
     ------------------------------------------------------------------------ -->

# tag_enforcer

The tunnel tag enforcement unit of the WLAN controller ASIC. It takes access-point traffic from the packet
buffer on a 128-bit stream, strips the outer Ethernet, IPv4, UDP and CAPWAP headers, finds the groups of the
inner frame's source and destination clients by a GF(2^64) hash into a four-way binding table, applies the
group policy, and sends the frame to the fabric re-encapsulated as VXLAN with the source group in the group
policy field. Configuration frames on UDP port 5250 write and read the tables. The block is one flat level on
ASAP7 at the long-life grade (aged SS, 0.63 V, 100 C, cell delays +7%) with a 1.06 GHz core clock and nine SRAM
macros.

![routed layout](runs/layout_final.png)

The picture is the routed layout of run 15, made by `make picture-final`.

## Release 1.1

**Release 1.1 is signed off.** It is declared on the commit that brings this section, and every figure of the
target table below comes from one run, run 15: one uninterrupted `make signoff THREADS=8 RUN_NAME=run15` from a
clean checkout of commit d352462 with an empty build folder, started at 07:22 UTC and ended at 13:01 UTC on
2026-12-24 (20,329 s). The commits after d352462 change only documents, run records, the pending list and
runs/signoff.csv, so the release commit builds the same block. The run built the flow to GDS and the hand-off
views, ran every own check and the whole recorded `signoff run` in both modes (`func`, `shift`) at SS_aged, TT
and FF. Its verdict was SIGNOFF PASS (28 passed, six with nothing to judge: frozen, antenna, rebuilt, levels,
faults, record). `signoff run --release` on the same build folder, with the release bars and the record check,
gave SIGNOFF PASS (29 passed, the lock comparison and the record check among them; not applicable: frozen,
antenna, rebuilt, levels, faults), in 3,145 s from 20:53 UTC on 2026-12-24. The release record is
runs/release_1_1.rst, with the hand-off manifest of the run in runs/release_1_1_manifest.txt.

Four items stay open. None of them is a sign-off check:

- The own clock wire report fails on one 6.43 um stretch of clock trunk on M5 (93.9% of the trunk wire on M6 and
  M7), the drop to a leaf buffer's input under a VDD strap of an M7 pair. It stands in signoff/pending with its
  figure and the four variants tried in runs 9 to 15. Because an own check failed, `make signoff` exits with an
  error.
- The flow's port budgets take another reference register than the sign-off's (Tag Enforcer Design Review, L11),
  so the flow read the worst input path at +5.1 ps where the sign-off read +0.9 ps. The sign-off figure is the
  one that counts, and its margin on that path is thin.
- A functional fault of the egress RTL, found after run 15 by a new testbench sequence, is in this release. When a denied frame is dropped in the same cycle as its own template is read, the next frame can take
  its header one cycle early and leave with the denied frame's template in its first beat. The sequence that
  shows it holds a short frame (12-byte inner frame, template without VLAN tags) in its last header beat by
  backpressure, with a one-beat denied frame and then a permitted frame on another template behind it. The
  RTL of release 1.1 fails that sequence (frame 328, beat 0). The fix and the sequence come with the next release,
  so a chip built on release 1.1 must not rely on frames that follow a denied one-beat frame under backpressure.

- The transition on clock paths was judged against the 80 ps data cap only: the installed timer leaves the
  constraints' 50 ps clock-path cap out of its transition report, which the flow's clock repairs and the sign-off's
  electrical check read. The sign-off's clocks check read the register clock pins of run 15 at 46.8 ps at most, but
  the inputs of the tree's own buffers and the clock gate outputs of release 1.1 were never judged against the clock
  cap, and the release's tree was built without the step that now holds it. Run 19, a clean build of the later
  commit 8979a7c, put 51 such pins over 50 ps at SS_aged (see Known issues).

Release 1.0 (run "release2", commit c76be4b) was not signed off. Its verdict was SIGNOFF OPEN, with data
transitions over the 80 ps cap and three register clock pins over the 50 ps clock cap at TT in the pending list.
The figures of every run, release2 included, are in the run table (runs/runs.rst).

**RTL freeze** is declared at commit b4cd7b7 (Tag Enforcer Design Plan, section 12). Three changes followed it,
each for a report named in that section: the binding lookup's match register (one cycle more, first beat in
cycle 17 of 18) and two constant bits of the parser, both in release 1.1, and the egress fix of the template
flag after release 1.1 (design review T1).

## After release 1.1

The following changes are on main. Run 16, one uninterrupted `make signoff THREADS=8 RUN_NAME=run16` from a
clean checkout of commit 0d52903 with an empty build folder (started 08:39 UTC on 2026-12-25), built them all
into one block, and it missed the release: the repair after routing left 2 pins over the 80 ps transition cap
on one net (91.3 and 88.9 ps at SS_aged), so the sign-off's electrical check failed in both modes, and its die
came to 37,357 um2, over the 37,300 um2 of the freeze's outline, so the goals check failed too (SIGNOFF FAIL, 26
passed; own clock wire report failed). The cause and its fix, judged by trial 18, are in runs/route_run16.rst;
the earlier trials are in runs/trial16.rst and runs/trial17.rst.

Run 18 built them all, with the net split of the transition repair after routing (design review L19): a clean
checkout of commit 88be9ad through the detailed route, and of commit 4f15760 from the transition repair on, on the
same build folder (`make signoff THREADS=8 RUN_NAME=run18`, 8,794 s from 20:27 UTC on 2026-12-26). No input of the
stages up to the detailed route differs between the two commits, so make took those stages as built, and run 18
is the run of a clean checkout of 4f15760. Its transition repair left no pin over the cap after one pass, and the
sign-off read no pin over at any corner in either mode (worst 79.12 ps at SS_aged) and a die of 37,287 um2. Its
recorded sign-off run failed only on three pending rows under which nothing failed any more: the transition rows
at SS_aged and the die area row (SIGNOFF FAIL, 26 passed). Those rows are removed. With the pending list of
commit fa652b4, a whole `signoff run` on run 18's build folder gave SIGNOFF PASS (29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults). In that clone, runs/signoff.csv held the figures that run 18's recorded
run had written, so its record check compared run 18 with itself. Main's runs/signoff.csv keeps release 1.1's
record. Commit 580c288 then changed only a comment in flow/slew.tcl. Run 18b ran the
transition repair and every stage after it again, from a clean clone of commit fa652b4 on a copy of run 18's build
folder. It gave the same final database byte for byte, and its recorded sign-off run gave SIGNOFF PASS (28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record). The own clock wire report still fails. Run 18's record is runs/route_run18.rst, its
layout is runs/layout_run18.png and its report excerpts are runs/run18_reports.txt. No release is declared on run
18: **release 1.1 stays the signed-off release**, and the target table keeps run 15's figures.

| change | design review | figure, and the run that measured it |
|---|---|---|
| egress: a frame behind a one-beat denied frame takes its own template; the backpressure run holds that case | T1 | bench, coverage and mutants pass on the fixed RTL (control mutants 19 of 20); gate-level bench 20 of 20 on run 16's netlists |
| the flow's repair sessions take the port budgets' reference register at the slow corner, as the sign-off does | L11 | worst setup path `in_data[17]` to `u_parser.current[17]`: +5.14 ps in the flow's final report, +5.1 ps in sign-off (run 16) |
| global route: targets from the measured ratio of extracted to estimated transitions (66.7 ps in open rows, 57.1 ps beside and between the memories), repeaters or a buffer for what upsizing leaves, clock buffers over the cap upsized, the last repeaters kept off drivers under 20 ps of slack | L12, L13, L15, L16 | end of global route -15.0 ps, 25 pins over the cap; first extraction after the detailed route 67 pins, setup -20.4 ps (run 16; run 15: -28.7 ps and 103 pins, then 228 pins and -40.6 ps) |
| the transition repair after routing routes again only the changed cells' nets and their neighbours' | | three passes: 3,193, 314 and 127 nets routed again, 6 then 2 and 2 pins over the cap, 6,379 s (run 16; run 15: 7,615 s, its first pass routing all nets) |
| the floorplan keeps the outline of the freeze (228.96 x 155.52 um core) in place of deriving it from the netlist | L18 | 37,287.5 um2 die, 52.0% used at the floorplan on run 16's netlist (run 16: 37,357 um2); sign-off 37,287 um2 in run 18 |
| repeaters keep out of the hash fences that their driver stands outside | L17 | run 16's third pass again (trial 18): 0 pins over the cap, where run 16 left 2 |
| the transition repair after routing splits the net of a buffer at its largest size whose loads lie within 30 um, giving the far half of the loads a BUFx12f; a new buffer whose driver and loads lie in one hash fence joins its group | L19 | run 18: 15 pins over the cap at the first extraction, among them the four loads at 82.1 to 85.4 ps of commit 88be9ad's miss, then 0 after one pass (1,364 s); sign-off: no pin over at any corner, worst 79.12 ps at SS_aged, 72.63 ps at FF |
| clock buffers and gates moved off the M7 strap pairs after the tree | L14 | the M5 stretch of runs 9 to 15 gone; two stretches of 6.42 and 7.92 um on M4 in run 16, so the own report still fails |
| spare cells: 85 clusters of 9 cells, every logic cell within about 20 um | | 765 cells in run 16's final database and hand-off list, farthest logic cell 19.9 um |
| the flow judges clock pins against the clock-path cap itself; after the tree, clock drivers with a pin over 45 ps are upsized, and a buffer at its largest size hands those loads to a new BUFx12f; the global route and the repair after routing upsize clock drivers against 45 ps | L20 | own clock-path transition check: run 19 (commit 8979a7c) 51 pins over 50 ps at SS_aged, worst 62.89 ps, 1 at TT; run 21: none over at any corner in either mode, worst 49.07 ps at SS_aged, 43.97 ps at TT |
| in the repair after routing, a repeater whose midpoint lies in a keep-out stands on the L-shaped routes or the straight line between driver and loads, at the clear point nearest the midpoint's distance | L21 | run 20 (without it): one pin at 101.89 ps after three passes; run 21: no pin over after two passes, sign-off worst data pin 71.79 ps at SS_aged |
| the surviving fragment read mutant's argument is checked by two bound assertions, seen to fail by `make bench-assert-selftest` | | assertions run in the coverage and mutants checks |

Runs 19 to 21 judged the transition on clock paths (design review L20 and L21; record in runs/route_run20.rst).
Run 19, `make finish THREADS=8` from a clean clone of commit 8979a7c with an empty build folder, reproduced the
clock-path misses to the hundredth of a ps with the new own check (`make clock-slew`). Run 20 added the clock tree
step and ran through the final stage: no clock pin over 50 ps, but the repair after routing left one data pin at
101.89 ps. Run 21 is run 20's build folder from the repair after routing on, with the repeater rule of L21, and
then `make signoff THREADS=8 RUN_NAME=run21`, from the working tree of commit 707cf43 (the flow of the current
main); the files changed in that tree were documents, the run record and scripts/report_excerpts.sh, none of them
an input of a stage. Its recorded sign-off run gave **SIGNOFF PASS** (28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record): setup +6.8 ps at SS_aged, hold +2.5 ps at FF, no data pin over the cap (worst
71.79 ps at SS_aged), register clock pins at 30.78 ps at most at TT, port registers 42.6 ps from their mean at
SS_aged (47.15 ps allowed), drop 1.35%, power 90.9 mW, die 37,287 um2, 70,553 cells. The own clock-path check
passed: no pin that a clock reaches over 50 ps in either mode, worst 49.07 ps at SS_aged. The own clock wire
report failed on two stretches of 4.18 and 5.88 um on M4 (92.8% of the trunk wire on M6 and M7), so `make
signoff` exited with an error; every other own check passed. Run 21's report excerpts are in
runs/run21_reports.txt and its layout in runs/layout_run21.png. Main's runs/signoff.csv keeps release 1.1's
record, and no release is declared on run 21.

Still open for release 1.2:
- One uninterrupted whole run of the release commit, from which the release figures must come, and the release
  check. Run 18 was continued from another commit after its detailed route.
- The global route's end: -13.2 ps with 26 pins over the cap in run 20 (run 18: -5.2 ps and 12 pins), against
  the goal of a few ps and none.
- The own clock wire report: two stretches of 4.18 and 5.88 um on M4 in run 21, with 92.8% of the trunk wire on
  M6 and M7.
- Thin margins in run 21: the worst clock pin at 49.07 ps at SS_aged, 0.93 ps under the clock-path cap; hold
  +2.5 ps at FF in sign-off on `scan_in[1]` to `u_parser.left[6]`, which the flow's own final report, counting the
  port budgets from another register, reads at -2.0 ps (design review L11); port registers 42.6 ps from their
  mean at SS_aged against 47.15 ps allowed (run 15: 24.2 ps).
- The register clock skew at SS_aged grew to 81.0 ps in run 21 (run 15: 56.9 ps), in the runs whose clock drivers
  the new step upsized; the cause is not traced further.
- The clock tree step does not split a net whose name holds brackets (the FIFO's gated branches): it looks the
  net up by a name spelled without the database's escapes and misses it. In run 20, 8 pins behind FIFO clock
  gates stayed between 45 and 47.4 ps on the tree's estimates, under the cap.

Run 20's stages from the clock tree to the final stage took 7,174 s (2 h), the repair after routing 3,342 s of it
in three passes; run 21's repair after routing took 2,812 s in two passes. Run 18 took 2 h 27 min in all,
against three hours as the goal. Run 16 took 5 h 23 min. Run 18's transition repair after routing needed one pass and took 23 minutes, 15 of them in its detailed route of 2,466 nets. Run 16 needed
three passes and took 1 h 46 min, with detailed routes of 21 to 29 minutes each, whatever the count of nets that
they routed again.

A weakness of the repair after routing: in trials 16b, 17a and 17f, the first detailed route of a pass stopped on
a pin without an access point, on a cell that the pass had not touched. Routing again with that cell's nets cost 15
to 25 minutes. This was not seen in runs 16 and 18.

## Known issues

Checks that the sign-off command does not make, each with its figure and the run that measured it:

| item | figure | state |
|---|---|---|
| `tag_enforcer:electrical:slew/func/SS_aged`, `tag_enforcer:electrical:slew/shift/SS_aged` (transition on clock paths, at most 50 ps) | run 19 (commit 8979a7c): 51 pins over, worst `clkbuf_leaf_77_clk_regs/A` 62.89 ps, `clkbuf_leaf_76_clk_regs/A` 55.49 ps; run 21 (commit 707cf43): 0 of 11,933 pins over, worst `clkbuf_leaf_332_clk_regs/A` 49.07 ps | met on main (run 21), 0.93 ps of margin; not judged in release 1.1 |
| `tag_enforcer:electrical:slew/func/TT`, `tag_enforcer:electrical:slew/shift/TT` (transition on clock paths, at most 50 ps) | run 19: 1 pin over, `clkbuf_leaf_77_clk_regs/A` 51.46 ps; run 21: 0 over, worst `clkbuf_leaf_332_clk_regs/A` 43.97 ps | met on main (run 21); not judged in release 1.1 |

The sign-off's electrical check judges a clock pin against the 80 ps data cap, as the installed timer's transition
report does, which leaves the constraints' clock-path cap (`set_max_transition -clock_path`) out; so the sign-off
command does not show these items. The own clock-path transition check (`make
clock-slew`, scripts/clock_slew_check.tcl) stands in for it: it judges every pin that a clock reaches, per mode and
corner on the extracted final design, against the cap that the constraints set, and `make signoff` fails when it
fails. Release 1.1 (run 15) was signed off without it; its clock-path transitions were not measured, and its tree
was built without the step that now holds the cap, so the same kind of miss may be in its hand-off views.

## Targets and measured results

Every figure in the following table comes from run 15, from its whole `signoff run` ("sign-off") or from the own
check named.

| target | required | measured in run 15 | from |
|---|---|---|---|
| core clock at SS_aged (aged, +7% cell delay) | 0.943 ns (1.06 GHz) | 0.943 ns at every stage and in sign-off | sign-off |
| setup slack, `func`, SS_aged, extracted, 5% OCV, 28 ps uncertainty | 0 or better | +0.9 ps (`in_data[50]` to `u_parser.current[50]`); +102.6 ps at TT, +143.9 ps at FF | sign-off |
| hold slack, every mode and corner | 0 or better | +5.0 ps at FF, +7.9 ps at TT, +11.6 ps at SS_aged | sign-off |
| shift mode slack at 100 MHz | 0 or better | setup +5.45 ns at SS_aged, hold +5.0 ps at FF | sign-off |
| data transition | 80 ps at most | no pin over at any corner; worst 78.1 ps at SS_aged | sign-off, electrical |
| clock transition | 50 ps at most | register clock pins: 46.8 ps at TT at worst, none over; the tree's buffer inputs and clock gate outputs not judged (Known issues) | sign-off, clocks |
| port registers against their mean clock arrival | 5% of the period (47.2 ps) | 24.2 ps at SS_aged, 0 of 667 registers over | sign-off, clocks |
| clock skew and insertion | reported | 56.9 ps register skew, 329.4 ps mean insertion at SS_aged | `make clock-skew` |
| clock trunk on M6 and M7 apart from pin access | only M6 and M7 | 93.9% of the trunk wire; one stretch of 6.43 um on M5, **open** | `make clock-wire` |
| routing | no violation | 0 router violations, 0 of 69,647 signal nets open | sign-off, routing |
| DRC | no class beyond a stock block's | no violation on the 77 windows drawn (of 384) | sign-off, drc |
| LVS | clean | clean (memories as their LEF pins) | sign-off, lvs |
| static drop | 2% per rail at most | 1.36% (9.53 mV) on VSS, 1.34% (9.38 mV) on VDD | sign-off, ir |
| power on the workload | reported | 90.6 mW, 67.0 mW of it in the memories (by their stated power) | sign-off, power |
| global route overflow | 0 | 0 | flow, global route |
| die area (outline of the freeze) | 37,300 um2 at most | 37,287.5 um2 (233.28 x 159.84 um) | sign-off, goals |
| final netlist equal to the synthesized one | proved | proved (`equiv`) | sign-off |
| final netlist against the RTL | proved or run | proved (`rtl`), 31 of 27,156 points on 20,000 random cycles | sign-off |
| gate-level bench on both netlists | all runs pass | 20 of 20 | sign-off, gatesim |
| throughput, shortest frames | 8 cycles a frame at most | 8 (`bench_min_frame_cycles`) | sign-off, bench |
| throughput, long frames | 1 cycle a beat | 1 (`bench_long_beat_cycles`) | sign-off, bench |
| latency, first beat | 18 cycles at most | 17 (`bench_first_beat_cycles`) | sign-off, bench |
| cells | about 50,000 planned, 100,000 at most | 68,658 placed, 50,360 synthesized (43,402 logic cells) | sign-off |
| SLVT share | at most 25% of cells | 0.62% placed, 1.03% final | `make vt-share vt-share-final` |
| utilization | 52% at floorplan, 75% at most after | 52.0% at floorplan, 59.5% final | `make utilization` |
| coverage | 90% lines and branches | lines 100%, branches 99.1% | sign-off, coverage |
| mutants | 85% of 30, 70% of 20 in control logic | 100% and 90% (two survivors, runs/verification.rst) | sign-off, mutants |
| scan shift through every chain | all 16 chains | all 16 pass; a broken chain 3 fails as it must | `make scan-sim scan-sim-selftest` |
| four-state reset simulation | no control output unknown | none in 600 cycles | `make reset-x` |
| hand-off views read back | every view | 12 views pass; each of the six broken views fails | `make handoff-check handoff-check-selftest` |

The placed cell count is over the plan's 50,000, within the limit: repair, hold buffers and the clock tree add
18,298 cells to the 50,360 of synthesis. The run's main figures are recorded in runs/signoff.csv, and report excerpts in runs/run15_reports.txt.

Closed: specification, reference model, RTL with its self-checking testbench, constraints by mode, grade setup,
the flow from synthesis through the transition and timing repairs after routing to GDS, the hand-off views with
their read-back, scan stitched and shifted, the clock tree with the memory clocks, the power grid and its drop,
routing and LVS clean, the final netlist proved against the synthesized netlist and against the RTL, and the
whole sign-off (SIGNOFF PASS in run 15). Open: the clock trunk stretch on M5, the flow's port budget reference
register and the clock-path transition of release 1.1, as said above. On main, run 21 meets the clock-path cap
with SIGNOFF PASS, and the items open for release 1.2 are listed under After release 1.1. The run records in runs/
give the causes and fixes of each run.

Own checks that stand beside `signoff` (each is seen to fail on a bad input in tests/cases or in its make
target): the floorplan and scan check (scripts/check_floorplan.tcl), the four-state reset simulation
(scripts/check_reset_x.sh), the SLVT share (scripts/check_vt_share.py), the drop estimate (flow/drop.tcl),
utilization at each stage (scripts/check_utilization.py), the scan shift simulation (scripts/scan_shift_sim.py),
clock wire length by layer (scripts/clock_wire_report.py), the skew report (scripts/clock_skew_report.tcl), the
transition on clock paths against the constraints' clock-path cap (scripts/clock_slew_check.tcl, which stands in
for the sign-off on that cap, since the sign-off's electrical check judges clock pins against the data cap alone;
seen to fail by `make clock-slew-selftest`), the hand-off read-back (scripts/check_handoff.sh), the bound lookup
control assertions (tb/lookup_control_checks.sv, seen to fail by `make bench-assert-selftest`), and the slew stage's check that every net has a wire after its
detailed routes (flow/slew.tcl; seen to fail on run 13's slew database with its ten open nets).

## Hand-off

`make handoff` writes the views for chip integration from the final database, and doc/integration.rst says how
they are used. There is one SPEF, not one each for maximum and minimum RC: the kit's extraction rules hold a
single process corner, and OpenROAD's extraction with a second corner stops with RCX-0222. The one file serves
both, as it does in sign-off. The release's views are those of run 15 (manifest in runs/release_1_1_manifest.txt),
and `make handoff-check` read every one of them back in that run.

## Documents

| document | contents |
|---|---|
| doc/interface.rst | Tag Enforcer Interface Specification: ports, frame handling, tables, configuration, registers, resets, ordering |
| doc/plan.rst | Tag Enforcer Design Plan: units, pipeline, memories, clocks and resets, scan, floorplan, power, budgets |
| doc/design_review.rst | Tag Enforcer Design Review: failing cases of the plan, fixes and the tests that cover them |
| doc/integration.rst | Tag Enforcer Integration Notes: four copies, hand-off views, port timing, clocks and resets, scan, supplies and the drop share, memory power, the grade setup script |
| runs/ | run table and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Tcl and Python 3 with pytest, and the ASAP7
platform of the installed flow (`$FLOW_HOME/platforms/asap7`). Nothing from the kit is copied into the
repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the own RTL checks, the flow through placement, the drop estimate, the floorplan and scan check, the SLVT share and `signoff run --early` on the placed database, and the clock-path transition check's cases, side by side within 15 cores; 30 min 36 s from a clean clone of commit 707cf43 with an empty HOME, alongside a flow run and a sign-off run (18 steps passed; 20 min 1 s alone from commit ca8e4c7, before that case was added) |
| `make grade` | the grade's setup script: aged SS Liberty copies and the grade's settings under build/grade |
| `make synth floorplan scan pdn global-place place stitch cts global-route route slew eco finish gds` | the flow stages, each restarting from the saved database of the stage before; `slew` repairs transitions on the routed database on its extracted wires in up to three passes (resizing, repeaters kept out of the memories' keep-outs, the nets of buffers at their largest size split, the changed cells legalized; each pass routes again only the changed cells' nets and their neighbours'), and checks that every net has a wire; `eco` repairs timing on the routed database by threshold swaps |
| `make signoff` | the flow to GDS, the hand-off views (`make handoff`), every own check and the whole recorded `signoff run`; it fails if an own check failed |
| `make clock-slew` | the transition of every pin that a clock reaches, per mode and corner on the extracted final design, against the clock-path cap that the constraints set (scripts/clock_slew_check.tcl); `make clock-slew-selftest` shows it failing on a clock net over the cap and passing one within it |
| `make handoff RUN_NAME=NAME` | GDS, LEF, Liberty at SS_aged, TT and FF, netlists with and without physical-only cells, SPEF and one SDC a mode under build/flow/handoff, with MANIFEST.txt |
| `make handoff-check` | reads every hand-off view back with its tool (scripts/check_handoff.sh); `make handoff-check-selftest` shows it failing on each broken view of tests/cases/handoff_*.sh |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench cases from the reference model |

build/ may be a link to a folder elsewhere. Every stage is stamped by a hash of its inputs' content, so a fresh
checkout rebuilds what changed.
