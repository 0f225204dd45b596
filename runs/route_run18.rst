.. ===========================================================================
.. route_run18.rst : run 18, the transition misses of commit 88be9ad and their fix
.. ===========================================================================

Run 18: the transition misses of commit 88be9ad and their fix
=============================================================

Run
---

Run 18 is ``make signoff THREADS=8 RUN_NAME=run18`` from a clean clone of commit 88be9ad with an empty build
folder, started at 20:27 UTC on 2026-12-26, and stopped at the start of its transition repair after routing
(21:47:40 UTC), once its detailed route was stamped. A clean clone of commit 4f15760, which changes only
flow/slew.tcl, then ran ``make signoff THREADS=8 RUN_NAME=run18`` on the same build folder from 21:47:50 UTC. Every
stage is stamped by a hash of its inputs' content, and no input of the stages up to the detailed route differs
between the two commits, so make took those stages as built and ran the transition repair, the timing repair
after routing, the final stage, GDS, the hand-off views, every own check and the whole recorded sign-off run.
The run is therefore the run of a clean checkout of commit 4f15760. It ended at 22:54 UTC (8,794 s in all;
the flow's stages up to the hand-off views took 6,970 s). Two analysis sessions of two threads, on the placed
database, shared the machine during the scan stitching and the clock tree.

The figures of 88be9ad's misses below are from the first extraction of the transition repair stage, which reads
the routed database of 88be9ad unchanged.

The misses of commit 88be9ad
----------------------------

The sign-off of a clean checkout of commit 88be9ad fails the electrical check at TT and FF in both modes, on four
input pins of one net, up to 85.43 ps at FF against the 80 ps cap. The first extraction of the transition repair
stage in run 18, on that commit's routed database, read the same figure at FF:

========================  ================================
Pin                       Transition, before the repair
========================  ================================
``u_hash_dst/_08814_/B``  85.43 ps
``u_hash_dst/_07655_/B``  84.54 ps
``u_hash_dst/_07216_/B``  83.83 ps
``u_hash_dst/_07747_/B``  82.11 ps
``u_hash_dst/_07100_/A``  76.96 ps
========================  ================================

All five pins are loads of net ``u_hash_dst/_01313_``, driven by ``u_hash_dst/_07099_``, a BUFx24 (the largest
buffer) inside the destination hash fence. It drives ten inputs of the multiplier: nine NAND2 and one buffer. At
placement its loads are spread over 26 um by 18 um, from x = 74.6 to 100.9 um and from y = 45.6 to 63.2 um, with
the driver at (93.7, 44.6) um, at one corner of them. The five pins over 72 ps are those of the western half, about
27 um from the driver. A larger driver cannot help a net whose own wire takes it over the cap. The repair after
routing gave repeaters only to nets whose loads lie more than 30 um from their driver, and it left a buffer at its
largest size on a nearer net. Run 16 listed this driver in each of its three passes as a driver with no larger
size, and left it (design review L19).

The fix
-------

Commit 4f15760 changes the transition repair after routing in two ways:

- Each pass splits the net of a buffer at its largest size that is still over the cap and whose loads lie within
  30 um. The loads are halved at the median along the longer side of their spread. The half whose centre lies
  farther from the driver gets a BUFx12f at the midpoint between the driver and that centre, clear of the
  memories' keep-outs and of the fences that the driver stands outside.
- A new buffer whose driver and loads all belong to one hash fence's group joins that group, so that legalization
  keeps it inside the exclusive fence where it was asked for.

Transition repair after routing
-------------------------------

The first extraction after the detailed route found 15 pins over the cap, setup -2.7 ps and FF hold +4.1 ps (run
16: 67 pins, -20.4 ps). Pass 1 resized 73 drivers and inserted 13 buffers (9 of them repeaters). It split one net,
with this summary line::

    split: u_hash_dst/_07099_ (BUFx24_ASAP7_75t_L), 5 of 10 loads to a buffer at (85.58, 49.14) um,
    their centre 26.9 um from the driver, their setup slack 212.3 ps before

The buffer joined the fence's group and was legalized at (85.59, 48.33) um, inside the fence. Pass 1 routed 2,466
nets again in detail, in 892 s. The extraction after it found 0 pins over the cap, setup -2.3 ps and FF hold +4.1
ps, so the stage ended after one pass, in 1,364 s (run 16: three passes, 6,379 s). On the flow's extraction of the
final database, the pins of the split net read at most 33.3 ps on the driver's half and 26.8 ps behind the new
buffer. The threshold swaps after routing then gave setup +5.1 ps and FF hold +5.1 ps (60 swaps).

Stages
------

=========================================  ===========  =========  ========  =========
Stage                                      Setup WNS    FF hold    Cells     Run time
=========================================  ===========  =========  ========  =========
grade setup and synthesis                                                    54 s
floorplan, scan and power grid                                               80 s
global placement                                                             807 s
placement, spare cells and repair                                            425 s
scan stitching                                                               21 s
clock tree and repair                                                        332 s
global route, five steps                   -5.2 ps      +3.4 ps              1,536 s
detailed route                                                               1,547 s
transition repair, one pass                -2.3 ps      +4.1 ps              1,364 s
repair after routing (60 swaps)            +5.1 ps      +5.1 ps              379 s
final stage, extracted afresh              +5.1 ps      +5.1 ps    70,370    201 s
GDS and hand-off views                                                       223 s
=========================================  ===========  =========  ========  =========

The global route stage ended at -5.2 ps with 12 pins over the cap (run 16: -15.0 ps and 25 pins). The goal of a few
ps and none is not met. Report excerpts are in runs/run18_reports.txt, and the routed layout is
runs/layout_run18.png (``scripts/layout_picture.py`` on the final database).

Sign-off
--------

The recorded sign-off run of ``make signoff`` gave SIGNOFF FAIL, with 26 checks passed. Its electrical and goals
checks failed only on three rows of the pending list under which nothing failed any more: the transition rows
of both modes at SS_aged, and the die area row. Each such row must be removed. Every item itself passed:

- Data transition: no pin over the cap at any corner in either mode. The worst pins were ``wire25663/A`` at 79.12
  ps at SS_aged, ``wire23043/A`` at 72.41 ps at TT and ``wire23043/A`` at 72.63 ps at FF.
- Die area: 37,287 um2 (233.28 x 159.84 um), within the 37,300 um2 of the freeze's outline (design review L18).
- Setup slack at SS_aged: +5.1 ps, on ``in_data[114]`` to ``u_parser.current[114]``. Hold slack: +5.1 ps at FF,
  +9.3 ps at TT and +16.7 ps at SS_aged.
- Shift mode: setup +5.45 ns at SS_aged. Hold is the same as in func.
- Power on the workload: 90.8 mW. Static drop: 1.34%.
- Cells: 70,370 placed, 50,627 synthesized.

The own clock wire report failed on four stretches of 4.18 to 5.88 um on M4 and M5, with 93.0% of the trunk wire on
M6 and M7. That failure is its pending row, so ``make signoff`` exited with an error. Every other own check passed.

With the three rows removed from the pending list (commit fa652b4), a whole ``signoff run`` on run 18's
build folder (``signoff run signoff/tag_enforcer.toml -j 14 --out build/signoff/whole2``, from 22:55 to 23:08 UTC)
gave SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults. It ran in the clone of
commit 4f15760, where runs/signoff.csv held the figures that run 18's recorded run had written, so its record
check compared run 18 with itself. Main's runs/signoff.csv keeps release 1.1's record, since no release is
declared on run 18.

Run 18b
-------

Commit 580c288 changes only a comment in flow/slew.tcl, and the stage's hash follows its file's content. Run 18b is
``make signoff THREADS=8 RUN_NAME=run18b`` from a clean clone of commit fa652b4, on a copy of run 18's build folder,
from 23:12 UTC on 2026-12-26. make took the stages up to the detailed route as built, and ran the transition repair
and every stage after it again. The transition repair repeated run 18's pass line for line, with the same split,
2,466 nets routed again and 0 pins over the cap. Its guides were byte for byte those of run 18. The final
database (sha256 5e660b38e313) and the final netlist were byte for byte those of run 18. The SPEF differed only in
its date line, and the GDS only in the dates of its library and structure records. Its recorded sign-off run, with the pending
list of commit fa652b4, gave SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record. The run ended at 00:23 UTC on 2026-12-27, with the same figures as run 18: no data pin over the cap at any
corner, setup +5.1 ps, hold +5.1 ps and a die of 37,287 um2. The own clock wire report failed on the same four
stretches, so ``make signoff`` exited with an error ("own checks failed: clock-wire"). Every other own check
passed.
