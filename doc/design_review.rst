.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

============================
Tag Enforcer Design Review
============================

1. Findings
===========

The plan was reviewed against the requirements before design work. Concrete cases were worked through it step by
step, and its budgets were recomputed. Findings R1 to R14 came from that review, and C1 to C5 from a second
reading of the fixed plan. L1 to L21 are causes that the routed runs 7 to 20 and trials 16 and 17 found and that
the plan should have caught. T1 is a fault of the egress RTL that a testbench run found after the freeze, and its
fix is in the RTL. Each finding is given in the following table with its failing case, its severity, the fix now
in the Tag Enforcer Design Plan and the Tag Enforcer Interface Specification, and the test or run that covers it.
A test is a run of the testbench (``+test=NAME``). The trial netlist run gives placed timing, region density, the
floorplan drop estimate and the cell count. The first routed run gives hold at FF and setup at SS_aged into the
macros.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's 256x128 model ORs a write into the old word and starts unknown. The clear leaves every word
       unknown, and rewriting a group from 2 to 5 stores 7.
     - serious
     - The project writes a plain-write model for all three macro types and does not use the kit's.
     - config, four-state reset simulation
   * - R2
     - ``in_error`` on the last beat of a frame already leaving, or a frame shorter than its IPv4 length, had no way
       out. A core reset in mid-frame left the ingress stream out of step.
     - serious
     - ``out_error`` on the last beat. A core reset ends the egress frame without ``out_eop``, and the parser drops
       beats until the next ``in_sop``.
     - malformed, reset_core
   * - R3
     - A template read early, outside the frame order, missed a template written just ahead of its frame, and short
       frames held up to four templates at once.
     - serious
     - The template is read in the frame's own turn, two cycles before its first egress beat, into one header
       register.
     - config
   * - R4
     - A later piece right behind its first piece read the fragment state before the first piece wrote it, and was
       dropped.
     - serious
     - A later piece waits while a first piece of the same set is ahead of it.
     - fragments
   * - R5
     - Clock-gated counters and registers got no clock edge during a synchronous reset, so they kept old values and
       stayed unknown in four-state simulation.
     - serious
     - Every clock gate's enable includes its domain's reset.
     - reset_core, four-state reset simulation
   * - R6
     - The first piece left unflagged, and raw fragment IDs repeat across access points, so the fabric port could
       not rejoin pieces.
     - serious
     - Every piece carries ``out_piece`` with its offset, last flag and set number, the first one with offset 0.
     - fragments
   * - R7
     - The hash in one cycle needs 830 to 940 ps of the 887 ps available at SS_aged.
     - serious
     - Two stages with a register on the 127-bit unreduced product. The first beat leaves in cycle 17 at 32 columns,
       within the bound of 18.
     - latency, trial netlist run
   * - R8
     - A 40 x 40 um region per hash array would be 64% full at synthesis, before placement adds buffers.
     - serious
     - Square regions of at least 48 um (about 41% full at synthesis), side by side under the binding macros.
     - trial netlist run
   * - R9
     - The macro row draws about 2.8 W/mm2, and sparse M7 straps gave about 2.7% static drop against 2%.
     - serious
     - Full-width M7 straps over the row, the widest M8 and M9 straps, and a drop estimate at floorplan time. The
       policy pair moves south if the row exceeds 1.8%.
     - trial netlist run, sign-off static drop
   * - R10
     - An early macro clock set at SS shrinks to about 30 ps at FF and leaves the macros' 50 ps hold with about 6
       ps.
     - minor
     - At least 40 ps early at FF, about twice that carried by macro-input setup at SS_aged.
     - first routed run
   * - R11
     - A column count chosen to reach 50,000 cells could never raise the count, since only 32 and 64 give whole keys
       and 64 is the maximum.
     - minor
     - 32 or 64, kept at 64 unless the placed count passes about 55,000.
     - trial netlist run
   * - R12
     - A reference reset clears the tick toggle, which the core sees as a tick, and a core reset could also see a
       false tick after it.
     - minor
     - The core's edge register loads from the synchronizer during core reset. A reference reset can add at most one
       tick, as specified.
     - reset_ref, reset_core
   * - R13
     - A fragment entry whose later pieces were lost came back to life when the age count wrapped.
     - minor
     - Expired entries are swept and cleared in spare cycles after each advance of the age count.
     - fragments
   * - R14
     - A zero hash constant puts every key in bucket 0 with tag 0, so one entry matches every client.
     - minor
     - The constant resets to 1, and a write of zero is refused and counted.
     - config
   * - C1
     - Two live fragment sets can hash to one fragment entry, so pieces of different frames could leave under one
       set number.
     - serious
     - The newest first piece takes the entry, and its offset 0 tells the fabric port to discard older pieces held
       under that set number. A later piece whose fragment ID and tunnel do not match the entry is dropped and
       counted.
     - fragments
   * - C2
     - With ``out_ready`` registered, the egress would see a transfer one cycle late and lose, repeat or halve its
       beats.
     - serious
     - ``out_ready`` drives the load enables of the egress output and skid registers in the same cycle, within its
       566 ps inside the unit.
     - backpressure, egress port timing in the trial netlist run
   * - C3
     - A configuration frame could overtake an earlier data frame that waits for the egress, and give it half of a
       rewritten template.
     - serious
     - A configuration frame's commands start only after every earlier frame has finished its lookups, template read
       and egress.
     - config
   * - C4
     - A configuration frame marked with ``in_error`` or cut short could already have written the tables.
     - serious
     - Commands are held in the frame FIFO and run only after a good ``in_eop`` with the full length (payload at
       most 320 bytes). Otherwise the frame is discarded and counted.
     - malformed
   * - C5
     - A frame behind a hash constant write could be hashed with the old constant while the write waited behind a
       stalled reply.
     - serious
     - A later frame's keys wait before hash stage 1 until every command of earlier configuration frames has
       completed.
     - config
   * - L1
     - The binding read, the 55-bit tag compare, the lowest-slot select and the group mux shared one cycle, and
       the budget left out the wire from the macro pins. Routed, the path missed setup by 13.4 ps at SS_aged.
     - serious
     - The match bits and groups are registered after the compare, and the select follows in the next cycle.
       The lookup takes one cycle more and the first beat leaves in cycle 17 of the 18 allowed.
     - latency, run 8 sign-off
   * - L2
     - F0 abutted T0 with both pin columns on one edge, so T0's lowest read data pins met F0's top pins. The
       router left an M4 spacing violation there in runs 6 and 7.
     - minor
     - F0 stands 4.32 um below T0, so their halos meet and no row lies between them.
     - run 8 routing
   * - L3
     - Synthesis merged array words into wide registers and recoded two state machines, so the RTL check could
       not pair 2,145 registers with the RTL.
     - minor
     - Arrays are mapped to one register per word before the memory passes, state machines keep their RTL
       encoding and flops keep their RTL names.
     - run 8 sign-off, rtl check
   * - L4
     - Electrical repair ran on placement estimates only, and timing repair after it resized and unbuffered
       nets. Routed, 1,305 pins exceeded the 80 ps transition cap, mostly short nets with weak drivers whose
       routes detour.
     - serious
     - Drivers of pins over 72 ps on global-route parasitics are upsized after the timing repair, and drivers
       with no larger size are buffered, with setup and hold repaired again after each step.
     - run 8 sign-off, electrical check
   * - L5
     - Hold was repaired to 5 ps before routing, and routing cost 7.9 ps at FF.
     - minor
     - The hold margin before routing is 10 ps.
     - run 8 sign-off
   * - L6
     - The plan left the clock tree's leaf structure to the tree builder, which hung four registers straight on
       branch nets feeding seven to ten clock buffers; three of their clock pins exceeded the 50 ps clock cap
       at TT.
     - minor
     - After the tree is built, registers on a net that feeds two or more clock buffers get a leaf buffer of
       their own.
     - run 9 sign-off, clocks check
   * - L7
     - The plan gave the clock nets above the leaf buffers the M6-M7 layer range but did not check how the
       global router keeps it: the router plans over all layers' capacity and assigns layers afterwards, so
       stretches along M6 rows and M7 columns that the strap pairs block went to M4 and M5.
     - minor
     - Those nets are routed a second time, alone, with M6 and M7 as their only layers. One stretch of 6.4 um
       remains where a guide's M7 column lies under a strap pair.
     - run 9 clock wire report
   * - L8
     - The plan sized the memory clock buffers and the clock port's first net for the 50 ps clock cap at TT
       only. A memory clock pin loads 25 fF, and the port drove 100 um of wire to the two root buffers: all
       nine memory clock pins (87 ps) and the root buffers' inputs (91.7 ps) exceeded the 80 ps cap at SS_aged.
     - minor
     - Memory clock buffers are BUFx12f, and a BUFx16f beside the clock port drives the wire to the root
       buffers.
     - runs 9 and 10 sign-off, electrical check
   * - L9
     - The plan repaired transitions on placement and global-route estimates only. Routed 2-pin nets run 1.5
       to 2 times their half perimeter, and half of the pins that routing took over the cap read 72 ps or less
       on the global-route parasitics, where 16,145 pins read over 60 ps.
     - major
     - A stage after the detailed route repairs transitions on the extracted wires in up to three passes
       (resizing, repeaters on long nets, buffers behind gates at their largest size): the first routes the
       design again in detail, the later ones only the changed cells' nets and their neighbours'. Run 13
       (two passes): 5 pins left over the cap at SS_aged, from 276; run 14: 2.
     - runs 10, 13 and 14 sign-off, electrical check
   * - L10
     - The plan's rows stop around every memory, so a net that crosses a row of memories can have a repeater
       only in the 2 um channels between them or beyond them. The repair asked for repeaters at the midpoint,
       over the memories, and legalization moved them to the far side: x2 gates in the channels then drove
       35 to 42 um and the repeater's input at up to 89 ps.
     - minor
     - A repeater that would stand in a memory's keep-out is moved back along its line towards the driver
       until clear, and stands no farther than 20 um from a driver that is not a buffer. In a trial on run
       13's routed database, with the third pass: no pin over the cap on the extracted wires; run 15: no
       pin over the cap on the extracted wires after pass 3.
     - run 13, 14 and 15 records
   * - L11
     - The plan states the port budgets against the register nearest the mean clock arrival, and the
       sign-off takes that register at each corner in a session of its own. The flow loads the slow and the
       fast corner in one session, where the same call takes the register nearest both means at once: a
       different register, 4.2 ps earlier at SS_aged on the launch of every input port path, so the flow read
       the worst input path at +5.1 ps where the sign-off read +0.9 ps.
     - minor
     - The flow's repair sessions take the register nearest the slow corner's mean for the port budgets
       (OpenSTA keeps one reference register for a port's -max and -min budgets), and the sign-off and the
       hand-off views keep the register of each corner's own session. On run 15's final database: +0.88 ps,
       equal to the sign-off's +0.86 ps.
     - repair stage correlation record, port budget section; trial 16
   * - L12
     - The plan sizes the channels beside and between the memories by their pins, and the flow repaired
       transitions there on the global-route estimate. Routed, the wires there carry about 1.2 times the
       capacitance per um of the estimate (1.04 in open rows), while their lengths follow the guides (median
       1.02 of the guide). Of the 228 pins over the cap on run 15's first extraction, 165 had their driver
       beside or between memories, 111 were on nets that must cross a memory, and 118 had read 72 ps or less
       on the estimate.
     - minor
     - At global route, a driver beside or between the memories (within 15 um of one at its height) is held
       to a target 14% lower than the rest (62 ps against 72 ps). The targets now follow L15.
     - trial 16
   * - L13
     - At global route, a driver over the cap with no larger size got a BUFx4 beside it that took over its
       whole net. Behind a buffer already at its largest size, that added a stage with a weaker driver on the
       worst paths (``core_rst_n``: 96 to 161 ps for the stage), and the step took setup from -0.2 to
       -55.5 ps in run 15.
     - minor
     - No buffer goes behind a buffer or inverter at its largest size. Such nets are limited by their wire
       and take repeaters along their length (L16). On run 15's database before that step, with
       L12 as well: setup -12.5 ps after the step, against -34.4 ps with the old rules on the same route.
     - trial 16
   * - L14
     - The plan runs the clock trunk on M6 and M7 and places clock buffers anywhere in the rows. A leaf
       buffer whose input lies under an M7 strap pair can't be reached by an M7 drop, and the router ran the
       last 6.43 um of that drop on M5 (runs 9 to 15, a leaf buffer of the FIFO's gated clock).
     - minor
     - After the tree is built, every clock buffer and clock gate whose clock input lies under an M7 strap
       pair or within 0.4 um of it is moved sideways off it and legalized again (run 15's tree: 317 moved,
       8 left after six rounds).
     - trial 16, own clock wire report
   * - L15
     - The fixed target of L12 did not cover the channels. On trial 16b's final global route and first extraction,
       the extracted transition over the estimate was 1.39 at the 99th percentile and up to 2.13 for drivers
       within 15 um of a memory (1.18 and 1.35 in open rows). Wires in the channels run at close spacing: a 45 um
       net from a BUFx3 repeater carried 7.9 fF on the estimate and 16.3 fF extracted, 11.6 fF of it coupling.
       58 of the 73 drivers over the cap at the first extraction stood beside or between memories, 16 of them
       under the 62 ps target.
     - minor
     - The global route's targets are the cap over the measured 99th percentile ratio: 66.7 ps in open rows and
       57.1 ps beside and between the memories. First extraction: 51 pins over the cap and setup -13.1 ps in
       trial 17a, 45 pins and -5.1 ps in trial 17f (trial 16b: 120 pins, -20.6 ps).
     - trial 17
   * - L16
     - With L13, a net whose driver had no larger size waited for the repeaters of the repair after routing. 57
       of trial 16b's 120 pins at the first extraction were on such nets, most of them long nets behind a buffer at
       its largest size (a BUFx24 over 113 um with 10 loads, 213.7 ps).
     - minor
     - At global route, what four rounds of upsizing leave over the target gets repeaters at the loads' midpoint
       or a buffer beside a gate at its largest size, ahead of the last timing repair. After that repair, clock
       buffers over the cap take the next size, and a net still over the cap gets repeaters once more unless its
       driver has less than 20 ps of setup slack. A repeater whose midpoint lies over a memory moves towards the
       loads behind a buffer and back towards the driver behind a gate (shared with the repair after routing).
       Trial 17f: 21 pins over the cap at the end of the global route, setup -5.2 ps (trial 16b: 71, -3.9 ps).
       Nets across a memory and repeater chains along the channels keep most of the pins left.
     - trial 17
   * - L17
     - The hash fences are exclusive regions, and a repeater joins no fence group. A repeater asked for inside a
       fence that its driver stands outside was moved by legalization to the nearest free site outside the fence.
       In run 16 the rows between the source fence and the memory row above it were full, and the repeaters of an
       AO21x2 at the fence's top edge, asked for 18 um along a net that runs along that edge, landed 36 um away
       past the fence's west side, next to the loads. The gate drove the whole net (10.2 fF) at 89 ps. Each of the
       three passes of the repair after routing added such a repeater, and 2 pins stayed over the cap.
     - serious
     - Every fence that a driver stands outside is a keep-out of that driver's repeaters, as a memory's is: the
       repeater moves along its line until it stands clear (back towards a gate, on towards the loads behind a
       buffer), shared by the global route and the repair after routing. Trial 18 repeats run 16's third pass with
       this rule.
     - run 16, trial 18
   * - L18
     - The floorplan derived the core from the synthesized netlist's area at 52%, in steps of 0.432 um. After the
       egress fix (T1), synthesis gave 50,627 cells in place of 50,360, and cells and macros came to 18,517 um2,
       0.9 um2 over what the old core held at 52%, which crossed one step. Run 16's core was one column wider,
       and its die came to 37,357 um2, over the outline of the freeze (37,300 um2 at most).
     - serious
     - The floorplan takes the outline of the freeze as given (228.96 x 155.52 um core, 37,287.5 um2 die) and
       reports the share that cells and macros fill (52.0% on run 16's netlist).
     - run 16, sign-off goals
   * - L19
     - The repair after routing gave repeaters only to nets whose loads lie more than 30 um from their driver, and
       left a buffer at its largest size on a nearer net. In the destination hash array, ``u_hash_dst/_07099_``, a
       BUFx24, drives ten NAND2 inputs of the multiplier spread over about 26 by 18 um of the fence, with the
       driver at one corner of them. Its wire alone took the four farthest pins over the cap (85.4 ps at FF on
       the extracted wires of the clean checkout of commit 88be9ad), and every pass left them.
     - serious
     - Each pass of the repair after routing splits such a net: its loads are halved at the median along the
       longer side of their spread, and the half whose centre lies farther from the driver gets a BUFx12f at
       the midpoint between the driver and that centre. A new buffer whose driver and loads all belong to one
       hash fence's group joins that group, so that legalization keeps it inside the fence.
     - run 18, sign-off electrical
   * - L20
     - The constraints cap the transition on clock paths at 50 ps (``set_max_transition -clock_path``), under the
       80 ps elsewhere, but the installed timer leaves that cap out of its transition report, so the flow's
       clock repairs and the sign-off's electrical check judged clock pins against 80 ps. The tree builder left
       four level-5 branch nets, each driven by a BUFx12f, with leaf buffers far from their driver: on
       ``clknet_5_11_0_clk_regs`` one leaf buffer lies 100 um from the driver, where the other nine lie within
       36 um. In run 19, 51 leaf buffer inputs were over 50 ps at SS_aged on the extracted wires (worst
       ``clkbuf_leaf_77_clk_regs/A``, 62.89 ps) and one at TT (51.46 ps), in both modes.
     - serious
     - Clock pins are judged against the clock-path cap: the flow lists them itself (every pin that a clock
       reaches) and the own clock-path transition check reads the cap from the constraints. After the tree,
       every clock driver with a pin over 45 ps (90% of the cap) takes the next size, and a buffer at its
       largest size hands the loads over 45 ps (the farther half, if all are over) to a new BUFx12f at the
       midpoint between it and their centre. The global route and the repair after routing upsize clock
       drivers against 45 ps as well.
     - run 20, own clock-path transition check
   * - L21
     - A repeater whose midpoint lies in a keep-out was walked along the straight line from the driver to its
       loads until it stood clear. Where the keep-out spans that line, the walk ends beside the loads (behind a
       buffer), and the driver still drives the whole wire. In run 20, a BUFx24 by the north-west corner of the
       source hash fence drove 95 um of wire to the register of ``in_data[107]`` below the fence's south-east
       corner; each of the three passes of the repair after routing put its repeater beside the loads, and the
       input of the last one read 101.9 ps at SS_aged.
     - serious
     - In the repair after routing, such a net's repeater stands at the clear point of the two L-shaped routes
       and the straight line between the driver and its loads, sampled every micrometre, whose Manhattan
       distance from the driver is nearest the midpoint's: on towards the loads behind a buffer, back towards a
       gate. The global route keeps the straight walk.
     - run 21, sign-off electrical
   * - T1
     - A short frame on a template without VLAN tags was held in its last header beat, with a denied frame of
       one beat and a permitted frame on another template behind it. The denied frame was dropped in the
       cycle of its own template read. When that read landed, it also marked the header of the frame loaded
       behind it as present, and that frame was taken one cycle before its own template reached the header
       register. Its first beat carried the denied frame's template (template 19 in place of 26).
     - serious
     - The header flag of the frame in the template stage is set only by its own read, which is the read
       that lands while its fetched flag is set. The checksum steps needed no change, because a new read
       already cancels the steps of a dropped frame's template.
     - backpressure
