.. ===========================================================================
.. integration.rst : what chip integration needs from the block
.. ===========================================================================

===================================
Tag Enforcer Integration Notes
===================================

1. Block
========

The tag enforcer is one flat hard block, ``tag_enforcer``, closed on ASAP7 at the long-life grade (aged SS,
0.63 V, 100 C, cell delays +7%) with a 1.06 GHz core clock. It holds nine SRAM macros and, in run 15, 68,658
standard cells without the macros, taps, fill and decaps. The die is 233.28 x 159.84 um (37,287.5 um2). Ingress pins are on the west edge and egress pins on the east edge, both on M4. Clocks, resets and
scan pins are on the south edge, on M5. The supply pins are on M9.

Release 1.1 of the block is signed off. Its views and every figure in these notes come from run 15, one
``make signoff`` from a clean checkout of commit d352462, whose whole sign-off gave SIGNOFF PASS in both modes
at SS_aged, TT and FF. Setup at SS_aged was met with 0.9 ps of slack and hold at every corner with 5.0 ps or
more. The hand-off views of section 3 were written and read back in that run.

Release 1.1 carries one known functional fault of the egress. When a denied frame is dropped in the same cycle
as its own template is read, the next frame can leave with the denied frame's template in its first beat. It was
seen with a short frame held in its last header beat by ``out_ready`` low, followed by a one-beat denied frame and
a permitted frame on another template. The RTL fix follows in the next release.

2. Instances on the controller
==============================

The controller carries four copies, one per 100G fabric port, each between the packet buffer on its west and the
fabric port on its east. Every copy is an instance of the same views (for example ``u_enforcer0`` to
``u_enforcer3``). The copies share no logic and no state. Each has its own ``clk``, ``rst_n``, ``ref_clk``,
``ref_rst_n`` and scan ports, its own tables, and its own configuration frames, which reach it only through its
own ingress stream. Software must therefore write the tables of each copy.

The port budgets of section 4 leave the chip 613 ps on the ingress side and 377 ps on the egress side, so each copy
is placed with its ingress edge facing the packet buffer and its egress edge facing its fabric port. The abstract
blocks M1 to M8 over the whole outline, so no chip signal can cross a copy, and M9 carries only the block's supply
straps. Chip-level timing can use the Liberty models, one per corner. Flat timing needs the netlist once and the
SPEF once per copy (``read_spef -path u_enforcer0 tag_enforcer.spef`` and so on), at about 275,000 instances for
the four copies of the netlist without physical-only cells (68,667 instances each, the memories included).

Hold at FF was met inside the block in run 15 with 5.0 ps of slack (a scan path from
``u_control.piece_tunnel[3][30]`` into ``u_control.piece_tunnel[2][30]``), and the hand-off views carry the same
repair.

3. Hand-off views
=================

``make handoff RUN_NAME=NAME`` builds the views in the following table from the final database of the flow into
``build/flow/handoff``, and writes ``MANIFEST.txt`` beside them with the run name, the commit, a hash of the
database and a hash of each file. ``make handoff-check`` reads every view back with a tool that uses it, and
``make handoff-check-selftest`` shows that the read-back fails on each broken view in tests/cases/handoff_*.sh.

=========================  ====================================================  ============================================
File                       Content                                               Read back by
=========================  ====================================================  ============================================
tag_enforcer.gds           routed layout, memories as empty cells of their LEF   KLayout: one top cell, the abstract's
                           names                                                 outline, M1 to M9, as many cells as the
                                                                                 netlist with every cell
tag_enforcer.lef           abstract with signal pins on M4 and M5, supply pins   OpenROAD with the technology LEF
                           on M9, obstructions over the outline on M1 to M8
tag_enforcer_SS_aged.lib   timing model at SS_aged                               OpenROAD, with the abstract in a wrapper
tag_enforcer_TT.lib        timing model at TT                                    OpenROAD, with the abstract in a wrapper
tag_enforcer_FF.lib        timing model at FF                                    OpenROAD, with the abstract in a wrapper
tag_enforcer.v             netlist without supplies, taps, fill and decaps       OpenSTA, with the SPEF and each SDC
tag_enforcer_pg.v          netlist with supplies, without taps, fill and decaps  OpenROAD, against the kit's cell LEFs
tag_enforcer_physical.v    netlist with supplies and every cell                  OpenROAD, against the kit's cell LEFs
tag_enforcer.spef          parasitics of the routed wires                        OpenSTA, with the netlist
tag_enforcer_func.sdc      flat constraints of mode ``func``                     OpenSTA, with the netlist and SPEF
tag_enforcer_shift.sdc     flat constraints of mode ``shift``                    OpenSTA, with the netlist and SPEF
=========================  ====================================================  ============================================

The read-back fails when a view can't be read or linked, and when any of the following does not hold. The
abstract, every model and every netlist have the same 357 signal pins. The abstract is blocked over the whole
outline on M1 to M7. Each model has arcs from ``clk`` and times a register path into and out of the block in
its wrapper. The SPEF annotates every driver that has a load. Each SDC reads no file and names no absolute path,
and with it every register is clocked and every endpoint is constrained. In mode ``shift`` OpenSTA passes no
edge through a clock gate whose test enable is held at 1, so the endpoints behind the clock gates (4,192 in run
15) are counted apart, and any other unconstrained endpoint fails. The sign-off times those registers.

Each timing model is written in an OpenROAD session of its own, from the final netlist with its extracted
parasitics and the functional constraints. With several corners loaded, the fast model would take the slow
corner's clock to output and hide hold misses at the top, so the read-back requires the clock to output of
``out_valid`` to fall from SS_aged to TT to FF. The models leave out the ports' driving cells, so the chip applies
its own drivers. SS_aged is written with the grade's aged cells and must not be aged again. TT and FF use the
kit's unaged cells. Every corner uses the memories' typical view (section 8).

There is one SPEF. The kit's extraction rules (``rcx_patterns.rules``) hold a single process corner (DensityModel
0), and OpenROAD's ``extract_parasitics`` with a second corner defined stops with RCX-0222 ("2 extraction models
defined but only 1 exists"). The same file therefore serves maximum and minimum RC, as it does in the block's
sign-off. No second file is made up.

Each SDC is the block's constraints of one mode written flat by ``write_sdc`` after the parasitics were read. It
sources and reads nothing, names leaf pins and ports only, and states its port budgets against the register whose
clock arrival is nearest the mean (``-reference_pin``). The memory derates name ``*/fakeram*``, so the file reads
with the views of any corner.

The read-back of run 15's views gave the figures in the following table.

========================================  ==============================================================
Item                                      Run 15
========================================  ==============================================================
``clk`` to ``out_valid`` in each model    463.8 ps at SS_aged, 315.7 ps at TT, 248.4 ps at FF
arcs from ``clk`` in each model           526
pins                                      357 signal pins in the abstract, each model and each netlist
netlist instances                         68,667 without and 168,936 with taps, fill and decaps
slack on the hand-off views, SS_aged      setup +0.9 ps, hold 11.6 ps in mode ``func``
========================================  ==============================================================

4. Port timing
==============

Each port budget counts from the mean clock arrival at the block's port registers, the registers at the inner
end of each port path. The outside share belongs to the chip, and the rest to the block. The budgets are given in
the following table. The block is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output,
and it meets hold with no minimum delay outside.

==============================================  ========  =====  ============  =============
Ports                                           Clock     Dir    Outside       Inside
==============================================  ========  =====  ============  =============
``in_valid``, ``in_data``, ``in_sop``,          clk       in     613 ps (65%)  330 ps
``in_eop``, ``in_empty``, ``in_error``,
``in_template``, ``in_wlan``
``in_ready``                                    clk       out    613 ps (65%)  330 ps
``out_ready``                                   clk       in     377 ps (40%)  566 ps
every other ``out_*``                           clk       out    377 ps (40%)  566 ps
``rst_n``, ``scan_in[14:0]``,                   clk       both   377 ps (40%)  566 ps
``scan_out[14:0]``
``ref_rst_n``, ``scan_in[15]``,                 ref_clk   both   16 ns (40%)   24 ns
``scan_out[15]``
every port in mode ``shift``                    its own   both   4 ns (40%)    6 ns
==============================================  ========  =====  ============  =============

Every ingress input goes straight into a register, and ``in_ready`` and every output come straight from one.
``out_ready`` is the exception. It steers the load enables of the egress output and skid registers in its own
cycle, so the fabric port must deliver it within its 377 ps. ``scan_en`` is held at 0 in mode ``func`` and at 1 in
mode ``shift``.

The chip meets the budgets when its tree brings the edge to the block's port registers at the same time as to its
own registers at the other end of each port path. The block's own tree adds the insertion delays in the next
table between the ``clk`` pin and its registers. The Liberty models carry the insertion delays of the run they were
written from, so chip timing with the models counts each budget from the right edge. The models of section 3 come
from run 15 and carry the mean arrivals of the next table. In the sign-off of run 15 the 667 port registers of
``clk`` stood within 24.2 ps of their mean, against a bar of 47.15 ps (5% of the period).

=========  ======================================  ====================================================
Corner     Mean arrival at the registers (run 15)  Farthest port register (run 15)
=========  ======================================  ====================================================
SS_aged    304.9 ps                                329.1 ps (24.2 ps late, ``u_parser.spare_data[9]``)
TT         215.4 ps                                235.6 ps (20.2 ps late)
FF         176.1 ps                                194.1 ps (18.1 ps late)
=========  ======================================  ====================================================

5. Clocks and resets
====================

``clk`` runs at 1.06 GHz (0.943 ns) and ``ref_clk`` at 25 MHz. The two are asynchronous, and no phase relation
between them is assumed. ``ref_clk`` drives only the aging prescaler and its reset synchronizer, whose tick toggle
enters the core through a two-stage synchronizer. In mode ``shift`` both clocks run at 100 MHz from their own pins.

Each reset is active low and passes a two-stage synchronizer (``sync_cell``) in its own domain, after which it acts
synchronously, so its clock must run while it is low. It must stay low for at least four cycles of that clock
(Tag Enforcer Interface Specification, section 6). The resets may be asserted in any order, and either may be
asserted alone at any time. The effect of each reset alone is given in the following table, with the cycle counts
of the RTL.

==============  ==========================================  ============================  =====================================
Reset alone     Cleared                                     Ports during the reset        First access after it
==============  ==========================================  ============================  =====================================
``rst_n``       pipeline, frame FIFO, registers, counters,  ``in_ready`` and              ``in_ready`` rises on the 259th
                age count and its divider, then every       ``out_valid`` are low from    ``clk`` edge that samples ``rst_n``
                macro word (``table_clear``, 256 cycles)    the third ``clk`` edge after  high (two synchronizer cycles, the
                                                            ``rst_n`` falls. A leaving    clear, one register). A beat offered
                                                            frame ends without            in the first cycle with ``in_ready``
                                                            ``out_eop``                   high is taken. Beats before the next
                                                                                          ``in_sop`` are dropped
``ref_rst_n``   prescaler and tick toggle                   not affected                  a frame in the first cycle after the
                                                                                          reset ends is handled as usual. The
                                                                                          core sees at most one extra tick,
                                                                                          and the next tick comes 258
                                                                                          ``ref_clk`` cycles after
                                                                                          ``ref_rst_n`` rises (two
                                                                                          synchronizer cycles and 256)
==============  ==========================================  ============================  =====================================

The packet buffer must wait for ``in_ready`` rather than count cycles, and the fabric port must discard a frame
whose ``out_sop`` comes before the previous ``out_eop``. A core reset leaves the reference domain counting, and
the core's tick edge register follows the synchronizer through the reset, so no false tick follows it. The
testbench checks each reset alone in mid-traffic, an ingress beat in the first cycle that ``in_ready`` is high
after a core reset, and a fragment piece in the first cycle after a reference reset (runs ``reset_core`` and
``reset_ref``, Tag Enforcer Design Plan, section 11).

6. Scan
=======

The block is full scan with 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by location after
placement. ``scan_en`` at 1 selects shift, in which both clocks run at 100 MHz. The chains of run 15 are given in
the following table, from the stitching report.

=========  ===========  ======================  =================================
Chains     Clock        Flops each              Load at 100 MHz
=========  ===========  ======================  =================================
0 to 14    ``clk``      563 (8,445 in all)      5.6 us
15         ``ref_clk``  11                      0.11 us
=========  ===========  ======================  =================================

Every scan flop (``SDFH``) drives the next one from its inverted output, so the data inverts at every stage, and
the polarity of each chain follows from its netlist. The chains hold every flop of the block and no memory, and no
chain ends on a synchronizer's first stage. The memories are outside the chains. The scan shift simulation
(``make scan-sim``) shifts a pattern through every chain of the final netlist. Capture with ``scan_en`` at 0 is
covered by the timing of mode ``func``. No test patterns are handed over.

7. Supplies and static drop
===========================

The block has one supply pair, VDD and VSS (0.7 V at TT, 0.63 V at SS). Both are pins on M9 straps 1.6 um wide
that run north to south over the whole height (y 2.15 to 157.69 um), 21 of VDD and 22 of VSS, 10.8 um apart for
each net.
The grid under them (M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh, M5 to M7 over the memories) is built by
flow/pdn.tcl and described in the Tag Enforcer Design Plan, section 8.

The static drop is judged with ideal sources at the feed points of signoff/power_sources.toml, which
scripts/power_sources.py writes from the grid. They stand for one VDD and one VSS bump every 50 um in each
direction, each under a 16 um pad, with a feed point every 2 um along each M9 strap of the rail under the pad. The
sites are given in the following table, in um from the block's origin.

======  ===================================  =====  ===========
Rail    Bump centres                         Sites  Feed points
======  ===================================  =====  ===========
VDD     x 25, 75, 125, 175, 225; y 25, 75,   15     216
        125
VSS     x 50, 100, 150, 200; y 50, 100, 150  12     156
======  ===================================  =====  ===========

The chip must feed each copy at these sites or closer together, aligned to the copy's origin. The drop was not
judged for any other arrangement.

The limit is 2% of the supply per rail, and it covers the chip's and the block's drop together, because their
drops add. The block's share, measured by the whole sign-off run of run 15 at TT with 90.6 mW on the workload,
and the share it leaves to the chip's bumps, package and grid down to the block's M9 pins, are given in the
following table.

======  ====================================  =================================
Rail    Block drop (run 15)                   Left to the chip (run 15)
======  ====================================  =================================
VDD     1.34% (9.38 mV), at the fragment      0.66% (4.62 mV)
        state macro
VSS     1.36% (9.53 mV), at a clock leaf      0.64% (4.47 mV)
        buffer
======  ====================================  =================================

8. Memory power and estimates
=============================

The memories are the kit's ``fakeram`` macros, which have an abstract, a typical-corner Liberty view and no
layout. Their power is assumed as in the following table (Tag Enforcer Design Plan, section 8, and ``[power]
macro_mw`` of signoff/tag_enforcer.limits.toml).

===================  ======  =========  ==========
Macro                Count   Each       Total
===================  ======  =========  ==========
``fakeram_256x128``  6       5 mW       30 mW
``fakeram7_64x256``  2       4 mW       8 mW
``fakeram7_128x64``  1       2 mW       2 mW
all                  9                  40 mW
===================  ======  =========  ==========

The sign-off adds the assumed power to what each macro's Liberty view gives on the workload, about 3.0 mW each,
so run 15 counted 67.0 mW of memory power (27.0 from Liberty, 40.0 assumed) within its 90.6 mW. The drop of
section 7 was judged at that power.

The figures that rest on the typical-only memory views are estimates. They are the timing of every path into or out
of a memory, at every corner (the slow corner uses an aged copy of the typical view, and the SDC derates the
memories by 10%), the memory power, and with it the total power (90.6 mW in run 15), the static drop and the share
left to the chip. The block's worst setup path in run 15 (``in_data[50]`` to ``u_parser.current[50]``, +0.9 ps)
is an ingress path that passes no memory, so its slack is not an estimate.
The port arcs of the timing models start or end at registers and pass no memory. The memories' layouts are empty
cells, so DRC and LVS inside their outlines were not checked.

9. Grade setup script
=====================

flow/grade_setup.tcl builds the long-life grade from the installed kit. It is run as ``FLOW_HOME=DIR tclsh
flow/grade_setup.tcl OUTPUT_DIR`` (``make grade`` runs it into build/grade in about 10 s), and stops with an error
when a kit file is missing or a library has no delay table. It reads the kit files in the following table, all
under ``$FLOW_HOME/platforms/asap7``.

=============================================================  ============================================
Kit files                                                      Use
=============================================================  ============================================
``lib/NLDM/asap7sc7p5t_GROUP_VT_SS_nldm_RELEASE.lib*``         SS cells, aged into copies
for groups AO, INVBUF, OA, SIMPLE and SEQ (releases 211120,
220122 for INVBUF, 220123 for SEQ) and flavours LVT, RVT,
SLVT
the same files at FF                                           listed unaltered as the fast corner
``lib/NLDM/fakeram_256x128.lib``, ``fakeram7_64x256.lib``,     memories' typical view, aged into copies and
``fakeram7_128x64.lib``                                        listed unaltered as the typical view
``lef/fakeram_256x128.lef`` and the other two                  listed for the flow
=============================================================  ============================================

Its outputs are given in the following table.

=============================================  =====================================================================
Output                                         Content
=============================================  =====================================================================
``lib/*_SS_aged_*.lib`` (15 files)             the SS cells with every ``cell_rise`` and ``cell_fall`` value x 1.07.
                                               Index rows, transitions, setup and hold constraints and power stay
                                               as the kit gives them. Each library takes its file's name, so it
                                               can be read beside the kit's view
``lib/fakeram*_SS_aged.lib`` (3 files)         the memories' typical view with the same scaling
``grade.tcl``                                  ``grade(aging)`` 1.07, ``grade(data_slew_ps)`` 80,
                                               ``grade(clock_slew_ps)`` 50, ``grade(clock_layers)`` M6 M7,
                                               ``grade(signal_layers)`` M1 M7, ``grade(supply_layers)`` M8 M9,
                                               ``grade(vt_flavours)``, ``grade(macros)``, and the lists
                                               ``grade(slow_libs)``, ``grade(slow_macros)``, ``grade(fast_libs)``,
                                               ``grade(typical_macros)`` and ``grade(macro_lefs)`` as absolute paths
=============================================  =====================================================================

The script itself changes only the delay tables and the library names. The transition caps and the clock layers
are settings in grade.tcl that the flow applies. The block's SDC sets 80 ps on data and 50 ps on clock nets, and
the clock tree, global route and detailed route stages give ``set_routing_layers -clock`` the layers of
``grade(clock_layers)``, so the tree above its leaf buffers runs on M6 and M7 while the leaf nets use the signal
layers. The installed OpenSTA leaves the clock-path cap (``set_max_transition -clock_path``) out of
``report_check_types -max_slew``, which judges a clock pin against the 80 ps data cap alone. The block's
clock-path transition check (scripts/clock_slew_check.tcl, ``make clock-slew``) judges every pin that a clock
reaches against the clock cap, per mode and corner; a chip flow on the same timer needs such a check of its own.

A chip flow runs the script once into its own build folder and sources ``grade.tcl`` in every OpenROAD or
OpenSTA session. It reads ``$grade(slow_libs)`` and ``$grade(slow_macros)`` for the SS_aged corner and
``$grade(fast_libs)`` with ``$grade(typical_macros)`` for FF, sets ``set_max_transition`` from
``grade(data_slew_ps)`` and, on clock paths, from ``grade(clock_slew_ps)``, and routes its clock trunks on
``grade(clock_layers)``. The block's own
SS_aged model is aged already and is read as it is. The script ages only the kit's cells and this block's three
memory types, so a chip with other macros must age their slow views the same way. Because grade.tcl holds
absolute paths, the output folder must stay where it was written.

10. Use in the system
=====================

Configuration frames (UDP port 5250) write the tables and registers, and the block does not check where they
came from. The packet buffer must therefore pass only configuration frames from the control plane.

After a core reset the binding table, the policy matrix, the fragment state and the templates are empty, and a
cleared policy word denies. Every frame is dropped until software has written the tables. The hash constant
resets to 1, so software can write the binding table at once, but it must rewrite the binding table after
changing the constant. Every write is a whole macro word, so one policy nibble is changed by writing its
whole 128-bit word (Tag Enforcer Interface Specification, section 5).

The fabric port rejoins the pieces of a fragmented frame by ``out_piece_set``. A piece with offset 0 starts a new
set under that number, and the port must then discard any older pieces held under it. Reply frames leave with
``out_reply`` on every beat and are meant for the control plane. ``out_mirror`` asks the fabric port to copy the
frame, and ``out_error`` marks a frame that must not be delivered as good.

11. Spare cells
===============

From release 1.2 on, the block holds clusters of spare gates for a fix in metal alone. The place stage inserts
them after global placement (flow/spares.tcl), with every input tied low through the cluster's own tie cell and
every output open. Each spare and its tie net are set dont_touch, so no later repair resizes, buffers or removes
them. A cluster holds the gates in the following table, all in the RVT flavour that the logic mostly uses.

==========================  ======  ==============================================
Cell                        Count   Use
==========================  ======  ==============================================
``NAND2x1_ASAP7_75t_R``     2       two-input NAND
``NOR2x1_ASAP7_75t_R``      1       two-input NOR
``INVx1_ASAP7_75t_R``       2       inverter
``AOI21x1_ASAP7_75t_R``     1       and-or-invert
``OAI21x1_ASAP7_75t_R``     1       or-and-invert
``BUFx2_ASAP7_75t_R``       1       buffer
``TIELOx1_ASAP7_75t_R``     1       tie cell of the cluster's inputs
==========================  ======  ==============================================

The clusters ring the two hash fences, run down the narrow channels between the memories, fill the rest of the
core on a staggered 18 um grid, and one stands at the centre of each fence as a member of its group. A fix
takes the inputs that it needs off the tie net and connects them to the logic in metal alone. No flop is among the spares. A spare scan flop with its clock tied is traced to no clock
port, so the scan stitching stops on it, and a flop off the chains breaks the floorplan and scan check.

On run 15's global placement, the place stage made 85 clusters (765 cells, 1.1% of run 15's placed cells), and every
logic cell stood within 19.9 um of a cluster. The hand-off folder lists every spare with its master, centre and
cluster in ``tag_enforcer_spares.txt``, and the manifest names that file. The map of that trial is given below
(4 x 8 um a character, north up; ``o`` a cluster, ``M`` a memory with its keep-out, ``H`` a hash fence)::

    +----------------------------------------------------------+
    |...MMMMMMMMMMoMMMMMMMMMoMMMMMMMMMM.o.MMMMMMMMMMoMMMMMMMMMM|
    |...MMMMMMMMMM.MMMMMMMMMMMMMMMMMMMM...MMMMMMMMMM.MMMMMMMMMM|
    |..oMMMMMMMMMMoMMMMMMMMMoMMMMMMMMMM.o.MMMMMMMMMMoMMMMMMMMMM|
    |...MMMMMMMMMMoMMMMMMMMMoMMMMMMMMMM.o.MMMMMMMMMMoMMMMMMMMMM|
    |...MMMMMMMMMM.MMMMMMMMMMMMMMMMMMMM...MMMMMMMMMM.MMMMMMMMMM|
    |...MMMMMMMMMMoMMMMMMMMMoMMMMMMMMMM.o.MMMMMMMMMMoMMMMMMMMMM|
    |..oMMMMMMMMMM.MMMMMMMMMMMMMMMMMMMM...MMMMMM........o...o..|
    |...MMMMMMMMMMoMMMMMMMMMMoMMMMMMMMM.o.MMMMMM...............|
    |...MMMMMMMMMMoMMMMMMMMMoMMMMMMMMMM.o.MMMMMM.o....o...o....|
    |...MMMMMMMMMM.MMMMMMMMMMMMMMMMMMMM...MMMMMM...............|
    |...MMMMMMMMMM.MMMMMMMMMMMMMMMMMMMM...o....o...o....o...o..|
    |...oHHoHHoHHoHHHoHHoHHoHHoHHHo............................|
    |...oHHHHHHHHHHHHoHHHHHHHHHHHHo.....o....o...o....o...o....|
    |....HHHHHHHHHHHHHHHHHHHHHHHHH.............................|
    |...oHHHHHoHHHHHHoHHHHHoHHHHHHo...o...o....o...o....o...o..|
    |...oHHHHHHHHHHHHoHHHHHHHHHHHHo............................|
    |....HHHHHHHHHHHHHHHHHHHHHHHHH......o....o...o....o...o....|
    |...oHHoHHoHHoHHHoHHoHHoHHoHHHo............................|
    |.................................o...o....o...o....o...o..|
    |..........................................................|
    +----------------------------------------------------------+
