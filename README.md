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

The picture is the routed layout of run 15 (clean checkout of commit d352462, RTL of commit 2079964), made by
`make picture-final`.

**Release 1.0, not signed off.** Release 1.0 is declared on the commit that brings these figures. Its figures
come from one uninterrupted
`make signoff` from a clean checkout of commit c76be4b with an empty build folder (run "release2", 8 threads,
90 min 31 s), which builds the flow to GDS, the hand-off views, every own check and the whole recorded `signoff run`
in both modes (`func`, `shift`) at SS_aged, TT and FF. Its verdict was SIGNOFF OPEN: 26 checks passed, two were open, failing only on items that stand in
the pending list (clocks, electrical), and six had nothing to judge. `make signoff` itself exited with an error, because the
own hand-off read-back failed on a fault of the check (fixed in commit 4307a2f, see Hand-off). The own clock wire
report also failed, but the target passed it on, since its output went through `tee` without `pipefail` (fixed
after the run in the Makefile). Each miss stands in
signoff/pending with its figure, and the run's figures are recorded in runs/signoff.csv. The run record is
runs/release_run.rst.

**Run 15 (after release 1.0): SIGNOFF PASS.** One uninterrupted `make signoff THREADS=8 RUN_NAME=run15` from a clean checkout of commit d352462 with an empty build folder (20,329 s, 5 h 39 min; record runs/route_run15.rst). Its verdict was SIGNOFF PASS: 28 checks passed, six not applicable (frozen, antenna, rebuilt, levels, faults, record), nothing in the pending list failed under it. The transition repair ran its three passes (12, 2 and then 0 pins over the cap on the extracted wires), and the electrical check passed at every corner; setup +0.9 ps at SS_aged (the flow's own report read +5.1 ps: its port budgets take another reference register than the sign-off's, see runs/eco_correlation.rst, not yet fixed in the flow), hold +5.0 ps at FF. The own clock wire report failed on the same 6.43 um stretch of clock trunk (in signoff/pending with four variants tried), so `make signoff` exited with an error; every other own check passed. Run 14 (commit ad39caf) left 2 pins over the cap. The table below gives run 15's figures where it names run 15, and the release run's elsewhere.

**RTL freeze** is declared at commit b4cd7b7 (Tag Enforcer Design Plan, section 12). Two changes followed it,
each for a sign-off report named in that section: the binding lookup's match register (one cycle more, first
beat in cycle 17 of 18) and two constant bits of the parser.

## Targets and measured results

| target | required | measured | from |
|---|---|---|---|
| core clock at SS_aged (aged, +7% cell delay) | 0.943 ns (1.06 GHz) | every stage and sign-off at 0.943 ns | all runs |
| setup slack, `func`, SS_aged, extracted, 5% OCV, 28 ps uncertainty | 0 or better | +0.9 ps (run 14: +5.5 ps; release2: +6.4 ps) | run 15 sign-off |
| hold slack, every mode and corner | 0 or better | +5.0 ps at FF, +7.9 ps at TT, +11.6 ps at SS_aged | run 15 sign-off |
| shift mode slack at 100 MHz | 0 or better | setup +5.46 ns, hold +5.0 ps at worst | release2 sign-off |
| data transition | 80 ps at most | none over at any corner (run 14: 2 pins at SS_aged, worst 80.3 ps; run 10: 276, 83 and 76; release2: 289, 62 and 55) | run 15 sign-off, electrical check passed |
| clock transition | 50 ps at most | 47.0 ps, worst register clock pin (run 10: 37.8 ps; release2: 77.1 ps on 3 pins) | run 14 sign-off |
| port registers against their mean clock arrival | 5% of the period (47.2 ps), the sign-off's bar | 25.2 ps (run 13: 24.0 ps; release2: 36.9 ps) | run 14 sign-off |
| clock skew and insertion | reported | 56.9 ps register skew, 329.4 ps mean insertion at SS_aged (`make clock-skew`; run 14: 58.5 ps; release2: 79.8 ps) | run 15 |
| clock trunk on M6 and M7 apart from pin access | only M6 and M7 | 93.9% of the trunk wire; one stretch of 6.43 um on M5, open (release2: 79.5%, 70 stretches) | `make clock-wire`, run 15 |
| routing | no violation | router 0 violations, every net routed (run 13: 10 nets unrouted) | run 15 sign-off |
| DRC | no class beyond a stock block's | no violation on the 77 windows drawn (of 384) | release2 sign-off |
| LVS | clean | clean (memories as their LEF pins; run 13: 10 nets open) | run 15 sign-off |
| static drop | 2% per rail at most | 1.36% (9.52 mV) at worst | run 14 sign-off |
| power on the workload | reported | 90.6 mW (memories by their stated power) | run 15 sign-off |
| global route overflow | 0 | 0 | release2 |
| die area (outline of the freeze) | 37,300 um2 at most | 37,287.5 um2 (233.28 x 159.84 um) | release2 sign-off |
| final netlist equal to the synthesized one | proved | proved (`equiv`) | release2 sign-off |
| final netlist against the RTL | proved or run | proved (`rtl`), 31 of 27,156 points on 20,000 random cycles | release2 sign-off |
| gate-level bench on both netlists | all runs pass | 20 of 20 | release2 sign-off |
| throughput, shortest frames | 8 cycles a frame at most | 8 (`bench_min_frame_cycles`) | release2 sign-off |
| throughput, long frames | 1 cycle a beat | 1 (`bench_long_beat_cycles`) | release2 sign-off |
| latency, first beat | 18 cycles at most | 17 (`bench_first_beat_cycles`) | release2 sign-off |
| cells | about 50,000 planned, 100,000 at most | 68,658 placed, 50,360 synthesized (43,402 logic cells) | run 15 sign-off |
| SLVT share | at most 25% of cells | 0.62% placed, 1.13% final | `make vt-share vt-share-final`, release2 |
| utilization | 52% at floorplan, 75% at most after | 52.0% at floorplan, 59.4% final | `make utilization`, release2 |
| coverage | 90% lines and branches | lines 100%, branches 99.1% | release2 sign-off |
| mutants | 85% of 30, 70% of 20 in control logic | 100% and 90% (two survivors, runs/verification.rst) | release2 sign-off |
| scan shift through every chain | all 16 chains | all 16 pass; a broken chain 3 fails as it must | `make scan-sim scan-sim-selftest`, release2 |
| four-state reset simulation | no control output unknown | none in 600 cycles | `make reset-x`, release2 |
| hand-off views read back | every view | 12 views; in the run the shift constraints failed on 12 scan outputs behind clock gates (a fault of the check, fixed in 4307a2f, which passes on the release views) | `make handoff-check handoff-check-selftest`, release2 |

Closed: specification, reference model, RTL with its self-checking testbench, constraints by mode, grade setup,
the flow from synthesis through the repair after routing to GDS and the hand-off views with their read-back,
scan stitched and shifted, the clock tree with the memory clocks, the power grid and its drop, routing without a
violation and LVS clean (runs 9, 10 and 14), the final netlist proved against the synthesized netlist and against
the RTL, and the repair stage's timing correlated with the sign-off's (runs/eco_correlation.rst). Closed since
release 1.0: the clock transition at TT (run 9), and the nets that the transition repair stage left unrouted in
run 13 (run 14), and the data transitions (run 15: no pin over the cap at any corner). Open: one 6.43 um stretch
of clock trunk on M5 (runs 9 to 15, in signoff/pending with its figure, cause and four variants tried), and the
flow's port budget reference register, which differs from the sign-off's (runs/eco_correlation.rst; the flow's
setup figure on input paths at SS_aged reads 4.2 ps better than the sign-off's, which is the one that counts).
The run records (runs/route_run8.rst, runs/release_run.rst, runs/route_run9.rst,
runs/route_run13.rst, runs/route_run14.rst, runs/route_run15.rst) give their causes.

Own checks that stand beside `signoff` (each is seen to fail on a bad input in tests/cases or in its make
target): the floorplan and scan check (scripts/check_floorplan.tcl), the four-state reset simulation
(scripts/check_reset_x.sh), the SLVT share (scripts/check_vt_share.py), the drop estimate (flow/drop.tcl),
utilization at each stage (scripts/check_utilization.py), the scan shift simulation (scripts/scan_shift_sim.py),
clock wire length by layer (scripts/clock_wire_report.py), the skew report (scripts/clock_skew_report.tcl) and the
hand-off read-back (scripts/check_handoff.sh), and the slew stage's check that every net has a wire after its
detailed routes (flow/slew.tcl; seen to fail on run 13's slew database with its ten open nets).

## Hand-off

`make handoff` writes the views for chip integration from the final database, and doc/integration.rst says how
they are used. There is one SPEF, not one each for maximum and minimum RC: the kit's extraction rules hold a
single process corner, and OpenROAD's extraction with a second corner stops with RCX-0222. The one file serves
both, as it does in sign-off. The release run's views were read back by `make handoff-check`. In the run, the
read-back failed on the shift constraints, where OpenSTA left 12 scan outputs unconstrained because their chains
end behind clock gates that it does not pass with scan enable held at 1. The check now counts such ports with the
other gated endpoints (commit 4307a2f) and passes on the release run's views, and it fails on each of its six
broken cases (tests/cases/handoff_*.sh).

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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the own RTL checks, the flow through placement, the drop estimate, the floorplan and scan check, the SLVT share and `signoff run --early` on the placed database, side by side within 15 cores; 42 min 34 s from a clean clone of commit 2e60940 with an empty HOME, alongside a flow run (16 steps passed; 20 min 1 s alone from commit ca8e4c7) |
| `make grade` | the grade's setup script: aged SS Liberty copies and the grade's settings under build/grade |
| `make synth floorplan scan pdn global-place place stitch cts global-route route slew eco finish gds` | the flow stages, each restarting from the saved database of the stage before; `slew` repairs transitions on the routed database on its extracted wires in up to three passes (resizing, repeaters kept out of the memories' keep-outs, the changed cells legalized; pass 1 routes the design again in detail, later passes only the changed cells' nets and their neighbours'), and checks that every net has a wire; `eco` repairs timing on the routed database by threshold swaps |
| `make signoff` | the flow to GDS, the hand-off views (`make handoff`), every own check and the whole recorded `signoff run`; it fails if an own check failed |
| `make handoff RUN_NAME=release2` | GDS, LEF, Liberty at SS_aged, TT and FF, netlists with and without physical-only cells, SPEF and one SDC a mode under build/flow/handoff, with MANIFEST.txt |
| `make handoff-check` | reads every hand-off view back with its tool (scripts/check_handoff.sh); `make handoff-check-selftest` shows it failing on each broken view of tests/cases/handoff_*.sh |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench cases from the reference model |

build/ may be a link to a folder elsewhere. Every stage is stamped by a hash of its inputs' content, so a fresh
checkout rebuilds what changed.
