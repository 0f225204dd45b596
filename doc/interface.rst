.. ===========================================================================
.. interface.rst : ports, tables, configuration and ordering rules
.. ===========================================================================

======================================================
Tag Enforcer Interface Specification
======================================================

1. Function
===========

The tag enforcer takes access-point traffic from the packet buffer on a 128-bit ingress stream. For each
CAPWAP data frame it removes the outer Ethernet, IPv4, UDP and CAPWAP headers, finds the group of the inner
frame's source and destination clients in the binding table, reads the action for that pair of groups from
the policy matrix, and sends the inner frame to the fabric behind an outer header taken from a template, with
the source group in the VXLAN group policy field. Configuration frames, sent to a reserved UDP port, write and
read the tables and registers. Every frame leaves in the order in which it arrived.

All logic runs on the core clock ``clk`` except a small prescaler on the reference clock ``ref_clk``, which
times the fragment state.

2. Ports
========

2.1 Port list
-------------

The ports are given in the following table. All are synchronous to ``clk`` except ``ref_clk``, the two resets,
which are synchronized in the unit, and, in scan shift, the scan ports.

=====================  =====  =====  =======================================================================
Port                   Dir    Width  Description
=====================  =====  =====  =======================================================================
``clk``                in     1      core clock, 1.06 GHz
``rst_n``              in     1      core reset, active low
``ref_clk``            in     1      reference clock, 25 MHz, asynchronous to ``clk``
``ref_rst_n``          in     1      reference reset, active low
``in_valid``           in     1      ingress beat valid
``in_ready``           out    1      ingress beat accepted when ``in_valid`` and ``in_ready`` are high
``in_data``            in     128    ingress data, byte 0 of the beat on bits 127:120
``in_sop``             in     1      first beat of a frame
``in_eop``             in     1      last beat of a frame
``in_empty``           in     4      unused bytes at the low end of the last beat
``in_error``           in     1      the packet buffer marks the frame as damaged (any beat)
``in_template``        in     6      header template for the frame, sampled with ``in_sop``
``in_wlan``            in     16     WLAN ID of the frame, sampled with ``in_sop``
``out_valid``          out    1      egress beat valid
``out_ready``          in     1      egress beat taken when ``out_valid`` and ``out_ready`` are high
``out_data``           out    128    egress data, byte 0 of the beat on bits 127:120
``out_sop``            out    1      first beat of a frame
``out_eop``            out    1      last beat of a frame
``out_empty``          out    4      unused bytes at the low end of the last beat
``out_error``          out    1      the frame is damaged or short (last beat only)
``out_reply``          out    1      the frame is a configuration reply (every beat)
``out_mirror``         out    1      action bit 3 of the frame (every beat)
``out_piece``          out    1      the frame is one piece of a fragmented frame (every beat)
``out_piece_last``     out    1      the piece is the last one (every beat)
``out_piece_offset``   out    13     the piece's offset in 8-byte units (every beat)
``out_piece_set``      out    7      fragment set number of the piece (every beat)
``scan_en``            in     1      scan shift enable
``scan_in``            in     16     scan chain inputs
``scan_out``           out    16     scan chain outputs
=====================  =====  =====  =======================================================================

2.2 Stream handshake
--------------------

A beat is transferred in a cycle in which both valid and ready are high. A sender may raise valid at any time
and must hold the beat until it is taken. ``in_template``, ``in_wlan`` and ``in_empty`` are read only on the
beats named above, and ``in_error`` is read on every beat. Sideband outputs that are not marked for every beat
are zero on the other beats. ``in_ready`` and every output come straight from a flop, and every ingress
input goes straight into a flop. The ingress has a two-entry skid buffer, so ``in_ready`` may fall one cycle
after the unit has run out of space and beats offered in that cycle are still taken.

The egress holds ``out_valid`` and the beat until ``out_ready`` is seen high, and never withdraws a beat that
it has offered. ``out_ready`` drives the load enables of the egress output and skid registers within the same
cycle, so that the next beat is in the output register in the cycle after a transfer. A registered
``out_ready`` would show a transfer one cycle too late, and the beat would be lost, sent twice or sent at half
rate.

3. Frame processing
===================

3.1 Ingress frame
-----------------

An ingress frame starts with the outer headers listed in the following table. Offsets are in bytes from the
start of the frame. Multi-byte fields are big-endian.

==============  ===================  ========================================================================
Header          Offset               Fields checked
==============  ===================  ========================================================================
Ethernet        0                    EtherType at bytes 12 and 13 is 0x0800 (no VLAN tag)
IPv4            14                   version 4, IHL at least 5, protocol 17, MF clear, fragment offset 0
UDP             14 + 4 x IHL         destination port 5247 (CAPWAP data) or 5250 (configuration)
CAPWAP          22 + 4 x IHL         preamble byte 0, HLEN at least 2, T clear, K clear
inner frame     22 + 4 x (IHL+HLEN)  an 802.3 frame, or a later piece of one
==============  ===================  ========================================================================

The outer IPv4 header checksum, the DF and reserved flag bits, the UDP length and checksum, and the CAPWAP
RID, WBID, W and M fields are not checked. The frame check sequence has been removed by the packet buffer.
IPv4 options and CAPWAP header options (radio MAC address and wireless information, as given by HLEN) are
skipped. The CAPWAP checks apply to port 5247 only.

The inner length is the outer IPv4 total length less 4 x IHL, less 8, less 4 x HLEN. Bytes of the ingress
frame past the outer IPv4 total length are discarded. A frame that ends before the total length is forwarded
as far as it goes, with ``out_error`` on its last beat. Its egress length fields and checksum still follow the
total length. A frame whose own end or total length falls inside the headers that decide its kind is
malformed.

3.2 Frame kinds
---------------

Each frame is given one kind from its outer headers, as shown in the following table. The CAPWAP F bit marks a
fragment, L the last fragment, and the fragment offset counts 8-byte units.

================  ==========================================  ===================================================
Kind              Condition                                   Handling
================  ==========================================  ===================================================
data              CAPWAP, F clear                             both lookups, policy, forwarded if permitted
first piece       CAPWAP, F set, offset 0                     as data, and the result is stored (section 4.3)
later piece       CAPWAP, F set, offset not 0                 result from the fragment state, forwarded if found
configuration     UDP port 5250                               commands executed (section 5), reply if any reads
malformed         any check of 3.1 fails, a data frame or     dropped and counted
                  first piece with an inner length below 12,
                  a frame that ends before the inner MACs,
                  or a later piece with no payload byte, by
                  its total length or by its end
================  ==========================================  ===================================================

A frame with F clear is a data frame whatever its L bit and offset, and its piece sideband is zero.

3.3 Lookups and policy
----------------------

The source key is ``{in_wlan, inner source MAC}`` and the destination key is ``{in_wlan, inner destination
MAC}``, 64 bits each. The first MAC byte on the wire is key bits 47:40. Both keys are multiplied by the hash
constant (register ``HASH_CONST``) in GF(2^64) modulo x^64 + x^4 + x^3 + x + 1, where bit i of a key, of the
constant and of the product is the coefficient of x^i. Product bits 8:0 select the bucket, and bits 63:9 are
the tag. Because the constant is nonzero, the product identifies the key exactly. One constant serves both
lookups, so one binding entry gives a client's group in either direction, and an entry written for the
constant in force never matches another client's key. A lookup hits the lowest slot of the bucket whose entry
is valid and holds the tag. A miss takes the default group of its direction (register ``DEFAULT_GROUP``) and
is counted, also when the frame is then dropped. A later piece makes no lookup.

The action is the policy nibble of the pair (source group, destination group). Its bits are given in the
following table.

=====  ================================================================================
Bit    Meaning
=====  ================================================================================
0      permit. When clear the frame is dropped and counted, so a cleared table denies
1      set the VXLAN group policy A flag (policy applied)
2      set the VXLAN group policy D flag (do not learn)
3      raise ``out_mirror`` on the forwarded frame
=====  ================================================================================

3.4 Egress frame
----------------

A forwarded frame is the template's header of H bytes followed by the inner frame (for a later piece, the
piece's payload). The template's byte 63 gives the number n of VLAN tags (0 to 3, bits 1:0, other bits
ignored), so that the Ethernet part is E = 14 + 4n bytes and H = E + 36. The unit changes the template fields
in the following table and copies every other byte.

=================  ============  ===========================================================================
Field              Bytes         Value
=================  ============  ===========================================================================
IPv4 total length  E+2, E+3      inner length + 36
IPv4 checksum      E+10, E+11    ones' complement of the ones' complement sum of the ten header words, with
                                 this field taken as zero
UDP length         E+24, E+25    inner length + 16
UDP checksum       E+26, E+27    zero
VXLAN flags        E+28          template byte with bit 7 (G) set
VXLAN flags        E+29          template byte with bit 6 (D) = action bit 2 and bit 3 (A) = action bit 1
Group policy ID    E+30, E+31    source group, zero-extended to 16 bits
=================  ============  ===========================================================================

The sideband of a forwarded frame is set as follows. ``out_mirror`` is action bit 3. For a first or later
piece, ``out_piece`` is set, ``out_piece_offset`` is the CAPWAP fragment offset (0 for the first piece),
``out_piece_last`` is the CAPWAP L bit and ``out_piece_set`` is the piece's fragment state entry. The fabric
port rejoins pieces by set number, and a piece with offset 0 starts a new set under that number, so the port
discards older pieces still held under it. ``out_error`` is raised on the last beat when ``in_error`` was seen
on any beat of the frame or the frame was short. ``out_empty`` gives the unused bytes of the last beat.

4. Tables
=========

4.1 Binding table
-----------------

The binding table has 512 buckets of four 64-bit entries in four 256 x 128 memories. Bucket b is row b[8:1]
of every bank, and entry half b[0] of the word (half 0 is word bits 63:0, half 1 bits 127:64). Bank k holds
slot k. The entry format is given in the following table.

=======  ========  ==============================================
Bits     Field     Description
=======  ========  ==============================================
63       valid     entry in use
62:8     tag       product bits 63:9 of the client's key
7:1      group     the client's group (0 to 127)
0        reserved  written as zero
=======  ========  ==============================================

Software computes each product with the hash constant in force. A change of the hash constant therefore
needs the binding table to be written again. Until then, lookups use the new constant against entries written
for the old one, so bound clients miss and take the default groups.

4.2 Policy matrix
-----------------

The policy matrix holds a 4-bit action for each of the 128 x 128 pairs of groups in two 256 x 128 memories.
The pair index is i = {source group, destination group}. Its action is in bank i[13], row i[12:5], bits
4 x i[4:0] + 3 down to 4 x i[4:0].

4.3 Fragment state
------------------

The fragment state keeps the result of each first piece for the later pieces of its set, in one 128 x 64
memory. The entry of a piece is e = f[6:0] ^ f[13:7] ^ {5'b0, f[15:14]}, where f is the CAPWAP fragment ID
XOR both halves of the outer IPv4 source address. The entry format is given in the following table.

=======  ==========  ==========================================================
Bits     Field       Description
=======  ==========  ==========================================================
63       valid       entry in use
62:47    fragment    CAPWAP fragment ID of the set
46:15    tunnel      outer IPv4 source address of the set
14:8     group       source group of the first piece
7:4      action      action of the first piece
3:0      stamp       age count when the first piece was decided
=======  ==========  ==========================================================

A first piece writes its entry whatever the entry held, so the newest first piece takes the entry. It does so
also when it is denied, damaged or short. A later piece uses the entry when it is valid, live (section 6.3),
and holds the piece's fragment ID and tunnel. It then takes the entry's group and action, and its own
``in_template``. A later piece of a denied set is counted as a policy drop. Any other later piece is dropped
and counted as a fragment miss, so a later piece whose set lost its entry to a newer first piece is dropped
in this way. The last piece does not free its entry, which only aging or a newer first piece replaces.

4.4 Header templates
--------------------

The template table holds 64 templates of 64 bytes in two 64 x 256 memories. Template t is word t of both
banks. Bank 0 holds template bytes 0 to 31 and bank 1 bytes 32 to 63, with the lowest byte on word bits
255:248.

5. Configuration
================

5.1 Configuration frame
-----------------------

A configuration frame has the Ethernet, IPv4 and UDP headers of section 3.1 with UDP destination port 5250 and
no CAPWAP header. Its UDP payload is a list of commands of 16-byte beats. The payload length is the outer
IPv4 total length less 4 x IHL less 8, and must be a multiple of 16 and at most 320 bytes. A configuration
frame is executed only after its last beat has arrived without ``in_error`` and with its full length.
Otherwise it is discarded and counted, and none of its commands take effect. The packet buffer must pass only
configuration frames from the control plane.

Each command starts with a header beat, laid out as in the following table. Multi-byte command fields are
big-endian, so byte 8 holds value bits 63:56. A write to a table is followed by its data beats.

=======  ==========  ==================================================================================
Bytes    Field       Description
=======  ==========  ==================================================================================
0        opcode      0x00 no operation (one beat), 0x01 write, 0x02 read
1        target      0x01 binding word, 0x02 policy word, 0x03 template word, 0x04 register
2, 3     address     binding: bits 9:8 bank, 7:0 row. policy: bit 8 bank, 7:0 row. template: bit 6
                     bank, 5:0 template. register: bits 15:0 register number
4 to 7   reserved    written as zero
8 to 15  value       register write: the 64-bit value. Ignored otherwise
=======  ==========  ==================================================================================

A binding or policy write has one data beat holding the 128-bit word (beat byte 0 on word bits 127:120). A
template write has two data beats holding the 256-bit word, the first beat holding bytes 0 to 15 of the word.
Commands are executed in order. A no-operation ignores its target. Address bits above each target's field
and the reserved bytes are ignored. An unknown opcode or target, or a write whose data beats run past the
payload, stops the frame's remaining commands and is counted as a configuration error. The commands before it
stay in force. A payload that is not a multiple of 16 bytes or is longer than 320 bytes makes the frame a
discard, and an empty payload executes nothing.

5.2 Reply frame
---------------

Every read command adds its header beat, as received, to the reply frame, followed by the data it read (one
beat for a binding or policy word, two for a template word). A register read returns the value in bytes 8 to
15 of the echoed header beat, which replace the bytes received there. The reply has no Ethernet, IPv4 or UDP
header. The reply leaves on the egress in the configuration frame's place in frame order, with
``out_reply`` on every beat, ``out_empty`` zero and the other sideband zero. A configuration frame without
reads has no reply.

5.3 Registers
-------------

The registers are given in the following table. Values are 64 bits. Counters are 32 bits in bits 31:0, wrap
at the top, and are cleared by a core reset.

=======  ===================  ======  ==========  ===========================================================
Number   Name                 Access  Reset       Description
=======  ===================  ======  ==========  ===========================================================
0x00     ``HASH_CONST``       rw      1           hash constant of both lookups. A write of zero is refused
0x02     ``DEFAULT_GROUP``    rw      0           bits 6:0 source default group, bits 14:8 destination default
0x03     ``AGING``            rw      0xA0063     bits 15:0 ticks per age unit less one, bits 19:16 lifetime in
                                                  age units
0x10     ``FRAMES_IN``        ro      0           frames of every kind
0x11     ``FRAMES_OUT``       ro      0           data frames and pieces forwarded
0x12     ``POLICY_DROPS``     ro      0           frames dropped because action bit 0 was clear
0x13     ``MALFORMED``        ro      0           frames dropped as malformed
0x14     ``SRC_MISSES``       ro      0           source lookups that missed
0x15     ``DST_MISSES``       ro      0           destination lookups that missed
0x16     ``ERRORS``           ro      0           frames forwarded with ``out_error``
0x17     ``FRAGMENT_MISSES``  ro      0           later pieces dropped without a live matching entry
0x18     ``CONFIG_COMMANDS``  ro      0           configuration commands that did not stop their frame
0x19     ``CONFIG_ERRORS``    ro      0           refused zero constants, stopped commands, writes to other
                                                  register numbers
0x1A     ``CONFIG_DISCARDS``  ro      0           configuration frames discarded
0x1B     ``REPLIES``          ro      0           reply frames sent
=======  ===================  ======  ==========  ===========================================================

Writes keep only the defined bits, and unused bits read as zero. A read of an unused register number returns
zero and is not an error. A write to a counter or an unused register number is counted as a configuration
error and does not stop the frame. A refused write of a zero constant counts both as a command and as an
error.

6. Clocks, resets and aging
===========================

6.1 Core reset
--------------

``rst_n`` may change at any time, because it passes a synchronizer in the unit, and must stay low for at least
four cycles of ``clk``. ``in_ready`` and ``out_valid`` fall at most three cycles after ``rst_n`` falls. They
stay low while the reset lasts and while every table word is cleared to zero after it, so ``in_ready`` rises
between 256 and 264 cycles after ``rst_n`` rises. A core reset clears the tables, the registers, the counters,
the age count and its tick divider, and every frame in the unit. The divider counts ticks from the end of the
reset, during the clear as well. A frame that is leaving on the egress ends where it stands, without
``out_eop``. After the reset the unit drops ingress beats until the next ``in_sop``. The reference domain
keeps counting through a core reset.

6.2 Reference reset
-------------------

``ref_rst_n`` may change at any time and must stay low for at least four cycles of ``ref_clk``. A reference
reset alone clears the prescaler and its tick toggle. The core is not disturbed, except that it can
see at most one extra tick.

6.3 Aging
---------

The reference domain sends a tick to the core every 256 cycles of ``ref_clk`` (10.24 us at 25 MHz). The core
advances a 4-bit age count every ``AGING[15:0]`` + 1 ticks, so the reset value gives an age unit of about
1 ms. An entry is live while the age count less its stamp, modulo 16, is below the lifetime ``AGING[19:16]``.
After each advance of the age count, every fragment state entry is read in spare cycles, and each that is no
longer live is cleared, so that no entry comes back to life when the count wraps. A lifetime of zero makes
every later piece a fragment miss. A new lifetime applies at once to the entries already stored, and the
divider advances the age count on the next tick when it is lowered below the ticks already counted. The sweep
reads the entries in rising order, judges each by the lifetime in force in the cycle after its read, and has
read every entry within 512 cycles of the advance when frames arrive at the full rate. It takes at most three
cycles an entry (read, judge, clear) and yields one cycle to each fragment state access of a frame. A piece is
at least four beats long, so at one beat per cycle the frames make at most one access in four cycles. Frames
held back by a configuration frame can make accesses two cycles apart when they resume, and each access beyond
one in four cycles adds at most one cycle.

7. Ordering where requests meet
===============================

Requests that can meet on one table, register or port are ordered as in the following table.

========================================  ====================================================================
Requests                                  Outcome
========================================  ====================================================================
tables and registers (``HASH_CONST``,     A configuration frame's commands start after every earlier frame
``DEFAULT_GROUP``, ``AGING``): lookups,   has finished its lookups, template read and egress, and no later
template reads and fragment state reads   frame starts its lookups or its fragment state read until they have
against configuration writes              all completed. A frame therefore sees every table and register write
                                          of every configuration frame ahead of it and none behind it
hash constant write against keys          the same rule, so no key is hashed with an old constant after a write
                                          ahead of it
a write and a read of one word in one     executed in command order, so the read returns the new word
configuration frame
two slots of one bucket match             the lowest slot wins
fragment state: first-piece writes,       made in frame order at one pipeline stage, so a later piece sees the
later-piece reads                         write of every first piece ahead of it, however close behind it is
fragment state: aging sweep against       the sweep uses only cycles without a frame access, and never clears an
piece accesses                            entry that a first piece has written since the sweep read it
clear after reset against any access      no port accepts a transfer during the clear
counter increment against counter read    a read returns every event of the frames ahead of the configuration
                                          frame, that frame's own arrival and its commands before the read,
                                          and no event of a frame behind it
data frames against reply frames on       a reply leaves in its configuration frame's place, and beats of two
the egress                                frames never interleave
========================================  ====================================================================

8. Performance
==============

The unit sustains one minimum-size tunneled frame (114 bytes: 50 outer, 64 inner) every 8 cycles and one beat
per cycle on longer frames, when the egress is always ready. The first beat of a data frame without header
options leaves at most 18 cycles after its first beat was accepted, with no other frame ahead. A configuration
frame holds up the lookups of the frames behind it until its commands have completed.
