.. ===========================================================================
.. plan.rst : design, floorplan, clocking and budgets of the unit
.. ===========================================================================

==========================
Tag Enforcer Design Plan
==========================

1. Design
=========

The tag enforcer is the tunnel tag enforcement unit of the WLAN controller. Four copies sit on the chip, one
per 100G fabric port. Each takes access-point traffic from the packet buffer on a 128-bit valid/ready stream,
removes the outer Ethernet, IPv4, UDP and CAPWAP headers, looks up the groups of the inner frame's source and
destination clients, applies the group policy and sends the frame to the fabric behind a VXLAN header with the
source group in the group policy field. What is seen at the ports and registers is given in the Tag Enforcer
Interface Specification. This plan gives the implementation.

The design is one flat level, ``tag_enforcer``, closed on ASAP7 at the long-life grade (aged SS, 1.06 GHz). It
holds about 50,000 placed cells and nine SRAM macros. Its own timing is therefore the flat timing, and no
hierarchy is used. The two hash arrays are kept compact by placement regions, not by hardening.

Data flows from west to east. The ingress parser checks the outer headers, extracts the two 64-bit keys
``{wlan, mac}`` and rotates the inner frame to beat 0 of the frame FIFO. Both keys are multiplied by the one hash
constant in GF(2^64). Product bits 8:0 pick a bucket of the binding table, and the four macros of the table
return the bucket's four entries, whose tags are compared with product bits 63:9. The two groups address the
policy matrix, whose 4-bit action decides the frame. The egress reads the frame's header template, fixes the
length, checksum and group fields, merges the header with the inner beats from the FIFO and sends the result
through its skid buffer. The first piece of a fragmented frame stores its result in the fragment state, and the
later pieces of its set read it back instead of the binding table.

A configuration frame is held in the frame FIFO until its last beat has arrived whole and without error. Its
commands then use macro cycles that frames leave free, and read data is merged into a reply frame that leaves in
the configuration frame's place.

2. Units
========

The RTL units are listed in the following table, one module per file. Memories, clock gates and synchronizers
sit behind wrappers (``sram_256x128``, ``sram_64x256``, ``sram_128x64``, ``clock_gate``, ``sync_cell``).

==================  ==================  ==============================================================
Module              Instance            Function
==================  ==================  ==============================================================
``ingress_parser``  ``u_parser``        skid buffer, header checks, keys, frame kind, byte rotator
``frame_fifo``      ``u_fifo``          24 beats of inner frame or command list, clock-gated
``gf_hash``         ``u_hash_src``,     GF(2^64) product in two stages, ``HASH_COLUMNS`` key columns
                    ``u_hash_dst``      per cycle
``binding_lookup``  ``u_binding``       four binding macros, bucket compare, group select
``policy_lookup``   ``u_policy``        two policy macros, action select
``fragment_state``  ``u_fragment``      first-piece store, later-piece read, age sweep
``egress_encap``    ``u_egress``        template read, field fix-up, header rotator, merge, skid buffer
``config_engine``   ``u_config``        command decode, in-order table access, read-back data
``stats_counters``  ``u_stats``         twelve 32-bit counters
``table_clear``     ``u_clear``         zero every macro word after a core reset
``aging_timer``     ``u_aging``         reference prescaler and tick toggle, the only ``ref_clk`` logic
==================  ==================  ==============================================================

The cells are estimated by group in the following table. The first synthesis records the real counts.

=============================================  ======  =====
Group                                          Cells   Flops
=============================================  ======  =====
two hash arrays at 64 columns                  18,000  510
frame FIFO                                     6,000   3,300
ingress parser                                 3,500   900
egress                                         4,500   900
lookups, fragment state, clear                 3,600   550
configuration and counters                     4,000   1,100
total                                          40,000  7,250
=============================================  ======  =====

Buffers, sizing and taps added by placement bring the total to about 50,000 placed cells. ``HASH_COLUMNS`` is
64 or 32, because only these give whole keys per cycle. It stays at 64 unless the placed count passes about
55,000 cells. At 32 each engine takes a key every two cycles, which the frame rate allows, and about 9,000
cells are saved. The first synthesis gave 57,524 cells at 64 columns, so the placed count passed 55,000, and
``HASH_COLUMNS`` is 32 (49,867 cells at synthesis). The run record on cell count and hash columns gives the
figures.

The frame FIFO depth follows from two cases. The largest command list (320 bytes, 20 beats) must be held whole
until its last beat is checked. A data frame streams through, and about 17 of its beats arrive while its decision
is made and its header is sent. 24 entries cover both with room for the ingress skid buffer.

3. Pipeline and latency
=======================

A minimum-size tunneled frame is 114 bytes (50 outer, 64 inner), which is eight beats. Each frame needs two
binding reads, one policy read, one template read and at most one fragment read and one write, so every
single-port macro has spare cycles at one frame per eight cycles. Configuration commands and the aging sweep
use those cycles.

The next table gives the cycle of each stage for a data frame without header options or contention. Cycle n
counts from the cycle in which beat 0 is accepted. Each stage ends in a register, and a macro samples its
address at the end of the cycle shown.

===========  ===========  ==============================================================================
Cycle at 64  Cycle at 32  Stage
===========  ===========  ==============================================================================
0-3          0-3          beats 0 to 3 accepted. The inner MACs are bytes 50 to 61, in beat 3
4            4            keys, kind and lengths into the parser's descriptor register
5            5            keys into the key registers at the head of the descriptor queue
6            6-7          hash stage 1, AND array and inner-product XOR trees into the 127-bit register
7            8            hash stage 2, reduction into the product register
8            9            source bucket row on the binding macros' address pins
9            10           source compare into the match registers. Destination row on the address pins
10           11           source slot select into the group register. Destination compare into the match
                          registers
11           12           destination slot select into the group register
12           13           policy row on the policy macros' pins
13           14           action select, decision into the egress decision queue
14           15           decision head register
15           16           first egress beat into the output register
16           17           first beat on ``out_data``
===========  ===========  ==============================================================================

The first beat therefore leaves in cycle 16 at 64 columns and in cycle 17 at 32, against the specification's
bound of 18. Three cycles of the plan's reserve went to placed timing: one for the descriptor register between
the parser's header fields and the sequencer's queue, one for the register that holds the oldest decision, so
that the frame FIFO's pop follows a register, and one for the match registers between the tag compares and the
slot select (section 12). A binding lookup therefore takes three cycles from its row on the address pins to its
group in the group register. A word read by a configuration command still takes two. The latency run of the
testbench measures the first beat and confirms this table as built (17 cycles at 32 columns).

The template is read as soon as the frame is next in line at the egress and the single header register is
free, which for a lone frame is while its lookups are still running. Only one template is held at a time, and
it obeys the same order as the lookups. Lengths and the checksum sum are taken from the outer IPv4 header before
the decision. A later piece reads the fragment state in the place of the binding reads, and a first piece
writes its result when its decision is made, at the same pipeline stage, so a later piece always finds the
result of a first piece ahead of it.

Configuration frames are ordered against data frames by two rules. A configuration frame's commands start only
after every earlier frame has finished its lookups, its template read and its egress. A later frame's keys wait
before hash stage 1 until every command of earlier configuration frames has completed, so no key meets an old
hash constant. A command list is executed only after a last beat without error and with the full length, and
until then it has written nothing.

4. Memories
===========

The nine macros are organized as in the following table. Macro instances are always ``u_macro`` inside their
wrapper.

==================  ====================  =============================================================
Macros              Kit cell, size (um)   Organization
==================  ====================  =============================================================
binding B0 to B3    ``fakeram_256x128``,  bucket b in row b[8:1], half b[0]. Macro k holds slot k, so
                    16.72 x 84            one lookup reads four entries (512 bits)
policy P0, P1       ``fakeram_256x128``   pair i = {source group, destination group} in macro i[13],
                                          row i[12:5], nibble i[4:0]
fragment F0         ``fakeram7_128x64``,  128 entries of valid, fragment ID, tunnel, group, action and
                    16.72 x 21.6          stamp
templates T0, T1    ``fakeram7_64x256``,  template t in word t. T0 holds bytes 0 to 31, T1 bytes 32 to 63
                    33.25 x 46.8
==================  ====================  =============================================================

A binding entry holds valid, the 55-bit tag, the 7-bit group and a reserved bit. Bucket and tag together
identify the key exactly, because the multiply by a nonzero constant is invertible. The lowest matching slot
wins.

The macros have no bit mask, so configuration writes whole words. A macro's output is not defined after a cycle
with its enable low, so read data is used only in the cycle after its read or is held in a register of the
unit. The kit's 256x128 simulation model ORs a write into the old word, so the project uses its own plain-write
model for all three macro types. After a core reset ``table_clear`` writes zero to every word of the nine macros
in parallel, which takes 256 cycles (the depth of the deepest macro). ``in_ready`` stays low until it is done,
so no lookup ever reads an unwritten word. A cleared policy word denies, so every frame is dropped until the
tables are configured.

5. Clocks and resets
====================

``clk`` (0.943 ns) runs the whole data path. ``ref_clk`` (40 ns, asynchronous) runs only ``aging_timer``, whose
prescaler toggles a tick bit every 256 reference cycles. The toggle enters the core through a two-stage
``sync_cell``, and an edge register turns each change into a one-cycle tick. Only one bit crosses and it changes
every 10.24 us, so no wider handshake is needed. The SDC bounds the crossing by a maximum delay of one core
period with latency ignored, and does not check its hold.

Each reset is synchronized in its own domain and then used as a synchronous input of the registers. Resets are
synchronous because no ASAP7 scan flop has an asynchronous reset, and full scan needs every flop to be a scan
flop. Every clock gate's enable includes its domain's reset, so gated registers see a clock edge during reset.
The effect of each reset alone is given in the following table.

===============  ==================================================  ============================================
Reset            Cleared                                             Seen at the other domain and the ports
===============  ==================================================  ============================================
``rst_n``        pipeline, frame FIFO, registers to their reset      the reference domain keeps counting. The edge
                 values, counters, then every table word during      register loads from the synchronizer during
                 256 cycles. An egress frame ends without            reset, so no false tick follows. ``in_ready``
                 ``out_eop``, and the parser drops beats until the   and ``out_valid`` are low until the clear is
                 next ``in_sop``                                     done
``ref_rst_n``    prescaler and tick toggle                           the core can see at most one extra tick. No
                                                                     port is affected
===============  ==================================================  ============================================

6. Scan
=======

The design is full scan with 16 chains, stitched by location after placement. Chains 0 to 14 hold the ``clk``
registers (about 480 flops each at the estimated 7,250) and chain 15 holds the ``ref_clk`` registers. Every flop
is the kit's ``SDFH`` scan flop, whose only output is inverted, so each chain inverts at every stage. Clock gates
are ``clock_gate`` wrappers around the kit's ICG with its test enable on ``scan_en``, placed in the RTL for the
FIFO entries, the header and template registers, the counters and the configuration registers. The scan ports
stand in the RTL with ``scan_out`` tied low and are declared as inserted to the sign-off.

Two modes are timed. In mode func, ``scan_en`` is 0 and the clocks run at 0.943 ns and 40 ns. In mode shift,
``scan_en`` is 1 and both clocks run at 10 ns from their own pins, so a load of the longest chain takes about
4.8 us. The macros are outside the chains.

7. Floorplan
============

The core is sized so that cells and macros fill 52% of it. The macros take 11,900 um2 (six 256x128 at 1,404
um2, two 64x256 at 1,556 um2 and one 128x64 at 361 um2) and the cells an estimated 5,500 um2. Their sum,
17,400 um2, at 52% needs 33,460 um2, and a 3:2 rectangle of that area is 224 x 149 um. The height is rounded up
to a multiple of 2.16 um, the common step of the 0.27 um rows and the 0.048 um M4 tracks, so that a macro flush
with the north edge has its pins on track. The width is rounded up to 0.432 um. At the estimated areas the core
is 221.6 x 151.2 um, with a 2.16 um margin to the die. The floorplan script takes the areas from the first
synthesis and finds every macro, region and pin by query.

Every macro has all its pins on one long edge, on M4, which is the west edge in R0. The eight larger macros
stand in one row along the north edge, flush with it, laid from the north-east corner. The templates T1 and T0 come
first, then the back-to-back pairs P1/P0, B3/B2 and B1/B0 (MY and R0), so each pin edge faces a channel that
opens south onto the logic. The row's macros take 166.8 um. Each channel is sized by the pins that face it:
18.1 um for T0's 521 pins with P1's 267 (and F0's pins below them), 12.1 um for T1's 521, and 8.6 um for each
binding and policy channel (267 + 267 pins). B0's pin edge faces the ingress strip at the west end, which takes
the rest (14.2 um at the synthesized core). The first routed trial, with five equal channels of 9.07 um,
overflowed in global routing only at the template pin edges (run record "Run 2T: first clock tree and global
route"). Rows stop 3.24 um east and west and 2.16 um north and south of every macro, which keeps each pin edge
clear; the channels carry no placement blockage, because global placement counts every blockage against the
fenced hash regions and then diverges. Macros block M1 to M4 only, so signals cross them on M5 to M7. F0 stands 4.32 um below T0, so that their halos meet and no row lies between them. Abutting T0, F0's top pins lay next to T0's lowest read data pins, and the router left one M4 spacing violation between them in runs 6 and 7.

The placement at the synthesized core size (228.5 x 155.5 um) is given in the following table, in um from the south-west corner of
the core.

===============  ============  ============  ==============================================================
Object           x             y             Placement
===============  ============  ============  ==============================================================
ingress strip    0 to 14       0 to 155      parser. Ingress flops within 10 um of the west edge
B0, B1           14 to 48      71 to 155     R0 and MY, facing the ingress strip and the channel at 48
B2, B3           56 to 90      71 to 155     R0 and MY, facing the channels at 48 and 90
P0, P1           98 to 132     71 to 155     R0 and MY, facing the channels at 90 and 132. They move
                                             to the south edge if the row's drop estimate exceeds 1.8%
T0               150 to 183    109 to 155    R0, facing the channel at 132 with P1
T1               195 to 228    109 to 155    R0, facing the channel at 183
F0               150 to 167    83 to 105     R0, 4.32 um below T0, pins toward the decision logic
``u_hash_src``   12 to 62      18 to 67      exclusive region under B0 to B2, 12 um from the west edge
``u_hash_dst``   64 to 113     18 to 67      exclusive region under B2 to P0
egress flops     218 to 228    0 to 85       within 10 um of the east edge, below F0
===============  ============  ============  ==============================================================

Each hash region is square, with the larger of 48 um and the side that holds its array at 45%, rounded up to the
2.16 um step. An array is estimated at 1,020 um2 of cells, which needs 47.6 um, so the 48 um minimum sets the
side at 49.7 um and the region is 41% full at synthesis. That leaves room for the 8% to 24% growth in buffers
and sizing that placement adds. The two regions stand side by side with a 2.16 um gap under the binding row,
at least 12 um from the west edge, which the ingress port flops keep. The frame FIFO runs along the south edge from the parser to the egress.

The pins are placed as in the following table. Pins on the west and east edges are on M4, and pins on the south
edge on M5.

=====  ===========================================================================  =====  ===================
Edge   Ports                                                                        Count  Pitch
=====  ===========================================================================  =====  ===================
west   ``in_*``, ``in_ready``                                                       159    0.95 um over 151 um
east   ``out_*``, ``out_ready``, below the fragment macro                           161    0.45 um over 72 um
south  ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, west of the centre        34     1.1 um over 38 um
south  ``clk`` at the centre, ``ref_clk`` and ``ref_rst_n`` east of it              3
=====  ===========================================================================  =====  ===================

Signals are routed on M1 to M7. M8 and M9 carry power only.

8. Power grid and static drop
=============================

The grid is built as in the following table. Supply pins are on M9.

======  =================================================================================================
Layer   Use
======  =================================================================================================
M1, M2  rails along the rows
M5      straps, crossing each macro's M4 supply pins
M6      straps
M7      straps over the full width of the macro row, sparse elsewhere
M8, M9  the widest straps, forming the mesh. VDD and VSS pins on M9
======  =================================================================================================

The specification's limit is a static drop of 2% per rail. At the slow corner's 0.63 V that is 12.6 mV, which
is the figure this plan budgets to. The sign-off computes the drop at the typical corner's 0.7 V, where 2% is
14 mV, so the plan's figure keeps 1.4 mV in hand. The design is one flat level, so the whole 2% is its own. In a
hierarchy the limit would be shared between the levels, because their drops add.

The power is estimated at 30 mW of logic and 40 mW of macros (six 256x128 at 5 mW, two 64x256 at 4 mW and the
128x64 at 2 mW), 70 mW in all. That is 111 mA at 0.63 V, or 100 mA at 0.7 V. Averaged over the core it is
2.1 W/mm2. The macro row draws more, because 30 mW of binding and policy macros and about 2 mW of logic in
their channels lie on 130 x 84 um, which gives about 3 W/mm2.

The drop is judged from bump sites on M9, one VDD and one VSS bump every 50 um in each direction, each modeled as
several source points under a 16 um pad. About 12 bumps of each rail fall on the core, so each feeds 9 mA on
average. A bump over the macro row feeds its 2,500 um2 at 3 W/mm2, which is 7.5 mW or 12 mA. To stay within
12.6 mV, the grid from such a bump to the farthest macro supply pin it feeds must have an effective resistance
below about 1 ohm. The drop is estimated at floorplan time from the nine macro powers and a uniform logic load.
The policy pair moves to the south edge if the row's estimate exceeds 1.8%, which keeps 0.2% for what routing and
the measured activity add.

9. Clock tree
=============

``clk`` enters at the centre of the south edge. Above the leaf buffers the tree runs on M6 and M7 only, and a
report of clock wire length by layer shows these nets on M6 and M7 apart from pin access. Transitions are capped
at 50 ps on clock nets and 80 ps on data nets. The timer's transition report leaves the clock-path cap out, so
the flow judges every pin that a clock reaches against 90% of it (45 ps) itself: after the tree, a clock driver with
a pin over that takes the next size, and a buffer already at its largest size hands those loads to a new BUFx12f
at the midpoint between it and their centre; the global route and the repair after routing upsize clock drivers
against the same 45 ps (Tag Enforcer Design Review, L20). ``ref_clk`` drives only the few registers of ``aging_timer`` and
the reference reset synchronizer, which sit by its pin on the south edge.

The memories' clock buffers sit beside their pins and are fed from the root buffer through a small tree of
repeaters of their own, split by position until a driver and its loads span 90 um. Hung on the root net as one
330 um tree, they saw 250 ps transitions after routing. Leaf clusters hold at most 12 flops within 25 um, because
the leaf nets are routed on M2 to M4, whose resistance the tree builder's M6 estimate does not see.

A memory clock pin loads 25 fF, so each memory's clock buffer is a BUFx12f: behind a BUFx4 it saw 87 ps at
SS_aged, over the 80 ps cap that the electrical check applies to every pin there. A BUFx16f in the row beside
the clock port drives the 100 um of wire from the port to the two root buffers, which the port's driving cell
alone took to 91.7 ps. Transitions that the routed wires take over the cap are repaired after the detailed route
on the extracted wires, in up to three passes, since the global-route estimates do not see them (Tag Enforcer
Design Review, L9). A repeater on a net that crosses a row of memories stands in a channel on the driver's side,
since the memories' keep-outs have no rows (Tag Enforcer Design Review, L10). In the repair after routing, a
repeater whose midpoint lies in a keep-out (a memory's, or a hash fence that its driver stands outside) stands at
the clear point along the L-shaped routes and the straight line between its driver and loads whose distance from
the driver is nearest the midpoint's (Tag Enforcer Design Review, L21).

The macros need their inputs held for 50 ps after the clock. Their clock pins are therefore clocked at least 40 ps
ahead of the flops at FF. With a flop's clock-to-output of about 34 ps at FF and the 8 ps hold uncertainty, the
hold slack is 40 + 34 - 50 - 8 = 16 ps, so no buffer chains are needed. The same offset grows to about twice at
SS_aged. The macro-input setup paths carry up to 120 ps of it, while the macro read paths gain it.

The registers on port paths must reach their clock within 30 ps of their mean arrival, the sign-off's bar for
ASAP7 and tighter than 5% of the period (47 ps). The project's own script reports skew and insertion delay per
corner.

10. Timing budgets
==================

Setup is timed at SS_aged (cell delays +7%) with 5% OCV and 28 ps of uncertainty. A cell delay read from the SS
tables is therefore counted 1.07 x 1.05 = 1.12 times. A flop needs about 28 ps of setup at SS, so a path between
two flops has 943 - 28 - 28 = 887 ps. The macros have only a typical view, which the SDC derates by 10% at every
corner, and the slow corner uses the aged copy under that derate. A macro read of 218 ps in the typical view is
then 218 x 1.07 x 1.10 = 257 ps. Port budgets count from the mean clock arrival at the port registers. The
ingress port gives 65% of the period (613 ps) to the outside and leaves 330 ps, and the egress port gives 40%
(377 ps) and leaves 566 ps.

The budgets are given in the following table, in ps. Estimates include aging and OCV.

====================================  =========  ========  =====================================================
Path                                  Available  Estimate  Derivation
====================================  =========  ========  =====================================================
ingress pin to first flop             274        40        330 - 28 - 28 setup. Pin buffer and at most 10 um
``in_ready`` flop to pin              302        150       330 - 28. Clock to output 107, pin buffer 45
``out_ready`` to egress load enables  510        250       566 - 28 - 28 setup. Buffer tree to about 320 enables
egress flop to ``out_*`` pins         538        150       566 - 28. As for ``in_ready``
hash stage 1                          887        660       SS tables 125 flop, 120 two fanout buffer levels,
                                                           43 AND, 300 six XOR levels, sum 588 x 1.12
hash stage 2                          887        310       125 flop and three XOR levels at 50, sum 275 x 1.12
binding read to match register        887                  macro 257, then wire and the 55-bit compare. Not
                                                           estimated again. The run 7 sign-off missed this
                                                           cycle by 13.4 ps with the slot select and group mux
                                                           in it, which now follow the match register
register to macro input               745        300       943 - 28 - 50 macro setup - 120 early clock.
                                                           Address or data select and up to 100 um of wire
====================================  =========  ========  =====================================================

The ingress leaves about a third of a cycle inside the unit, so ``in_ready`` and every ingress input go straight
to or from a flop within 10 um of the west edge. ``out_ready`` is the one port input that does not go straight
into a flop. It drives the load enables of the egress output and skid registers in the same cycle, because a
registered ready would see a transfer one cycle late and lose, repeat or halve the beats. Hash stage 1 has the
least margin of the core paths (227 ps), and its XOR trees must also keep within the 80 ps transition cap.

11. Verification and sign-off
=============================

The Tag Enforcer Interface Specification and a reference model in Python come before the RTL. The self-checking
testbench is written from the specification by another author than the RTL, and checks the egress beats and
counters against the model. Its runs are given in the following table (``+test=NAME``).

================  ================================================================================================
Run               Content
================  ================================================================================================
``workload``      sustained minimum-size and long frames. Prints ``FIGURE min_frame_cycles`` and
                  ``FIGURE long_beat_cycles``, and gives the activity for the power check
``latency``       one frame with no contention or options. Prints ``FIGURE first_beat_cycles``
``config``        writes, read-back, rewrites of an entry and a policy nibble, a template write followed at once by
                  a frame that uses it, a zero hash constant, and frames right behind configuration frames
``fragments``     first and later pieces, a later piece right behind its first, interleaved sets under one fragment
                  ID, colliding sets, and pieces after their lifetime
``backpressure``  random and long stalls of ``out_ready``, including stalls on every beat
``reset_core``    core reset in mid-traffic and mid-frame, counter reads after it, and an ingress beat in the first
                  cycle that ``in_ready`` is high
``reset_ref``     reference reset during fragment aging, and a piece in the first cycle after it ends
``options``       IPv4 options, CAPWAP header options and templates with VLAN tags
``malformed``     every failed header check, short frames, ``in_error`` on any beat, and configuration frames that
                  are damaged, cut short or too long
``random``        random mixes of every frame kind, configuration and stalls
================  ================================================================================================

The project's own scripts cover what the sign-off command does not measure: a scan shift simulation through every
chain, a four-state reset simulation in Icarus in which no control output is unknown after reset, the SLVT share
(at most 25% of cells), the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation,
chains, routing layers), clock wire length by layer, and skew and insertion delay. Flat timing across a hierarchy
needs no script, because the design is one level. The flow runs are the trial netlist run (placed timing, region
density, floorplan drop estimate and cell count) and the routed runs.

Sign-off is the machine's ``signoff`` command on the project's sign-off configuration. CI runs the lock, design
and bench checks, the early check on the placed database, and the flow through global placement. ``make signoff``
rebuilds the design from a clean checkout to GDS and runs the command and the project's own scripts. The design is
signed off when that run gives SIGNOFF PASS and the scripts pass. Measured results stand in the README and in the
run records, not in this plan.

12. RTL freeze
==============

The RTL is frozen at commit b4cd7b7. Its last two changes came from the global-route timing of run 5. The
binding lookup compares both halves of a bucket at once and selects the half after the compares (the half
register drove the worst path, ``u_binding.pending_half`` to ``res_group``, at -61.9 ps), and the egress
registers the IPv4 words of the checksum as the template lands (``header`` to ``pair_sum``, -39 ps). Neither
changed latency or throughput. From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason.

One change has been made since the freeze, for the reason "run 7 sign-off, setup -13.4 ps at SS_aged on the
binding read into the group register" (14 endpoints, ``u_binding.u_bank1.u_macro/rd_out[35]`` to
``u_binding.res_group[3]``). The macro output, the 55-bit tag compare, the lowest-slot select and the group mux
were in one cycle, and the wire added about 38 ps after placement. The binding lookup now registers the eight
match bits and the eight groups of the four slots, with the bucket half, after the compares, and selects the slot
and group in the next cycle. A lookup takes one cycle more, and the sequencer's later stages move with it, so
the first beat leaves in cycle 17 at 32 columns (section 3). The frame rate is unchanged. A word read by a
configuration command keeps its cycle, so the read-back is unchanged.

A second change has been made for the reason "run 7 sign-off, rtl check: 17 registers differ and 2,128 are
unmatched". Most of the mismatch came from synthesis, which merged array words into wide registers and recoded
two state machines, and is fixed there (flow/synth.tcl). In the RTL, the two low bits of the parser's UDP and
CAPWAP header ends were registers without a reset whose input is always one. The check starts them at zero while
synthesis ties them to one, and in one of two runs that difference spread into 30 parser registers. Those bits are
now constants. Behaviour is unchanged and the testbench passes as before.

A third change has been made for the reason "backpressure run, frame 328 beat 0 sent with the template of the
denied frame ahead of it" (Tag Enforcer Design Review, T1). A denied frame that is dropped in the cycle of its
own template read left that read to land in the next cycle, and the egress counted it as the header of the frame
loaded behind it. The header flag of the template stage is now set only while the frame's own fetched flag is
set, so a frame is taken only once its own template is in the header register. Only a frame loaded right
behind such a dropped frame is affected, and it now leaves one cycle later with its own template. Latency and
throughput are unchanged. The routed runs up to run 15 were built from the RTL before this change.
