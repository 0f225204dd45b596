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

The picture is the routed layout of run 7 (RTL b4cd7b7), made by `make picture-final`.

**Status: not signed off.** The routed, full-size design has had a whole `signoff run` in both modes (`func`,
`shift`) at every corner (SS_aged, TT, FF). Its verdict was SIGNOFF FAIL: 24 checks passed, four failed (slack,
electrical, routing, rtl) and five had nothing to judge. Each miss stands in signoff/pending with its figure,
and the run's figures are recorded in runs/signoff.csv. The figures below come from that run (run 7, flow of
commit 4bb37c0 with the RTL of commit b4cd7b7), unless a row says otherwise.

**RTL freeze** is declared at commit b4cd7b7 (Tag Enforcer Design Plan, section 12). From it on, an RTL change
needs a reason from a report, a review or a failing test.

## Targets and measured results

| target | required | measured | from |
|---|---|---|---|
| core clock at SS_aged (aged, +7% cell delay) | 0.943 ns (1.06 GHz) | every stage and sign-off at 0.943 ns | all runs |
| setup slack, `func`, SS_aged, extracted, 5% OCV, 28 ps uncertainty | 0 or better | -13.4 ps (14 endpoints, TNS -46 ps), open | run 7 sign-off |
| hold slack, every mode and corner | 0 or better | -0.28 ps at FF (one memory data input), open; +8.4 ps TT, +11.9 ps SS_aged | run 7 sign-off |
| shift mode slack at 100 MHz | 0 or better | met at every corner | run 7 sign-off |
| data transition | 80 ps at most | 1,305 pins over at SS_aged (worst 226 ps), 268 at TT, 106 at FF, open | run 7 sign-off |
| clock transition | 50 ps at most | 49.3 ps | run 7 sign-off |
| port registers against their mean clock arrival | within 30 ps | 18.4 ps | run 7 sign-off |
| clock skew and insertion (own report) | reported | 81.8 ps skew, 317 ps insertion at SS_aged | run 7 sign-off, `make clock-skew` |
| clock trunk on M6 and M7 apart from pin access | only M6 and M7 | 77.5% of the trunk wire; 84 stretches on M4 and M5, open | `make clock-wire`, run 7 |
| routing | no violation | one M4 spacing violation at the fragment store macro, open | run 7 sign-off |
| DRC | no class beyond a stock block's | no violation on the 77 windows drawn | run 7 sign-off |
| LVS | clean | clean (memories as their LEF pins) | run 7 sign-off |
| static drop | 2% per rail at most | 1.34% (9.35 mV) at the bump sites | run 7 sign-off |
| power on the workload | reported | 90.7 mW (memories by their stated power) | run 7 sign-off |
| global route overflow | 0 | 0 | run 7 |
| final netlist equal to the synthesized one | proved | proved (`equiv`) | run 7 sign-off |
| final netlist against the RTL | proved or run | 17 registers differ, 2,128 unmatched, open | run 7 sign-off |
| gate-level bench on both netlists | all runs pass | 20 of 20 | run 7 sign-off |
| throughput, shortest frames | 8 cycles a frame at most | 8 (`bench_min_frame_cycles`) | run 7 sign-off |
| throughput, long frames | 1 cycle a beat | 1 (`bench_long_beat_cycles`) | run 7 sign-off |
| latency, first beat | 18 cycles at most | 16 (`bench_first_beat_cycles`) | run 7 sign-off |
| cells | about 50,000 planned, 100,000 at most | 68,611 placed, 50,546 synthesized (43,427 logic cells) | run 7 sign-off |
| SLVT share | at most 25% of cells | 0.85% placed, 1.28% final | `make vt-share vt-share-final`, run 7 |
| utilization | 52% at floorplan, 75% at most after | 51.9% at floorplan, 59.3% final | `make utilization`, run 7 |
| hash region density (design review R8) | under 60% | 33.7% and 33.7% | run 7 |
| coverage | 90% lines and branches | lines 100%, branches 99.0% | run 7 sign-off |
| mutants | 85% of 30, 70% of 20 in control logic | 100% and 95% | run 7 sign-off |
| scan shift through every chain | all 16 chains | all 16 pass; a broken chain 3 fails as it must | `make scan-sim scan-sim-selftest`, run 7 |
| four-state reset simulation | no control output unknown | none in 600 cycles | `make reset-x` |

Closed: specification, reference model, RTL (frozen) with its self-checking testbench, constraints by mode, grade
setup, the flow from synthesis through the repair after routing to GDS and the hand-off views, scan stitched and
shifted, the clock tree with the memory clocks, the power grid and its drop, and a whole recorded sign-off run.
Open: setup and hold slack, data transitions, one routing violation, the final netlist against the RTL and the
clock trunk layers. The run records (runs/route_run6.rst, runs/route_run7.rst) give their causes.

Own checks that stand beside `signoff` (each is seen to fail on a bad input in tests/cases or in its make
target): the floorplan and scan check (scripts/check_floorplan.tcl), the four-state reset simulation
(scripts/check_reset_x.sh), the SLVT share (scripts/check_vt_share.py), the drop estimate (flow/drop.tcl),
utilization at each stage (scripts/check_utilization.py), the scan shift simulation (scripts/scan_shift_sim.py),
clock wire length by layer (scripts/clock_wire_report.py), the skew report (scripts/clock_skew_report.tcl) and the
hand-off read-back (scripts/check_handoff.sh).

## Hand-off

`make handoff` writes the views for chip integration from the final database, and doc/integration.rst says how
they are used. There is one SPEF, not one each for maximum and minimum RC: the kit's extraction rules hold a
single process corner, and OpenROAD's extraction with a second corner stops with RCX-0222. The one file serves
both, as it does in sign-off. The views of run 7 were read back by `make handoff-check`, and the read-back failed
on each of its five broken cases.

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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the own RTL checks, the flow through placement, the drop estimate, the floorplan and scan check, the SLVT share and `signoff run --early` on the placed database, side by side within 15 cores; 21 min 32 s from a clean clone, of which the flow to the stitched placement took 20 min 28 s |
| `make grade` | the grade's setup script: aged SS Liberty copies and the grade's settings under build/grade |
| `make synth floorplan scan pdn global-place place stitch cts global-route route eco finish gds` | the flow stages, each restarting from the saved database of the stage before; `eco` repairs timing on the routed database by threshold swaps |
| `make signoff` | the flow to GDS, the hand-off views (`make handoff`), every own check and the whole recorded `signoff run`; it fails if an own check failed |
| `make handoff RUN_NAME=run7` | GDS, LEF, Liberty at SS_aged, TT and FF, netlists with and without physical-only cells, SPEF and one SDC a mode under build/flow/handoff, with MANIFEST.txt |
| `make handoff-check` | reads every hand-off view back with its tool (scripts/check_handoff.sh); `make handoff-check-selftest` shows it failing on each broken view of tests/cases/handoff_*.sh |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench cases from the reference model |

build/ may be a link to a folder elsewhere. Every stage is stamped by a hash of its inputs' content, so a fresh
checkout rebuilds what changed.
