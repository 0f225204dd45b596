#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : testbench stimulus and expectations from the reference model
# ---------------------------------------------------------------------------

import argparse
import copy
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import tag_enforcer_model as m  # noqa: E402

# ---------------------------------------------------------------------------
# Case file format, shared with the testbench
# ---------------------------------------------------------------------------

OP_HEADER     = 0x00
OP_BEAT       = 0x01
OP_IDLE       = 0x02
OP_CORE_RESET = 0x03
OP_REF_RESET  = 0x04
OP_WAIT_TICKS = 0x05
OP_OUT_READY  = 0x06
OP_DRAIN      = 0x07
OP_MARK       = 0x08
OP_WAIT_REF   = 0x09
OP_END        = 0xFF

KIND_BEAT     = 0x0
KIND_SEGMENT  = 0x1
KIND_END      = 0xF

CASE_MAGIC    = 0x54414745
DEPTH         = 1 << 17

MARK_MIN_START  = 1
MARK_MIN_END    = 2
MARK_LONG_START = 3
MARK_LONG_END   = 4
MARK_LATENCY    = 5

READY_ALWAYS  = 0
READY_RANDOM  = 1
READY_PATTERN = 2
READY_STALL   = 3

# ref_clk cycles of one tick, and the part of it in which frames may be in flight
TICK_PERIOD       = 256
TICK_WINDOW_START = 16
TICK_WINDOW_END   = 200

CLK_PERIOD_NS = 0.943


class AmbiguousCase(Exception):
    pass

# ---------------------------------------------------------------------------
# Case writer
# ---------------------------------------------------------------------------


def stimulus_record(op, a=0, b=0, data=0):
    return (op << 184) | ((a & 0xFFFFFF) << 160) | ((b & 0xFFFFFFFF) << 128) | (data & m.MASK128)


def expected_record(kind, *, sop=0, eop=0, empty=0, error=0, reply=0, mirror=0, piece=0, last=0, offset=0,
                    piece_set=0, frame=0, data=0):
    side = (sop << 30) | (eop << 29) | (empty << 25) | (error << 24) | (reply << 23) | (mirror << 22)
    side |= (piece << 21) | (last << 20) | (offset << 7) | piece_set
    return (kind << 188) | (side << 157) | ((frame & 0xFFFFF) << 128) | (data & m.MASK128)


class Case:

    def __init__(self, name, seed, *, ref_period_ns=40.0, tick_guard=False):
        self.name = name
        self.rng = random.Random(seed)
        self.ref_period_ns = ref_period_ns
        self.tick_guard = tick_guard
        self.models = [m.TagEnforcer()]
        self.stimulus = []
        self.expected = [expected_record(KIND_SEGMENT, data=CASE_MAGIC << 96)]
        self.frames = 0
        self.listing = []
        self.estimate = 600
        self.window = 0
        self.pieces_in_window = 0
        self.tick_uncertain = False

    @property
    def model(self):
        return self.models[0]

    # -----------------------------------------------------------------------
    # Frames
    # -----------------------------------------------------------------------

    def send(self, data, *, template=0, wlan=0, error_beat=None, gaps=None, note=""):
        """One ingress frame; error_beat is a beat index (negative from the end) carrying in_error."""
        error = error_beat is not None
        if self.tick_uncertain and m.parse_frame(data).kind in (m.FIRST_PIECE, m.LATER_PIECE):
            raise AmbiguousCase(f"{self.name}: a piece while an extra tick may come")
        if m.parse_frame(data).kind in (m.FIRST_PIECE, m.LATER_PIECE):
            self.pieces_in_window += 1

        results = [model.frame(data, template=template, wlan=wlan, error=error) for model in self.models]
        for model, result in zip(self.models[1:], results[1:]):
            if result != results[0]:
                raise AmbiguousCase(f"{self.name}: frame {self.frames} ({note}) depends on an extra tick: "
                                    f"{result} against {results[0]}")

        beats = [data[i:i + 16] for i in range(0, len(data), 16)]
        if error:
            error_index = error_beat % len(beats)
        for index, beat in enumerate(beats):
            sop = index == 0
            eop = index == len(beats) - 1
            empty = 16 - len(beat)
            word = int.from_bytes(beat + self.rng.randbytes(empty), "big")
            gap = gaps[index] if gaps and index < len(gaps) else 0
            a = (int(sop) << 12) | (int(eop) << 11) | ((empty & 0xF) << 7)
            a |= (int(error and index == error_index) << 6) | (template & 0x3F)
            self.stimulus.append(stimulus_record(OP_BEAT, a, (gap << 16) | (wlan & 0xFFFF), word))
            self.estimate += 1 + gap

        for output in results[0]:
            self.expect(output)
        self.listing.append(f"frame {self.frames}: {note or m.parse_frame(data).kind}, {len(data)} bytes, "
                            f"template {template}, wlan {wlan:#06x}, error {error} -> "
                            f"{[len(o.data) for o in results[0]] or 'no output'}")
        self.frames += 1
        cost = len(beats) + 24 + (3 * len(beats) if m.parse_frame(data).kind == m.CONFIGURATION else 0)
        self.estimate += cost
        self.window += cost
        return results[0]

    def send_cut(self, data, cut, *, template=0, wlan=0, assert_cycles=24, trigger_beats=2, note=""):
        """A frame whose first `cut` beats go in before a core reset, and the rest after it."""
        beats = [data[i:i + 16] for i in range(0, len(data), 16)]
        assert 0 < cut < len(beats)
        for index, beat in enumerate(beats):
            if index == cut:
                self.core_reset(assert_cycles=assert_cycles, trigger_beats=trigger_beats)
            sop = index == 0
            eop = index == len(beats) - 1
            empty = 16 - len(beat)
            word = int.from_bytes(beat + self.rng.randbytes(empty), "big")
            a = (int(sop) << 12) | (int(eop) << 11) | ((empty & 0xF) << 7) | (template & 0x3F)
            self.stimulus.append(stimulus_record(OP_BEAT, a, wlan & 0xFFFF, word))
            self.estimate += 1
        self.listing.append(f"frame {self.frames}: {note}, {len(data)} bytes, core reset after beat {cut}")
        self.frames += 1

    def expect(self, output):
        data = output.data
        beats = [data[i:i + 16] for i in range(0, len(data), 16)]
        for index, beat in enumerate(beats):
            eop = index == len(beats) - 1
            empty = 16 - len(beat)
            self.expected.append(expected_record(
                KIND_BEAT, sop=int(index == 0), eop=int(eop), empty=empty if eop else 0,
                error=int(output.error and eop), reply=int(output.reply), mirror=int(output.mirror),
                piece=int(output.piece), last=int(output.piece_last), offset=output.piece_offset,
                piece_set=output.piece_set, frame=self.frames,
                data=int.from_bytes(beat + bytes(empty), "big")))

    def configure(self, commands, *, error_beat=None, gaps=None, note="configuration", **outer):
        """Commands packed into as few configuration frames as fit 320 bytes; returns the replies."""
        replies = []
        frame = []
        for cmd in commands + [None]:
            if cmd is None or sum(map(len, frame)) + len(cmd) > m.MAX_CONFIG_LENGTH:
                if frame:
                    data = m.build_config_frame(frame, **outer)
                    replies += self.send(data, template=self.rng.randrange(64), wlan=self.rng.getrandbits(16),
                                         error_beat=error_beat, gaps=gaps, note=note)
                frame = []
            if cmd is not None:
                frame.append(cmd)
        return replies

    # -----------------------------------------------------------------------
    # Control records
    # -----------------------------------------------------------------------

    def idle(self, cycles):
        self.stimulus.append(stimulus_record(OP_IDLE, b=cycles))
        self.estimate += cycles
        self.window += cycles

    def drain(self, quiet=64):
        self.stimulus.append(stimulus_record(OP_DRAIN, b=quiet))
        self.estimate += quiet + 40
        self.window += quiet + 40

    def out_ready(self, mode, param=0):
        self.stimulus.append(stimulus_record(OP_OUT_READY, a=mode, b=param))

    def stall(self, cycles):
        self.stimulus.append(stimulus_record(OP_OUT_READY, a=READY_STALL, b=cycles))
        self.estimate += cycles

    def mark(self, marker):
        self.stimulus.append(stimulus_record(OP_MARK, a=marker))

    def check_window(self):
        """Frames between two waits must fit the tick window (estimated here, checked by the bench)."""
        if not self.tick_guard:
            return
        window_cycles = (TICK_WINDOW_END - TICK_WINDOW_START) * self.ref_period_ns / CLK_PERIOD_NS
        if self.window > 0.8 * window_cycles:
            raise AmbiguousCase(f"{self.name}: about {self.window} cycles of traffic in a tick window of "
                                f"{window_cycles:.0f}")

    def wait_ticks(self, ticks):
        self.check_window()
        self.stimulus.append(stimulus_record(OP_WAIT_TICKS, b=ticks))
        for model in self.models:
            model.tick(ticks)
        self.estimate += int(ticks * TICK_PERIOD * self.ref_period_ns / CLK_PERIOD_NS) + 200
        self.window = 0
        self.pieces_in_window = 0
        self.listing.append(f"wait {ticks} ticks")

    def core_reset(self, *, assert_cycles=24, trigger_beats=2):
        self.stimulus.append(stimulus_record(OP_CORE_RESET, a=assert_cycles, b=trigger_beats))
        self.expected.append(expected_record(KIND_SEGMENT))
        for model in self.models:
            model.reset()
        self.estimate += assert_cycles + 600
        self.listing.append("core reset")

    def ref_reset(self, ref_cycles=6):
        """A reference reset in mid-traffic; the core may see one extra tick during it."""
        if self.pieces_in_window:
            raise AmbiguousCase(f"{self.name}: pieces in flight around a reference reset")
        self.check_window()
        self.stimulus.append(stimulus_record(OP_REF_RESET, a=ref_cycles))
        ticked = []
        for model in self.models:
            extra = copy.deepcopy(model)
            extra.tick(1)
            ticked.append(extra)
        self.models += ticked
        self.tick_uncertain = True
        self.listing.append("reference reset")

    def wait_ref(self):
        self.stimulus.append(stimulus_record(OP_WAIT_REF))
        self.tick_uncertain = False
        self.window = 0
        self.estimate += int(12 * self.ref_period_ns / CLK_PERIOD_NS)

    # -----------------------------------------------------------------------
    # Output
    # -----------------------------------------------------------------------

    def write(self, folder: Path):
        self.stimulus.append(stimulus_record(OP_END))
        self.expected.append(expected_record(KIND_END))
        if len(self.stimulus) + 1 > DEPTH or len(self.expected) > DEPTH:
            raise AmbiguousCase(f"{self.name}: more than {DEPTH} records")

        watchdog = 2 * self.estimate + 20000
        ready_seed = self.rng.getrandbits(32)
        noise_seed = self.rng.getrandbits(32)
        header_data = (CASE_MAGIC << 96) | (ready_seed << 64) | (noise_seed << 32) | round(self.ref_period_ns * 1000)
        header = stimulus_record(OP_HEADER, a=int(self.tick_guard), b=watchdog, data=header_data)

        for suffix, records in (("stimulus", [header] + self.stimulus), ("expected", self.expected)):
            path = folder / f"{self.name}_{suffix}.hex"
            lines = [f"// {path.name} : made by gen_cases.py from the reference model, {self.name} run {suffix}"]
            lines += [f"{record:048x}" for record in records]
            path.write_text("\n".join(lines) + "\n")
        return watchdog

# ---------------------------------------------------------------------------
# Test network: templates, clients and policy
# ---------------------------------------------------------------------------


def random_template(rng, vlans):
    """A VXLAN template with noise in every byte that the unit rewrites or ignores."""
    template = bytearray(m.build_template(
        dst_mac=rng.randbytes(6), src_mac=rng.randbytes(6), vlans=[rng.getrandbits(16) for _ in range(vlans)],
        src_ip=rng.getrandbits(32), dst_ip=rng.getrandbits(32), udp_src=rng.getrandbits(16),
        vni=rng.getrandbits(24), ttl=rng.randrange(1, 256), vxlan_flags=rng.getrandbits(8),
        vxlan_byte1=rng.getrandbits(8)))
    ip = 14 + 4 * vlans
    for offset in (1, 2, 3, 4, 5, 10, 11, 24, 25, 26, 27, 30, 31, 35):
        template[ip + offset] = rng.getrandbits(8)
    for index in range(ip + 36, 63):
        template[index] = rng.getrandbits(8)
    template[63] = (rng.getrandbits(6) << 2) | vlans
    return bytes(template)


class Network:
    """Clients, groups, templates and policy that a case sets up through configuration frames."""

    def __init__(self, case: Case, *, wlans=4, clients=16, templates=4, vlans=None, slots=None):
        rng = case.rng
        self.case = case
        self.wlans = [rng.getrandbits(16) for _ in range(wlans)]
        self.clients = []
        for index, group in enumerate(rng.sample(range(1, 128), clients)):
            self.clients.append((self.wlans[index % wlans], rng.getrandbits(48) & ~(1 << 40), group))
        self.templates = {}
        vlans = vlans if vlans is not None else [index % 4 for index in range(templates)]
        # slots in pairs one address bit apart, so that a stuck template address bit shows
        if slots is None:
            base = rng.randrange(64)
            slots = [base] + [base ^ (1 << bit) for bit in rng.sample(range(6), templates - 1)]
        for index, slot in enumerate(slots):
            self.templates[slot] = random_template(rng, vlans[index])
        self.permitted = []
        self.denied = []

    def setup(self, *, permit_share=0.85, default_groups=None, constant=None):
        case = self.case
        rng = case.rng
        if constant is None:
            constant = rng.getrandbits(64) | 1
        case.configure([m.cmd_write_register(m.HASH_CONST, constant)], note="hash constant")
        commands = []
        for slot, template in self.templates.items():
            commands += m.template_commands(slot, template)
        for wlan, mac, group in self.clients:
            commands += case.model.add_client(m.SOURCE, wlan, mac, group)
        if default_groups is not None:
            commands.append(m.cmd_write_register(m.DEFAULT_GROUP, default_groups[0] | (default_groups[1] << 8)))
        for source in self.clients:
            for destination in self.clients:
                if source is destination or source[0] != destination[0]:
                    continue
                if rng.random() < permit_share:
                    action = m.PERMIT | (rng.getrandbits(3) << 1)
                    self.permitted.append((source, destination))
                else:
                    action = rng.getrandbits(3) << 1
                    self.denied.append((source, destination))
                commands += case.model.set_action(source[2], destination[2], action)
        commands = self.merge_policy(commands)
        case.configure(commands, note="network setup")

    @staticmethod
    def merge_policy(commands):
        """Keeps only the last write of each policy word."""
        last = {}
        for index, cmd in enumerate(commands):
            if cmd[0] == m.OP_WRITE and cmd[1] == m.TARGET_POLICY:
                last[cmd[2:4]] = index
        return [cmd for index, cmd in enumerate(commands)
                if not (cmd[0] == m.OP_WRITE and cmd[1] == m.TARGET_POLICY) or last[cmd[2:4]] == index]

    def template(self, vlans=None):
        choices = [slot for slot, t in self.templates.items() if vlans is None or t[63] & 3 == vlans]
        return self.case.rng.choice(choices)

    def pair(self, permitted=True):
        pool = self.permitted if permitted else self.denied
        return self.case.rng.choice(pool or self.permitted or self.denied)

    def unknown_client(self):
        return (self.case.rng.choice(self.wlans), self.case.rng.getrandbits(48) & ~(1 << 40), 0)

    def data(self, source, destination, inner_length, *, fragment=None, **outer):
        """A data frame or first piece between two clients with an inner frame of inner_length bytes."""
        payload = self.case.rng.randbytes(inner_length - 12)
        outer.setdefault("outer_src_ip", self.case.rng.getrandbits(32))
        return m.build_data_frame(src_mac=source[1], dst_mac=destination[1], payload=payload, fragment=fragment,
                                  **outer)

    def send_data(self, source, destination, inner_length, *, template=None, note="data", **options):
        error_beat = options.pop("error_beat", None)
        gaps = options.pop("gaps", None)
        scramble = options.pop("scramble", False)
        frame = self.data(source, destination, inner_length, **options)
        if scramble:
            frame = scramble_unchecked(frame, self.case.rng)
        if template is None:
            template = self.template()
        return self.case.send(frame, template=template, wlan=source[0], error_beat=error_beat, gaps=gaps,
                              note=note)


def clients_in_bucket(rng, constant, wlan, bucket, count):
    """MAC addresses whose keys under one WLAN fall into one bucket."""
    macs = []
    while len(macs) < count:
        mac = rng.getrandbits(48)
        if m.bucket_and_tag(m.lookup_key(wlan, mac), constant)[0] == bucket and mac not in macs:
            macs.append(mac)
    return macs


def random_gaps(rng, count, chance, longest=6):
    return [rng.randrange(1, longest + 1) if rng.random() < chance else 0 for _ in range(count)]


def frame_beats(length):
    return (length + 15) // 16

def scramble_unchecked(frame, rng):
    """Noise in the header fields that the unit does not check (DF and reserved flags, UDP length and
    checksum, CAPWAP RID, WBID, W, M and flags)."""
    data = bytearray(frame)
    ihl = data[14] & 0xF
    data[20] |= rng.choice([0x00, 0x40, 0x80, 0xC0])
    data[18:20] = rng.randbytes(2)
    data[24:26] = rng.randbytes(2)
    udp = 14 + 4 * ihl
    data[udp + 4:udp + 8] = rng.randbytes(4)
    capwap = udp + 8
    word = int.from_bytes(data[capwap:capwap + 4], "big")
    word |= rng.getrandbits(32) & ((0x3FF << 9) | (0x3 << 4) | 0x7)
    data[capwap:capwap + 4] = word.to_bytes(4, "big")
    return bytes(data)


# ---------------------------------------------------------------------------
# Fragment helpers
# ---------------------------------------------------------------------------


class FragmentSet:
    """A fragmented inner frame between two clients, sent piece by piece."""

    def __init__(self, net: Network, source, destination, inner_length, *, fragment_id=None, tunnel=None,
                 piece_length=64):
        rng = net.case.rng
        self.net = net
        self.source = source
        self.destination = destination
        self.fragment_id = rng.getrandbits(16) if fragment_id is None else fragment_id
        self.tunnel = rng.getrandbits(32) if tunnel is None else tunnel
        payload = rng.randbytes(inner_length - 12)
        self.inner = m.mac_bytes(destination[1]) + m.mac_bytes(source[1]) + payload
        self.pieces = []
        for start in range(0, len(self.inner), piece_length):
            self.pieces.append((start // 8, self.inner[start:start + piece_length],
                                start + piece_length >= len(self.inner)))

    @property
    def entry(self):
        return m.fragment_entry(self.fragment_id, self.tunnel)

    def frame(self, index, **outer):
        offset, body, last = self.pieces[index]
        outer.setdefault("outer_src_ip", self.tunnel)
        return m.build_piece(body, fragment_id=self.fragment_id, offset=offset, last=last, **outer)

    def send(self, index, *, template=None, note=None, **options):
        case = self.net.case
        error_beat = options.pop("error_beat", None)
        gaps = options.pop("gaps", None)
        if template is None:
            template = self.net.template()
        return case.send(self.frame(index, **options), template=template, wlan=self.source[0],
                         error_beat=error_beat, gaps=gaps,
                         note=note or f"piece {index} of set {self.fragment_id:#06x}/{self.tunnel:#010x}")


def colliding_tunnel(rng, fragment_id, tunnel, other_id):
    """A tunnel address whose set under other_id takes the same fragment entry."""
    target = m.fragment_entry(fragment_id, tunnel)
    while True:
        candidate = rng.getrandbits(32)
        if candidate != tunnel and m.fragment_entry(other_id, candidate) == target:
            return candidate


def distinct_tunnel(rng, fragment_id, taken):
    while True:
        candidate = rng.getrandbits(32)
        if m.fragment_entry(fragment_id, candidate) not in taken:
            return candidate

# ---------------------------------------------------------------------------
# Register reads
# ---------------------------------------------------------------------------

ALL_REGISTERS = [m.HASH_CONST, 0x01, m.DEFAULT_GROUP, m.AGING] + list(m.COUNTERS)


def read_registers(numbers):
    return [m.cmd_read_register(number) for number in numbers]


def aging(lifetime, ticks_per_unit=0):
    return m.cmd_write_register(m.AGING, (lifetime << 16) | ticks_per_unit)

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------


def run_workload():
    """Sustained minimum-size and long frames, then a varied mix for activity."""
    case = Case("workload", 101)
    rng = case.rng
    net = Network(case, wlans=6, clients=24, templates=8, vlans=[0, 0, 1, 2, 3, 0, 1, 3],
                  slots=[0, 1, 2, 4, 8, 16, 32, 63])
    net.setup(permit_share=0.8, default_groups=(rng.randrange(128), rng.randrange(128)))
    case.drain()

    # minimum-size frames, back to back
    for index in range(220):
        if index == 24:
            case.mark(MARK_MIN_START)
        if index == 24 + 160:
            case.mark(MARK_MIN_END)
        source, destination = net.pair()
        net.send_data(source, destination, 64, note="minimum frame")
    case.drain()

    # long frames, without VLAN tags so that egress and ingress beats match
    plain = net.template(vlans=0)
    for index in range(14):
        if index == 2:
            case.mark(MARK_LONG_START)
        source, destination = net.pair()
        net.send_data(source, destination, 1450, template=plain, note="long frame")
        if index == 11:
            case.mark(MARK_LONG_END)
    case.drain()

    # mixed traffic
    mix(case, net, 260, ready_chance=0.0)
    case.out_ready(READY_RANDOM, 200)
    mix(case, net, 80, ready_chance=0.0)
    case.out_ready(READY_ALWAYS)
    case.configure(read_registers(ALL_REGISTERS), note="counter read")
    return case


def mix(case, net, count, *, ready_chance=0.0, gap_chance=0.0, config=True, pieces=True, malformed=True):
    """A random mix of frame kinds and sizes."""
    rng = case.rng
    sets = []
    for _ in range(count):
        choice = rng.random()
        length = rng.choice([64, 64, 64, rng.randrange(12, 64), rng.randrange(64, 300), rng.randrange(300, 1500)])
        gaps = random_gaps(rng, frame_beats(length + 90), gap_chance)
        options = {}
        if rng.random() < 0.15:
            options["ip_options"] = rng.randbytes(4 * rng.randrange(1, 11))
        if rng.random() < 0.15:
            options["capwap_hlen"] = rng.randrange(3, 12)
        if rng.random() < 0.1:
            options["total_length_adjust"] = -rng.randrange(1, 40)
        error_beat = -1 if rng.random() < 0.05 else None

        if choice < 0.55:
            source, destination = net.pair()
            net.send_data(source, destination, length, gaps=gaps, error_beat=error_beat, **options)
        elif choice < 0.62:
            source, destination = net.pair(permitted=False)
            net.send_data(source, destination, length, gaps=gaps, note="denied", **options)
        elif choice < 0.70:
            source = net.unknown_client() if rng.random() < 0.5 else net.pair()[0]
            destination = net.unknown_client() if rng.random() < 0.5 else net.pair()[1]
            net.send_data(source, destination, length, gaps=gaps, note="miss", **options)
        elif choice < 0.84 and pieces:
            if sets and rng.random() < 0.6:
                fragment_set, index = sets.pop(0)
                fragment_set.send(index, gaps=random_gaps(rng, 8, gap_chance), error_beat=error_beat)
                if index + 1 < len(fragment_set.pieces):
                    sets.append((fragment_set, index + 1))
            else:
                source, destination = net.pair(permitted=rng.random() < 0.9)
                fragment_set = FragmentSet(net, source, destination, rng.randrange(100, 400),
                                           piece_length=8 * rng.randrange(2, 16))
                fragment_set.send(0)
                if len(fragment_set.pieces) > 1:
                    sets.append((fragment_set, 1))
        elif choice < 0.92 and config:
            commands = []
            for _ in range(rng.randrange(1, 5)):
                kind = rng.random()
                if kind < 0.3:
                    commands.append(m.cmd_read_register(rng.choice(ALL_REGISTERS)))
                elif kind < 0.5:
                    commands.append(m.cmd_read_binding(rng.randrange(4), rng.randrange(256)))
                elif kind < 0.6:
                    commands.append(m.cmd_read_template(rng.randrange(2), rng.choice(list(net.templates))))
                elif kind < 0.8:
                    source, destination = rng.choice(net.permitted + net.denied)
                    action = rng.getrandbits(4)
                    commands += case.model.set_action(source[2], destination[2], action)
                    pair = (source, destination)
                    for pool in (net.permitted, net.denied):
                        if pair in pool:
                            pool.remove(pair)
                    (net.permitted if action & m.PERMIT else net.denied).append(pair)
                else:
                    commands.append(m.cmd_read_policy(rng.randrange(2), rng.randrange(256)))
            case.configure(commands, note="mixed configuration")
        elif malformed:
            send_malformed(case, net, rng.choice(MALFORMED_KINDS))
        else:
            source, destination = net.pair()
            net.send_data(source, destination, length, gaps=gaps, **options)
        if ready_chance and rng.random() < ready_chance:
            case.out_ready(READY_RANDOM, rng.randrange(16, 256))


# Malformed kinds of the specification's frame kind table
MALFORMED_KINDS = [
    ("EtherType of a VLAN tag", dict(ethertype=0x8100)),
    ("EtherType IPv6", dict(ethertype=0x86DD)),
    ("IP version 6", dict(ip_version=6)),
    ("IHL 4", dict(ihl=4)),
    ("protocol TCP", dict(ip_protocol=6)),
    ("MF set", dict(ip_fragment_field=0x2000)),
    ("fragment offset", dict(ip_fragment_field=0x0010)),
    ("UDP port 5246", dict(udp_dst=5246)),
    ("UDP port 4789", dict(udp_dst=4789)),
    ("CAPWAP preamble", dict(capwap_preamble=0x10)),
    ("HLEN 1", dict(capwap_hlen=1, capwap_options=b"")),
    ("HLEN 0", dict(capwap_hlen=0, capwap_options=b"")),
    ("T set", dict(capwap_t=True)),
    ("K set", dict(capwap_k=True)),
    ("inner length 11", dict(inner_length=11)),
    ("first piece inner length 8", dict(inner_length=8, fragment=True)),
    ("ends before the inner MACs", dict(cut=56)),
    ("ends inside the inner MACs", dict(cut=61)),
    ("one beat", dict(cut=16)),
    ("later piece without payload", dict(empty_piece=True)),
    ("total length inside the UDP header", dict(total_length=24)),
    ("total length inside the CAPWAP header", dict(total_length=32)),
]


def send_malformed(case, net, kind, **extra):
    rng = case.rng
    name, options = kind
    options = dict(options)
    source, destination = net.pair()
    inner_length = options.pop("inner_length", rng.choice([64, 100, 200]))
    cut = options.pop("cut", None)
    total_length = options.pop("total_length", None)
    if options.pop("empty_piece", False):
        frame = m.build_piece(b"", fragment_id=rng.getrandbits(16), offset=rng.randrange(1, 8192))
        outputs = case.send(frame, template=net.template(), wlan=source[0], note=f"malformed: {name}", **extra)
        assert outputs == [], name
        return
    fragment = None
    if options.pop("fragment", False):
        fragment = (rng.getrandbits(16), 0, False)
    if inner_length < 12:
        payload = b""
        inner = (m.mac_bytes(destination[1]) + m.mac_bytes(source[1]))[:inner_length]
        frame = m.build_capwap(inner, fragment=fragment is not None,
                               fragment_id=fragment[0] if fragment else 0, **options)
    else:
        frame = net.data(source, destination, inner_length, fragment=fragment, **options)
    if cut is not None:
        frame = frame[:cut]
    if total_length is not None:
        frame = frame[:16] + total_length.to_bytes(2, "big") + frame[18:]
    outputs = case.send(frame, template=net.template(), wlan=source[0], note=f"malformed: {name}", **extra)
    assert outputs == [], name

# ---------------------------------------------------------------------------


def run_latency():
    """First egress beat of lone data frames, with nothing ahead of them."""
    case = Case("latency", 202)
    net = Network(case, wlans=2, clients=8, templates=4)
    net.setup(permit_share=1.0)
    for index in range(12):
        case.drain(96)
        case.mark(MARK_LATENCY)
        source, destination = net.pair()
        length = [64, 64, 300, 1450][index % 4]
        net.send_data(source, destination, length, note="latency probe")
    case.drain()
    return case

# ---------------------------------------------------------------------------


def run_config():
    """Rewrites, template order, hash constant, discards and counter reads."""
    case = Case("config", 303)
    rng = case.rng
    model = case.model
    net = Network(case, wlans=2, clients=6, templates=3, vlans=[0, 1, 2])
    net.setup(permit_share=1.0)
    src = net.clients[0]
    dst = next(client for client in net.clients[1:] if client[0] == src[0])
    plain = net.template(vlans=0)
    case.configure(read_registers(ALL_REGISTERS), note="first counter read")

    # binding entry rewrite (group 2 to 5) with frames after each write
    group_old, group_new = 2, 5
    commands = model.add_client(m.SOURCE, src[0], src[1], group_old)
    commands += model.set_action(group_old, dst[2], m.PERMIT | m.FLAG_A)
    commands += model.set_action(group_new, dst[2], m.PERMIT | m.MIRROR | m.FLAG_D)
    commands += model.set_action(group_old | group_new, dst[2], 0)
    case.configure(commands, note="bind source to group 2")
    net.send_data(src, dst, 64, template=plain, note="group 2 frame")
    case.configure(model.add_client(m.SOURCE, src[0], src[1], group_new), note="rebind to group 5")
    out = net.send_data(src, dst, 64, template=plain, note="group 5 frame")
    assert out and out[0].mirror

    # policy nibble rewrites with the neighbouring nibbles in use
    case.configure(model.set_action(group_new, dst[2], m.PERMIT | m.FLAG_A), note="policy nibble rewrite")
    out = net.send_data(src, dst, 64, template=plain, note="after nibble rewrite")
    assert out and not out[0].mirror
    case.configure(model.set_action(group_new, dst[2], m.FLAG_D), note="policy nibble to deny")
    assert net.send_data(src, dst, 64, template=plain, note="denied after rewrite") == []
    case.configure(model.set_action(group_new, dst[2], m.PERMIT | m.FLAG_D | m.MIRROR), note="permit again")
    net.send_data(src, dst, 64, template=plain, note="permitted again")

    # a template written and used on the very next cycle
    for vlans in (2, 0, 3):
        new_template = random_template(rng, vlans)
        case.configure(m.template_commands(plain, new_template), note="template rewrite")
        out = net.send_data(src, dst, 64, template=plain, note="frame right behind the template write")
        assert out[0].data[:14] == new_template[:14]
    case.configure(m.template_commands(plain, net.templates[plain]), note="template back")

    # a write and a read of one word in one frame; reserved bytes and high address bits are ignored
    row = rng.randrange(256)
    saved_binding = model.binding[3][row]
    saved_policy = model.policy[1][255]
    word = rng.getrandbits(128)
    spare = next(t for t in range(64) if t not in net.templates)
    noise = rng.randbytes(4)
    commands = [m.command(m.OP_WRITE, m.TARGET_BINDING, 0xFC00 | (3 << 8) | row, value=rng.getrandbits(64),
                          data=word.to_bytes(16, "big"), reserved=noise),
                m.command(m.OP_READ, m.TARGET_BINDING, 0x5400 | (3 << 8) | row, reserved=noise),
                m.cmd_write_policy(1, 255, rng.getrandbits(128)), m.cmd_read_policy(1, 255),
                m.command(m.OP_WRITE, m.TARGET_TEMPLATE, 0xFF80 | (1 << 6) | spare,
                          data=rng.randbytes(32)),
                m.command(m.OP_READ, m.TARGET_TEMPLATE, (1 << 6) | spare, value=rng.getrandbits(64)),
                m.cmd_write_register(m.DEFAULT_GROUP, m.MASK64), m.cmd_read_register(m.DEFAULT_GROUP),
                m.cmd_write_register(m.AGING, m.MASK64), m.cmd_read_register(m.AGING),
                m.command(m.OP_NOP, 0x3C, 0x1234, value=rng.getrandbits(64)),
                m.command(m.OP_READ, m.TARGET_REGISTER, m.FRAMES_IN, value=rng.getrandbits(64), reserved=noise),
                m.cmd_read_register(0x01), m.cmd_read_register(0x05), m.cmd_read_register(0x1C),
                m.cmd_read_register(0xFF)]
    replies = case.configure(commands, note="write then read in one frame")
    assert replies and replies[0].data[16:32] == word.to_bytes(16, "big")
    case.configure([m.cmd_write_binding(3, row, saved_binding), m.cmd_write_policy(1, 255, saved_policy),
                    m.cmd_write_register(m.DEFAULT_GROUP, 0), m.cmd_write_register(m.AGING, 0xA0063)],
                   note="undo")

    # a full bucket: every slot in use, then a key in two slots, where the lowest wins
    wlan = src[0]
    bucket = rng.randrange(512)
    members = clients_in_bucket(rng, model.registers[m.HASH_CONST], wlan, bucket, 4)
    groups = rng.sample([g for g in range(1, 128) if g not in (group_old, group_new, dst[2], 77)], 5)
    commands = []
    for client, group in zip(members, groups):
        commands += model.add_client(m.SOURCE, wlan, client, group)
    for source_group in groups[:4]:
        for destination_group in groups[:4]:
            commands += model.set_action(source_group, destination_group, m.PERMIT | rng.getrandbits(3) << 1)
    case.configure(Network.merge_policy(commands), note="full bucket")
    for index in range(8):
        source = (wlan, members[index % 4], 0)
        destination = (wlan, members[(index * 3 + 1) % 4], 0)
        out = net.send_data(source, destination, 64, template=plain, note="lookups in a full bucket")
        assert out
    row, half = bucket >> 1, bucket & 1
    first_tag = m.bucket_and_tag(m.lookup_key(wlan, members[0]), model.registers[m.HASH_CONST])[1]
    case.configure([model.plan_binding(2, row, half, m.binding_entry(first_tag, groups[4]))],
                   note="key of slot 0 also in slot 2")
    out = net.send_data((wlan, members[0], 0), (wlan, members[1], 0), 64, template=plain, note="slot 0 wins")
    assert out and out[0].data[44:46] == groups[0].to_bytes(2, "big")
    commands = model.set_action(groups[4], groups[1], m.PERMIT | m.MIRROR)
    commands.append(model.plan_binding(0, row, half, 0))
    case.configure(commands, note="slot 0 cleared")
    out = net.send_data((wlan, members[0], 0), (wlan, members[1], 0), 64, template=plain, note="slot 2 now")
    assert out and out[0].data[44:46] == groups[4].to_bytes(2, "big")

    # a zero hash constant is refused and counted, and lookups stay as they were
    constant = model.registers[m.HASH_CONST]
    case.configure([m.cmd_write_register(m.HASH_CONST, 0), m.cmd_read_register(m.HASH_CONST),
                    m.cmd_read_register(m.CONFIG_ERRORS), m.cmd_read_register(m.CONFIG_COMMANDS)],
                   note="zero hash constant")
    assert model.registers[m.HASH_CONST] == constant
    for _ in range(3):
        source, destination = net.pair()
        net.send_data(source, destination, 64, note="after refused constant")

    # writes to a counter and to unused numbers are errors that do not stop the frame
    case.configure([m.cmd_write_register(m.FRAMES_IN, 0), m.cmd_write_register(0x01, 7),
                    m.cmd_write_register(0x07, 5), m.cmd_read_register(0x07), m.cmd_read_register(m.FRAMES_IN),
                    m.cmd_read_register(m.CONFIG_ERRORS), m.cmd_read_register(m.CONFIG_COMMANDS)],
                   note="writes to read-only and unused registers")

    # a new hash constant inside a configuration frame whose reply is stalled on the egress
    new_constant = rng.getrandbits(64) | (1 << 63)
    group_k2 = 77
    commands = [m.cmd_write_register(m.HASH_CONST, new_constant)]
    for client, group in ((src, group_k2), (dst, dst[2])):
        bucket, tag = m.bucket_and_tag(m.lookup_key(client[0], client[1]), new_constant)
        bank = next(k for k in range(4) if not model.binding_slot(model.binding[k][bucket >> 1], bucket & 1) >> 63)
        word = model.binding[bank][bucket >> 1]
        word &= ~(m.MASK64 << (64 * (bucket & 1))) & m.MASK128
        word |= m.binding_entry(tag, group) << (64 * (bucket & 1))
        commands += [m.cmd_write_binding(bank, bucket >> 1, word), m.cmd_read_binding(bank, bucket >> 1)]
    commands.append(m.cmd_read_register(m.HASH_CONST))
    case.configure(model.set_action(group_k2, dst[2], m.PERMIT | m.MIRROR), note="policy for the new constant")
    case.stall(400)
    case.configure(commands, note="new hash constant, reply stalled")
    out = net.send_data(src, dst, 64, template=plain, note="looked up with the new constant")
    assert out and out[0].mirror and out[0].data[14 + 30:14 + 32] == group_k2.to_bytes(2, "big")
    case.drain()
    case.configure([m.cmd_write_register(m.HASH_CONST, constant)], note="old constant back")

    # a frame waiting for egress keeps its template when a configuration frame behind it rewrites it
    slot = net.template(vlans=1)
    case.stall(500)
    source, destination = net.pair()
    net.send_data(source, destination, 400, template=plain, note="long frame ahead")
    old = net.send_data(src, dst, 64, template=slot, note="frame waiting with the old template")
    new_template = random_template(rng, 1)
    case.configure(m.template_commands(slot, new_template), note="template rewrite behind it")
    new = net.send_data(src, dst, 64, template=slot, note="frame with the new template")
    assert old[0].data[:50] != new[0].data[:50]
    case.drain()

    # configuration frames that must change nothing: damaged, short, bad payload lengths
    for error_beat in (-1, 1, 3):
        case.configure([m.cmd_write_template(0, slot, 0), m.cmd_write_register(m.HASH_CONST, 3),
                        m.cmd_read_register(m.FRAMES_IN)], error_beat=error_beat, note="damaged configuration")
    case.configure([m.cmd_write_template(0, slot, 0), m.cmd_read_register(m.FRAMES_IN)],
                   total_length_adjust=16, note="short configuration")
    case.configure([m.cmd_write_template(0, slot, 0), m.cmd_read_register(m.FRAMES_IN)],
                   total_length_adjust=-8, note="payload not a multiple of 16")
    case.send(m.build_config_frame([m.cmd_read_register(m.FRAMES_IN)] * 20 + [m.cmd_write_template(0, slot, 0)]),
              note="payload over 320 bytes")
    case.send(m.build_config_frame([]), note="empty payload")
    case.configure([m.cmd_read_register(m.FRAMES_IN)],
                   trailer=m.cmd_write_template(0, slot, 0) + bytes(16), note="trailer after the payload")
    net.send_data(src, dst, 64, template=slot, note="template unchanged")

    # stopped commands: unknown opcode, unknown target, a write past the payload
    case.configure([m.cmd_read_register(m.CONFIG_ERRORS), m.command(0x03, m.TARGET_REGISTER, 0),
                    m.cmd_write_template(0, slot, 0)], note="unknown opcode")
    case.configure([m.cmd_read_register(m.CONFIG_ERRORS), m.command(m.OP_WRITE, 0x05, 0),
                    m.cmd_write_template(0, slot, 0)], note="unknown target")
    case.configure([m.cmd_read_register(m.CONFIG_ERRORS), m.command(m.OP_READ, 0x00, 0),
                    m.cmd_write_template(0, slot, 0)], note="target zero")
    case.configure([m.cmd_read_register(m.CONFIG_ERRORS), m.cmd_write_template(0, slot, 0)[:32]],
                   note="write past the payload")
    net.send_data(src, dst, 64, template=slot, note="template still unchanged")

    case.configure(read_registers(ALL_REGISTERS), note="final counter read")
    return case

# ---------------------------------------------------------------------------


def run_fragments():
    """Piece order, interleaved sets, entry takeover and aging."""
    # ref_clk runs at 8 ns so that the 17 ticks of a stamp period take about
    # 37,000 core cycles instead of 185,000.
    case = Case("fragments", 404, ref_period_ns=8.0, tick_guard=True)
    rng = case.rng
    net = Network(case, wlans=2, clients=8, templates=4)
    lifetime = 3
    case.configure([aging(lifetime)], note="aging: one tick per unit, lifetime 3")
    net.setup(permit_share=0.75)
    case.wait_ticks(1)

    # a 64-byte first piece followed at once by its later piece
    for piece_length in (56, 64, 8, 16):
        source, destination = net.pair()
        fragment_set = FragmentSet(net, source, destination, 64 + piece_length, piece_length=64)
        fragment_set.send(0)
        out = fragment_set.send(1)
        assert out and out[0].piece_last
    source, destination = net.pair()
    fragment_set = FragmentSet(net, source, destination, 64 * 4, piece_length=64)
    for index in range(4):
        fragment_set.send(index)

    # the last piece does not free its entry
    assert fragment_set.send(3, note="last piece again")
    assert fragment_set.send(1, note="earlier piece after the last")

    # later pieces far into their frame, over every offset bit
    for offset, last in ((0x0040, False), (0x0555, False), (0x0AAA, True), (0x1FFF, True)):
        frame = m.build_piece(rng.randbytes(rng.randrange(8, 100)), fragment_id=fragment_set.fragment_id,
                              offset=offset, last=last, outer_src_ip=fragment_set.tunnel)
        out = case.send(frame, template=net.template(), wlan=source[0], note=f"piece at offset {offset:#x}")
        assert out and out[0].piece_offset == offset
    case.wait_ticks(1)

    # two tunnels with interleaved sets under one fragment ID
    fragment_id = rng.getrandbits(16)
    first = FragmentSet(net, *net.pair(), 200, fragment_id=fragment_id, piece_length=64)
    second = FragmentSet(net, *net.pair(), 200, fragment_id=fragment_id,
                         tunnel=distinct_tunnel(rng, fragment_id, {first.entry}), piece_length=64)
    for index in range(4):
        assert first.send(index)
        assert second.send(index)
    case.wait_ticks(1)

    # a newer first piece takes the entry of a set whose pieces are still arriving
    older = FragmentSet(net, *net.pair(), 300, piece_length=64)
    other_id = rng.getrandbits(16)
    newer = FragmentSet(net, *net.pair(), 200, fragment_id=other_id,
                        tunnel=colliding_tunnel(rng, older.fragment_id, older.tunnel, other_id), piece_length=64)
    assert newer.entry == older.entry
    older.send(0)
    assert older.send(1)
    newer.send(0)
    assert older.send(2) == []
    assert newer.send(1)
    assert older.send(3) == []
    assert newer.send(2)
    assert newer.send(3)
    older.send(4)

    # a later piece with no first piece, and one with the wrong tunnel
    lone = FragmentSet(net, *net.pair(), 200, piece_length=64)
    assert lone.send(2) == []
    wrong = FragmentSet(net, *net.pair(), 200, piece_length=64)
    wrong.send(0)
    assert wrong.send(1, outer_src_ip=wrong.tunnel ^ 0x00010000) == []
    assert wrong.send(2)
    case.wait_ticks(1)

    # damaged and short pieces, options on pieces
    damaged = FragmentSet(net, *net.pair(), 256, piece_length=64)
    damaged.send(0, error_beat=-1)
    damaged.send(1, error_beat=0)
    damaged.send(2, total_length_adjust=24)
    damaged.send(3, ip_options=rng.randbytes(12), capwap_hlen=5)

    # a denied first piece
    denied = FragmentSet(net, *net.pair(permitted=False), 200, piece_length=64)
    assert denied.send(0) == []
    assert denied.send(1) == []
    case.configure(read_registers([m.FRAGMENT_MISSES, m.FRAMES_OUT, m.ERRORS]), note="fragment counters")
    case.wait_ticks(1)

    # aging: live for lifetime - 1 units after its first piece
    aged = FragmentSet(net, *net.pair(), 64 * 5, piece_length=64)
    aged.send(0)
    assert aged.send(1)
    case.wait_ticks(1)
    assert aged.send(2)
    case.wait_ticks(1)
    assert aged.send(3)
    case.wait_ticks(1)
    assert aged.send(4) == []

    # an entry that lost its later pieces stays dead when the age count wraps
    late = FragmentSet(net, *net.pair(), 64 * 3, piece_length=64)
    late.send(0)
    assert late.send(1)
    case.wait_ticks(17)
    assert late.send(2) == []
    case.wait_ticks(1)

    # lifetime zero makes every later piece a miss
    case.configure([aging(0)], note="lifetime zero")
    zero = FragmentSet(net, *net.pair(), 64 * 2, piece_length=64)
    zero.send(0)
    assert zero.send(1) == []

    # a new lifetime applies at once to stored entries
    case.configure([aging(5)], note="lifetime 5")
    shortened = FragmentSet(net, *net.pair(), 64 * 4, piece_length=64)
    shortened.send(0)
    case.wait_ticks(2)
    assert shortened.send(1)
    case.configure([aging(2)], note="lifetime 2 with the entry two units old")
    assert shortened.send(2) == []

    # a divider lowered below the ticks already counted advances on the next tick
    case.configure([aging(1, ticks_per_unit=3)], note="four ticks per unit, lifetime 1")
    divided = FragmentSet(net, *net.pair(), 64 * 4, piece_length=64)
    divided.send(0)
    case.wait_ticks(2)
    assert divided.send(1)
    case.configure([aging(1)], note="one tick per unit, two ticks counted")
    assert divided.send(2)
    case.wait_ticks(1)
    assert divided.send(3) == []
    case.configure([aging(lifetime)], note="lifetime back to 3")
    case.configure(read_registers(ALL_REGISTERS), note="final counter read")
    case.drain()
    return case

# ---------------------------------------------------------------------------


def run_backpressure():
    """Random and long egress stalls over mixed traffic."""
    case = Case("backpressure", 505)
    rng = case.rng
    net = Network(case, wlans=3, clients=12, templates=4)
    net.setup(permit_share=0.9)
    for probability in (128, 32, 230, 8):
        case.out_ready(READY_RANDOM, probability)
        mix(case, net, 40, gap_chance=0.1, malformed=False)
    case.out_ready(READY_PATTERN, (3 << 16) | 1)
    mix(case, net, 30, malformed=False)
    case.out_ready(READY_PATTERN, (1 << 16) | 5)
    mix(case, net, 30, malformed=False)
    case.out_ready(READY_ALWAYS)
    for _ in range(3):
        case.stall(1500)
        for _ in range(12):
            source, destination = net.pair()
            net.send_data(source, destination, rng.choice([64, 200, 700]))
        case.configure([m.cmd_read_register(m.FRAMES_IN), m.cmd_read_template(0, net.template())],
                       note="reply in a stall")
    case.stall(800)
    mix(case, net, 20, malformed=False)

    # Denied frames right ahead of a permitted one on another template, so that
    # the permitted frame's checksum comes from its own template alone, also
    # when the denied frames were decided while a long frame was leaving
    slots = sorted(net.templates)
    for lead in (0, 64, 700):
        for index in range(len(slots)):
            if lead:
                source, destination = net.pair()
                net.send_data(source, destination, lead, template=slots[index], note="lead frame")
            for _ in range(1 + index % 3):
                source, destination = net.pair(permitted=False)
                net.send_data(source, destination, 64, template=slots[index], note="denied ahead")
            source, destination = net.pair()
            net.send_data(source, destination, 64, template=slots[(index + 1) % len(slots)],
                          note="permitted behind a denied frame")
        case.drain()

    # A short frame on a template without VLAN tags ends in its last header
    # beat, and a stall holds it there. The denied frame behind it waits
    # unfetched, is dropped in the cycle the egress goes idle, and the next
    # frame's template fetch follows in the cycle after. Its checksum must
    # come from its own template. A denied frame of one beat leaves the
    # egress idle one cycle sooner, before the permitted frame's template
    # has reached the header register.
    plain = net.template(vlans=0)
    others = [slot for slot in slots if slot != plain]
    for denied_length in (12, 20, 40):
        for index, slot in enumerate(others):
            source, destination = net.pair()
            net.send_data(source, destination, 12, template=plain, note="short frame held in its header")
            case.stall(60)
            source, destination = net.pair(permitted=False)
            net.send_data(source, destination, denied_length, template=slot, note="denied behind it")
            source, destination = net.pair()
            net.send_data(source, destination, 64, template=others[(index + 1) % len(others)],
                          note="permitted behind the denied frame")
            case.drain()

    case.configure(read_registers(ALL_REGISTERS), note="final counter read")
    return case

# ---------------------------------------------------------------------------


def run_reset_core():
    """Core resets in mid-traffic, on both streams."""
    case = Case("reset_core", 606)
    rng = case.rng
    net = Network(case, wlans=2, clients=8, templates=3)
    net.setup(permit_share=1.0)
    mix(case, net, 30, malformed=False)
    source, destination = net.pair()
    old_client = (source, destination)

    # slow egress so that a long frame is half out when the reset comes,
    # while the next frame is half in
    case.out_ready(READY_PATTERN, (2 << 16) | 1)
    net.send_data(source, destination, 64, note="before the long frame")
    net.send_data(source, destination, 900, note="long frame cut on egress")
    frame = net.data(*net.pair(), 300)
    case.send_cut(frame, 3, template=net.template(), wlan=source[0], trigger_beats=3,
                  note="frame cut on ingress")
    case.out_ready(READY_ALWAYS)

    # after the reset: the tables are clear, so frames are denied until configured
    net2 = Network(case, wlans=2, clients=8, templates=3)
    case.configure(read_registers(ALL_REGISTERS) + [m.cmd_read_binding(0, 0), m.cmd_read_template(0, 0)],
                   note="registers after the reset")
    assert case.send(net.data(*old_client, 64), template=0, wlan=old_client[0][0], note="denied after reset") == []
    net2.setup(permit_share=1.0)
    mix(case, net2, 20, malformed=False)
    case.configure(read_registers(ALL_REGISTERS), note="counters after the reset")

    # a second reset between frames, with a configuration frame offered through it
    case.out_ready(READY_PATTERN, (2 << 16) | 1)
    source, destination = net2.pair()
    net2.send_data(source, destination, 1000, note="long frame cut on egress")
    case.core_reset(assert_cycles=40, trigger_beats=5)
    case.out_ready(READY_ALWAYS)
    net3 = Network(case, wlans=2, clients=6, templates=2)
    net3.setup(permit_share=1.0)
    case.configure(read_registers(ALL_REGISTERS), note="counters after the second reset")
    mix(case, net3, 20, malformed=False)
    case.configure(read_registers(ALL_REGISTERS), note="final counter read")
    return case

# ---------------------------------------------------------------------------


def run_reset_ref():
    """A reference reset alone in mid-traffic and during aging."""
    case = Case("reset_ref", 707, ref_period_ns=40.0, tick_guard=True)
    rng = case.rng
    net = Network(case, wlans=2, clients=8, templates=3)
    lifetime = 4
    case.configure([aging(lifetime)], note="aging: one tick per unit, lifetime 4")
    net.setup(permit_share=0.9)
    early = FragmentSet(net, *net.pair(), 64 * 6, piece_length=64)
    early.send(0)
    assert early.send(1)
    case.wait_ticks(1)

    # reference reset while data frames flow; the next frame is offered in
    # the first cycle after it ends
    for _ in range(8):
        source, destination = net.pair()
        net.send_data(source, destination, rng.choice([64, 128, 400]))
    case.ref_reset(6)
    for _ in range(30):
        source, destination = net.pair()
        net.send_data(source, destination, rng.choice([64, 100, 300]))
    case.configure([m.cmd_read_register(m.FRAMES_OUT), m.cmd_read_register(m.AGING)], note="read during the reset")
    case.wait_ref()
    for _ in range(6):
        source, destination = net.pair()
        net.send_data(source, destination, 64)

    # the set of the first piece is still live with at most one extra tick,
    # and dies on time: the ticks go on after the reset
    case.wait_ticks(1)
    assert early.send(2)
    case.wait_ticks(1)
    newer = FragmentSet(net, *net.pair(permitted=True), 64 * 3, piece_length=64)
    newer.send(0)
    case.wait_ticks(1)
    assert early.send(3) == []
    assert newer.send(1)
    case.configure(read_registers([m.FRAMES_IN, m.FRAMES_OUT, m.FRAGMENT_MISSES]), note="final counter read")
    case.drain()
    return case

# ---------------------------------------------------------------------------


def run_options():
    """IPv4 options and CAPWAP header options on every kind."""
    case = Case("options", 808)
    rng = case.rng
    net = Network(case, wlans=2, clients=8, templates=4)
    net.setup(permit_share=1.0)
    for ihl in range(5, 16):
        for hlen in (2, 3, 4, 7, 12, 20, 31):
            if rng.random() < 0.5 and not (ihl in (5, 15) or hlen in (2, 31)):
                continue
            source, destination = net.pair()
            length = rng.choice([12, 13, 64, 65, 79, 150, 600])
            net.send_data(source, destination, length, ip_options=rng.randbytes(4 * (ihl - 5)), capwap_hlen=hlen,
                          capwap_options=rng.randbytes(4 * (hlen - 2)), scramble=rng.random() < 0.5,
                          note=f"options IHL {ihl} HLEN {hlen}")
    # F clear: a data frame whatever its L bit and offset, with zero piece sideband
    for last, offset in ((True, 0), (False, 9), (True, 100)):
        source, destination = net.pair()
        inner = m.mac_bytes(destination[1]) + m.mac_bytes(source[1]) + rng.randbytes(60)
        frame = m.build_capwap(inner, last=last, offset=offset, fragment_id=rng.getrandbits(16))
        out = case.send(frame, template=net.template(), wlan=source[0], note="F clear with L or offset")
        assert out and not out[0].piece

    for trailer in (1, 15, 16, 40):
        source, destination = net.pair()
        net.send_data(source, destination, 64, total_length_adjust=-trailer, ip_options=rng.randbytes(8),
                      note=f"trailer of {trailer} bytes")
    for hlen in (3, 9, 31):
        fragment_set = FragmentSet(net, *net.pair(), 200, piece_length=64)
        for index in range(len(fragment_set.pieces)):
            fragment_set.send(index, ip_options=rng.randbytes(4 * rng.randrange(0, 11)), capwap_hlen=hlen,
                              capwap_options=rng.randbytes(4 * (hlen - 2)))
    case.configure([m.cmd_read_register(m.FRAMES_OUT)], ip_options=rng.randbytes(20), note="configuration with options")
    case.configure(read_registers(ALL_REGISTERS), note="final counter read")
    return case

# ---------------------------------------------------------------------------


def run_malformed():
    """Every malformed kind, damaged and short frames."""
    case = Case("malformed", 909)
    rng = case.rng
    net = Network(case, wlans=2, clients=8, templates=3)
    net.setup(permit_share=1.0)
    for kind in MALFORMED_KINDS:
        send_malformed(case, net, kind)
        source, destination = net.pair()
        net.send_data(source, destination, 64, note="good frame after a malformed one")
    for kind in MALFORMED_KINDS:
        send_malformed(case, net, kind, error_beat=-1)

    # in_error on the last, first and a middle beat
    for error_beat in (-1, 0, 2, -1):
        source, destination = net.pair()
        out = net.send_data(source, destination, rng.choice([64, 200]), error_beat=error_beat,
                            note=f"in_error on beat {error_beat}")
        assert out[0].error

    # frames that end before their IPv4 total length
    for missing in (1, 15, 16, 17, 100):
        source, destination = net.pair()
        out = net.send_data(source, destination, 200, total_length_adjust=missing, note=f"short by {missing}")
        assert out[0].error
    source, destination = net.pair()
    net.send_data(source, destination, 200, total_length_adjust=20, error_beat=-1, note="short and damaged")

    # the shortest inner frame that is not malformed
    source, destination = net.pair()
    net.send_data(source, destination, 12, note="inner length 12")

    # configuration frames with in_error or cut short change nothing
    slot = net.template()
    source, destination = net.pair()
    for error_beat in (-1, 0):
        case.configure([m.cmd_write_template(0, slot, 0), m.cmd_write_template(1, slot, 0),
                        m.cmd_read_register(m.FRAMES_IN)], error_beat=error_beat, note="damaged configuration")
    case.configure([m.cmd_write_binding(0, 0, 0), m.cmd_read_register(m.FRAMES_IN)],
                   total_length_adjust=32, note="short configuration")
    net.send_data(source, destination, 64, template=slot, note="template unchanged")
    case.configure(read_registers(ALL_REGISTERS), note="final counter read")
    return case

# ---------------------------------------------------------------------------


def run_random():
    """Random kinds, sizes, gaps and back-pressure from a fixed seed."""
    case = Case("random", 1010)
    rng = case.rng
    net = Network(case, wlans=4, clients=20, templates=6)
    net.setup(permit_share=0.8, default_groups=(rng.randrange(128), rng.randrange(128)))
    for _ in range(5):
        case.out_ready(READY_RANDOM, rng.randrange(64, 256))
        mix(case, net, 80, ready_chance=0.1, gap_chance=0.15)
        if rng.random() < 0.5:
            case.stall(rng.randrange(50, 400))
    case.out_ready(READY_ALWAYS)
    case.configure(read_registers(ALL_REGISTERS), note="final counter read")
    return case


RUNS = {
    "workload": run_workload,
    "latency": run_latency,
    "config": run_config,
    "fragments": run_fragments,
    "backpressure": run_backpressure,
    "reset_core": run_reset_core,
    "reset_ref": run_reset_ref,
    "options": run_options,
    "malformed": run_malformed,
    "random": run_random,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    parser.add_argument("--listing", type=Path, help="folder for a readable frame listing of each run")
    args = parser.parse_args()

    for name in args.runs:
        case = RUNS[name]()
        watchdog = case.write(args.out)
        if args.listing:
            args.listing.mkdir(parents=True, exist_ok=True)
            (args.listing / f"{name}.txt").write_text("\n".join(case.listing) + "\n")
        print(f"{name}: {case.frames} frames, {len(case.stimulus)} stimulus and {len(case.expected)} expected "
              f"records, about {case.estimate} cycles, watchdog {watchdog}")


if __name__ == "__main__":
    main()
