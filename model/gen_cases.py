#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Testbench inputs and expected outputs
# ----------------------------------------------------------------------------
"""Writes one case file per testbench run into tests/cases/.

Record format (whitespace separated, byte strings encoded as by encode()):

  C name phases
  S setting value
  T keylen flags vallen errbeat   key text, value text
  P phase slice conn open gate_conn wait_replies wait_punts wait_lifts mark wait_clears beats
    then per beat: bytes, text
    (wait_clears: clears of the connection's earlier use that the host must
    have ended before an open packet goes)
  K phase slice hit keylen packet offset same_packet   key text
    (packet and offset of the key's last byte among the slice's packets of the
    phase; same_packet: the byte that ends the key is in that packet)
  L phase slice punt packet offset
    (the byte that ends a get line, or a punted command with its data block)
  R phase slice conn seq error bytes   text
  U phase slice conn seq wait clear bytes   text
  E
"""

from __future__ import annotations

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kvp_model import Entry, SliceModel, data_block_length  # noqa: E402

SLICES = 8
LANE_BYTES = 64
PACKET_MAX = 1536
CARRY_MAX = 128
COMMAND = "python3 model/gen_cases.py"

# clear codes of a punt, read by the host model of the testbench
CLEAR_NONE = 0
CLEAR_LIFT = 1
CLEAR_STALE_NOW = 2
CLEAR_STALE_NEXT = 3
CLEAR_APB_RESET = 4
CLEAR_CORE_RESET = 5

# packet marks, read by the test sequences
MARK_CORE_RESET = 1
MARK_EGRESS_BLOCK = 2


# ----------------------------------------------------------------------------
# Case container
# ----------------------------------------------------------------------------
class Phase:
    def __init__(self, table):
        self.models = [SliceModel(s, table) for s in range(SLICES)]
        self.packets = []
        self.lifts = {}
        self.pending_gate = {}
        self.used = set()
        self.epoch_start = {}


class Case:
    def __init__(self, name: str, seed: int = 1):
        self.name = name
        self.rng = random.Random(seed)
        self.table: dict[bytes, Entry] = {}
        self.phases = [Phase(self.table)]
        self.settings: dict[str, int] = {}
        self.frozen = False

    @property
    def phase(self) -> Phase:
        return self.phases[-1]

    def entry(self, key: bytes, flags: int, value: bytes, error_beat: int = -1) -> None:
        assert not self.frozen, "table entries must precede packets"
        assert 1 <= len(key) <= CARRY_MAX
        self.table[key] = Entry(flags, value, error_beat)

    def new_phase(self) -> None:
        self.phases.append(Phase(self.table))

    def packet(self, slice_index, conn, data, open_flag=False, beats=None, gate=None, mark=0):
        self.frozen = True
        phase = self.phase
        assert 1 <= len(data) <= PACKET_MAX, len(data)
        model = phase.models[slice_index]
        key = (slice_index, conn)
        gate_conn, wait_replies, wait_punts, wait_lifts = conn, 0, 0, 0

        earlier_punts = 0
        if open_flag and key in phase.used:
            # the reopen waits for the earlier use's clears (wait_clears), not for its lifts
            wait_replies = len(model.replies.get(conn, []))
            wait_punts = len(model.punts.get(conn, []))
            phase.pending_gate.pop(key, None)
            phase.epoch_start[key] = wait_punts
            earlier_punts = wait_punts
        if key in phase.pending_gate:
            wait_lifts = max(wait_lifts, phase.pending_gate.pop(key))
        if gate is not None:
            gate_conn, wait_replies, wait_punts, wait_lifts = gate

        if beats is None:
            beats = [min(LANE_BYTES, len(data) - i) for i in range(0, len(data), LANE_BYTES)]
        assert sum(beats) == len(data) and all(1 <= b <= LANE_BYTES for b in beats)

        model.feed_packet(conn, data, open_flag)
        phase.used.add(key)
        phase.packets.append(dict(slice=slice_index, conn=conn, open=int(open_flag),
                                  gate=(gate_conn, wait_replies, wait_punts, wait_lifts),
                                  earlier_punts=earlier_punts, mark=mark, data=bytes(data),
                                  beats=list(beats)))
        return len(phase.packets) - 1

    def lift(self, slice_index: int, conn: int, code: int = CLEAR_LIFT):
        """The host clears the fence before the next packet of the connection."""
        phase = self.phase
        punt = phase.models[slice_index].lift_fence(conn)
        punt.clear = code
        key = (slice_index, conn)
        phase.lifts[key] = phase.lifts.get(key, 0) + 1
        phase.pending_gate[key] = phase.lifts[key]
        return punt

    def fenced(self, slice_index: int, conn: int) -> bool:
        state = self.phase.models[slice_index].connections.get(conn)
        return state is not None and state.fenced

    def at_line_start(self, slice_index: int, conn: int) -> bool:
        state = self.phase.models[slice_index].connections.get(conn)
        return state is None or not state.in_line()

    def stale_clears(self, share: float) -> None:
        """Give a share of the superseded punts a clear with a stale number."""
        for phase in self.phases:
            for model in phase.models:
                for conn, punts in model.punts.items():
                    start = phase.epoch_start.get((model.index, conn), 0)
                    for i in range(len(punts) - 1):
                        if punts[i].clear or i + 1 == start:
                            continue
                        if self.rng.random() < share:
                            punts[i].clear = CLEAR_STALE_NEXT

    # output
    def write(self, path: str) -> None:
        lines = ["# kvp case %s: generated by model/gen_cases.py (%s)" % (self.name, COMMAND)]
        lines.append("C %s %d" % (self.name, len(self.phases)))
        for name, value in sorted(self.settings.items()):
            lines.append("S %s %d" % (name, value))
        for key, entry in self.table.items():
            lines.append("T %d %x %d %d" % (len(key), entry.flags, len(entry.value), entry.error_beat))
            lines += chunk_lines(key)
            lines += chunk_lines(entry.value)
        for number, phase in enumerate(self.phases):
            for packet in phase.packets:
                gate = packet["gate"]
                earlier = phase.models[packet["slice"]].punts.get(packet["conn"], [])[:packet["earlier_punts"]]
                wait_clears = sum(1 for punt in earlier if punt.clear not in (CLEAR_NONE, CLEAR_CORE_RESET))
                lines.append("P %d %d %d %d %d %d %d %d %d %d %d" % (
                    number, packet["slice"], packet["conn"], packet["open"], gate[0], gate[1],
                    gate[2], gate[3], packet["mark"], wait_clears, len(packet["beats"])))
                offset = 0
                for size in packet["beats"]:
                    lines.append("%d" % size)
                    lines += chunk_lines(packet["data"][offset:offset + size])
                    offset += size
            for model in phase.models:
                for lookup in model.lookups:
                    lines.append("K %d %d %d %d %d %d %d" % (
                        number, model.index, int(lookup.hit), len(lookup.key), lookup.packet,
                        lookup.offset, int(lookup.same_packet)))
                    lines += chunk_lines(lookup.key)
                for end in model.line_ends:
                    lines.append("L %d %d %d %d %d" % (number, model.index, int(end.punt), end.packet, end.offset))
                for conn in sorted(model.replies):
                    for reply in model.replies[conn]:
                        lines.append("R %d %d %d %d %d %d" % (
                            number, model.index, conn, reply.seq, int(reply.error), len(reply.data)))
                        lines += chunk_lines(reply.data)
                for conn in sorted(model.punts):
                    for punt in model.punts[conn]:
                        if not punt.done and number + 1 == len(self.phases):
                            raise ValueError("%s: punt of slice %d connection %d never ends" % (
                                self.name, model.index, conn))
                        lines.append("U %d %d %d %d %d %d %d" % (
                            number, model.index, conn, punt.seq, punt.wait, punt.clear, len(punt.data)))
                        lines += chunk_lines(bytes(punt.data))
        lines.append("E")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def check_closed(self) -> None:
        """Every connection of the last phase ends between commands."""
        for model in self.phase.models:
            if model.open_commands():
                raise ValueError("%s: slice %d leaves connections %s inside a command" % (
                    self.name, model.index, model.open_commands()))


def encode(data: bytes) -> list[str]:
    """Bytes as text tokens: printable characters stand for themselves, '~'
    and one character for a run of 1..94 spaces, '%' and two hex digits for
    any other byte."""
    text = []
    index = 0
    while index < len(data):
        byte = data[index]
        if byte == 0x20:
            run = 1
            while run < 94 and index + run < len(data) and data[index + run] == 0x20:
                run += 1
            text.append("~" + chr(0x20 + run))
            index += run
            continue
        if 0x21 <= byte <= 0x7E and byte not in b"%~":
            text.append(chr(byte))
        else:
            text.append("%%%02x" % byte)
        index += 1
    lines = [""]
    for item in text:
        if len(lines[-1]) + len(item) > 100:
            lines.append("")
        lines[-1] += item
    return lines if data else []


def chunk_lines(data: bytes) -> list[str]:
    return encode(data)


# ----------------------------------------------------------------------------
# Stream cutting
# ----------------------------------------------------------------------------
def split_points(stream: bytes) -> list[bool]:
    """ok[i]: a packet may end before byte i of a connection's stream.

    A packet never ends with more than 128 bytes of unfinished token, or
    inside a run of spaces that opens a line.
    """
    ok = [True] * (len(stream) + 1)
    position = 0
    while position < len(stream):
        end = stream.index(b"\n", position) + 1
        line = stream[position:end]
        token = 0
        blank = True
        for offset, byte in enumerate(line):
            index = position + offset
            ok[index] = token <= CARRY_MAX and not (blank and offset > 0)
            if byte in b" \r\n":
                token = 0
            else:
                token += 1
                blank = False
        tokens = line.replace(b"\r", b" ").split()
        length = data_block_length(tokens)
        position = end
        if length is not None:
            position += length + 2
    ok[len(stream)] = True
    return ok


def cut_stream(rng, stream: bytes, low: int, high: int, full_beats: bool = False) -> list[bytes]:
    """Cuts a stream into packets of low..high bytes at legal points."""
    ok = split_points(stream)
    packets = []
    position = 0
    while position < len(stream):
        left = len(stream) - position
        if left <= high:
            packets.append(stream[position:])
            break
        for _ in range(200):
            size = rng.randint(low, high)
            if full_beats:
                size = max(LANE_BYTES, size // LANE_BYTES * LANE_BYTES)
            if ok[position + size]:
                break
        else:
            size = next(s for s in range(high, 0, -1) if ok[position + s])
        packets.append(stream[position:position + size])
        position += size
    return packets


def printable(rng, length: int, controls: bool = False) -> bytes:
    alphabet = b"abcdefghijklmnopqrstuvwxyz0123456789-_.:ABCDEFGHIJKLMNOPQRSTUVWXYZ"
    if controls:
        alphabet += b"\r\n \r\n\t"
    return bytes(rng.choice(alphabet) for _ in range(length))


def key_bytes(rng, length: int, tag: str) -> bytes:
    """A unique key: the tag, then random letters."""
    head = tag.encode()
    length = max(length, len(head))
    return head + bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz") for _ in range(length - len(head)))


def get_line(keys: list[bytes], rng=None, spaces: tuple = (1, 1)) -> bytes:
    line = b"get"
    for key in keys:
        gap = 1 if rng is None else rng.randint(*spaces)
        line += b" " * gap + key
    return line + b"\r\n"


def storage_line(command: bytes, key: bytes, data: bytes, flags: int = 0) -> bytes:
    return b"%s %s %d 0 %d\r\n" % (command, key, flags, len(data)) + data + b"\r\n"


# ----------------------------------------------------------------------------
# Power virus and key-rate streams
# ----------------------------------------------------------------------------
# A key slot of 31 bytes offers 16 / 31 = 0.516 keys per cycle at line rate,
# so the key rate can be measured above 0.5 while the slice takes 16 bytes a cycle
SLOT = 31
SLOTS_PER_LINE = 49
FIRST_LINE = 3 * SLOT + 4


def is_hit(counter: int, hits: tuple[int, int]) -> bool:
    """Key number counter hits for hits[0] of every hits[1] keys, spread evenly."""
    return hits[0] > 0 and counter * hits[0] % hits[1] < hits[0]


def virus_streams(case: Case, slice_index: int, conns: list[int], packets_per_conn: int,
                  hits: tuple[int, int], counter: list[int]) -> dict[int, bytes]:
    """Per connection: a 97-byte get line, then 49-key get lines of 1,519 bytes.

    Every key sits at the end of its own 31-byte slot, so packets of 1,536
    bytes split the stream at a place that moves from packet to packet,
    inside keys and padding alike.
    """
    rng = case.rng
    streams = {}
    for conn in conns:
        lines = []
        for line_index in range(packets_per_conn + 1):
            slots = 3 if line_index == 0 else SLOTS_PER_LINE
            line = bytearray()
            for slot in range(slots):
                length = 6 + slot % 11
                key = b"k%d_%x" % (slice_index, counter[0])
                key += b"z" * (length - len(key))
                counter[0] += 1
                if is_hit(counter[0], hits):
                    value = printable(rng, 1 + slot % 16)
                    case.entry(key, rng.randint(0, 99999), value)
                last = slot == slots - 1 and line_index > 0
                text = bytearray(b" " * SLOT)
                if slot == 0:
                    text[0:3] = b"get"
                end = SLOT - 2 if last else SLOT
                text[end - len(key):end] = key
                if last:
                    text[SLOT - 2:SLOT] = b"\r\n"
                line += text
            if line_index == 0:
                line += b"  \r\n"
                assert len(line) == FIRST_LINE
            lines.append(bytes(line))
        streams[conn] = b"".join(lines)
    return streams


def add_virus_packets(case: Case, slice_index: int, streams: dict[int, bytes]) -> int:
    conns = sorted(streams)
    count = len(streams[conns[0]]) // PACKET_MAX
    for index in range(count):
        for conn in conns:
            data = streams[conn][index * PACKET_MAX:(index + 1) * PACKET_MAX]
            case.packet(slice_index, conn, data)
    for conn in conns:
        case.packet(slice_index, conn, streams[conn][count * PACKET_MAX:])
    return count * len(conns)


# Seven hits in sixteen lookups is the largest share that the two value
# channels carry at line rate with margin: 4 x 0.516 x 7 / 16 = 0.90 beats
# per cycle on each channel. One hit in two asks for 1.03 and meets the bound.
WORKLOAD_HITS = (7, 16)
BOUND_HITS = (1, 2)


def build_workload(name: str = "workload", seed: int = 11, hits: tuple[int, int] = WORKLOAD_HITS,
                   packets_per_conn: int = 4) -> Case:
    case = Case(name, seed)
    conns = list(range(8))
    streams = {}
    counter = [0]
    for s in range(SLICES):
        counter[0] = 0
        streams[s] = virus_streams(case, s, conns, packets_per_conn, hits, counter)
    for s in range(SLICES):
        full = add_virus_packets(case, s, streams[s])
    case.settings.update(window_first=4, window_last=full - 4, keys_per_packet=PACKET_MAX // SLOT)
    case.check_closed()
    return case


def build_value_bound() -> Case:
    """The workload's traffic at one hit in two lookups, where each row's value
    channel is the bound."""
    case = build_workload("value_bound", 11, BOUND_HITS)
    # value channel busy in at least 97% of the steady cycles, and the key
    # rate that it allows, 1 / (4 x 1/2) = 0.5, met within 2%
    case.settings.update(value_busy_min_permille=970, bound_keys_permille=500, bound_margin_permille=20)
    return case


# The power virus ends every packet inside a token, a key or the get that
# opens the next line, so that each packet writes its connection's parse
# state and carried row at its end and the next packet of that connection
# reads both back. Packets are two lane beats long. At one beat the token walk
# has a single spare step in four cycles, and a slice then takes 15.7 to 15.9
# bytes per cycle. A packet holds four key ends, and one in eight holds five,
# so 33 keys in 1,024 bytes offer 0.516 keys per cycle. The packets of five
# keys are spread over the slice's packets, and a line ends behind its last
# key's padding with the next get cut by the packet end, so that a line end
# costs no step of its own. Values of 11 to 26 bytes fill one or two rows of
# the reorder buffer. With 13 to 28 bytes the reply path falls behind and the
# slices take 15.7 bytes per cycle.
VIRUS_PACKET = 128
VIRUS_CONNS = 8
VIRUS_ROUNDS = 40
VIRUS_KEYS_PER_LINE = 48
VIRUS_VALUE = (11, 26)


def virus_segments(case: Case, slice_index: int, conn: int, counter: list[int]) -> list[bytes]:
    """One connection's stream, cut into packets of two beats and a closing packet."""
    rng = case.rng

    def new_key(length: int) -> bytes:
        key = b"v%d_%x" % (slice_index, counter[0])
        key += b"z" * (length - len(key))
        counter[0] += 1
        if is_hit(counter[0], WORKLOAD_HITS):
            case.entry(key, rng.randint(0, 99999), printable(rng, rng.randint(*VIRUS_VALUE)))
        return key

    segments = []
    tail = b"get"
    tail_is_key = False
    line_keys = conn * VIRUS_KEYS_PER_LINE // VIRUS_CONNS
    for index in range(VIRUS_ROUNDS):
        text = bytearray(tail)
        spread = 1024 // VIRUS_PACKET
        ends = VIRUS_PACKET // 32 + int((index * VIRUS_CONNS + conn) % spread == spread - 1)
        inner = ends - int(tail_is_key)
        line_break = tail_is_key and ends == VIRUS_PACKET // 32 and line_keys + ends >= VIRUS_KEYS_PER_LINE
        if line_break:
            split = rng.randint(1, 2)
            straddler = b"get"
        else:
            straddler = new_key(rng.randint(6, 16))
            split = rng.randint(1, len(straddler) - 1)
        room = VIRUS_PACKET - len(text) - split - (2 if line_break else 1)
        for number in range(inner):
            size = min(rng.randint(6, 16), room // (inner - number) - 1)
            text += b" " + new_key(size)
            room -= size + 1
        line_keys += ends
        closing = b"\r\n" if line_break else b""
        text += b" " * (VIRUS_PACKET - len(text) - len(closing) - split) + closing + straddler[:split]
        assert len(text) == VIRUS_PACKET
        segments.append(bytes(text))
        tail = straddler[split:]
        tail_is_key = not line_break
        if line_break:
            line_keys = 0
    segments.append(tail + (b" " + new_key(8) if not tail_is_key else b"") + b"\r\n")
    return segments


def build_virus() -> Case:
    case = Case("virus", 18)
    counter = [0]
    streams = {}
    for s in range(SLICES):
        counter[0] = 0
        streams[s] = [virus_segments(case, s, conn, counter) for conn in range(VIRUS_CONNS)]
    for s in range(SLICES):
        for index in range(VIRUS_ROUNDS + 1):
            for conn in range(VIRUS_CONNS):
                case.packet(s, conn, streams[s][conn][index])
    full = VIRUS_ROUNDS * VIRUS_CONNS
    case.settings.update(window_first=2 * VIRUS_CONNS, window_last=full - 2 * VIRUS_CONNS)
    case.check_closed()
    return case


def build_misses() -> Case:
    case = Case("misses", 12)
    counter = [0]
    streams = {}
    for s in (3, 7):
        counter[0] = 0
        streams[(s, 0)] = virus_streams(case, s, list(range(0, 8)), 3, (0, 1), counter)
        streams[(s, 1)] = virus_streams(case, s, list(range(8, 16)), 3, BOUND_HITS, counter)
    for part in (0, 1):
        for s in (3, 7):
            full = add_virus_packets(case, s, streams[(s, part)])
    # both parts: full packets, then one short closing packet per connection
    case.settings.update(window_first=4, window_last=full - 4, part_packets=full + 8,
                         keys_per_packet=PACKET_MAX // SLOT)
    case.check_closed()
    return case


# ----------------------------------------------------------------------------
# Line rate
# ----------------------------------------------------------------------------
def build_linerate() -> Case:
    case = Case("linerate", 13)
    rng = case.rng
    per_slice_bytes = 26000
    conns = 12
    streams = {}
    for s in range(SLICES):
        for c in range(conns):
            stream = bytearray()
            while len(stream) < per_slice_bytes // conns * 13 // 10:
                keys = []
                for _ in range(rng.randint(2, 12)):
                    key = key_bytes(rng, rng.randint(6, 32), "L%d.%d." % (s, c))
                    if rng.random() < 0.25:
                        case.entry(key, rng.randint(0, 1 << 20), printable(rng, rng.randint(1, 48)))
                    keys.append(key)
                stream += get_line(keys, rng, (8, 40))
            streams[(s, c)] = bytes(stream)

    ends = {}
    for s in range(SLICES):
        pieces = {c: cut_stream(rng, streams[(s, c)], 64, PACKET_MAX, full_beats=True) for c in range(conns)}
        sent = 0
        beats = 0
        order = []
        while sent < per_slice_bytes:
            ready = [c for c in range(conns) if len(pieces[c]) > 1]
            if not ready:
                break
            c = rng.choice(ready)
            data = pieces[c].pop(0)
            order.append((c, data))
            sent += len(data)
            beats += len(data) // LANE_BYTES
        ends[s] = beats
        for c in range(conns):
            order += [(c, data) for data in pieces[c]]
        for c, data in order:
            case.packet(s, c, data)
    for s in range(SLICES):
        case.settings["last_full_beat_%d" % s] = ends[s]
    case.settings["first_beat"] = 16
    case.check_closed()
    return case


# ----------------------------------------------------------------------------
# Value fabric
# ----------------------------------------------------------------------------
def build_fabric() -> Case:
    case = Case("fabric", 14)
    rng = case.rng
    lines = {}
    for s in range(SLICES):
        head = key_bytes(rng, 20, "head%d." % s)
        error_beat = (5000 + 63) // 64 - 1 if s in (1, 6) else -1
        case.entry(head, 7 * s, printable(rng, 5000, True), error_beat)
        small = []
        for i in range(6):
            key = key_bytes(rng, 12, "sm%d.%d." % (s, i))
            case.entry(key, i, printable(rng, rng.choice((1, 63, 64, 65, 700))))
            small.append(key)
        missing = [key_bytes(rng, 10, "no%d.%d." % (s, i)) for i in range(3)]
        # On slice 0 the third line is 60 bytes, so its last word holds 12
        # bytes with the LF in lane 11. In this run that word passes the line
        # carry in a pair with the full word before it.
        if s == 0:
            missing[2] = missing[2][:7]
        lines[s] = [
            (1, get_line([head, small[0], missing[0], small[1]])),
            (2, get_line([small[2], small[3], missing[1]])),
            (3, get_line([small[4], missing[2], small[5], head])),
        ]
    for s in range(SLICES):
        for conn, line in lines[s]:
            case.packet(s, conn, line)
    case.settings.update(end_bound=3000, stall_bound=200)
    case.check_closed()
    return case


# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
def build_fence() -> Case:
    case = Case("fence", 15)
    rng = case.rng
    case.entry(b"k", 5, b"old-value")
    case.entry(b"gone", 9, b"deleted-item")
    case.entry(b"after", 1, b"fresh")
    case.entry(b"g", 0, b"hi")
    slice_index = 1
    big = printable(rng, 2000, True)

    # set, set, get with the first clear while the second set streams
    conn = 5
    case.packet(slice_index, conn, storage_line(b"set", b"k", b"hello"))
    case.packet(slice_index, conn, storage_line(b"set", b"k", big[:1400]))
    case.packet(slice_index, conn, big[1400:] + b"\r\nget k\r\n")
    punts = case.phase.models[slice_index].punts[conn]
    punts[0].clear = CLEAR_STALE_NOW
    punts[1].clear = CLEAR_STALE_NOW
    case.lift(slice_index, conn)
    case.packet(slice_index, conn, b"get k\r\n")

    # delete, get
    conn = 6
    case.packet(slice_index, conn, b"delete gone\r\nget gone\r\n")
    case.lift(slice_index, conn)
    case.packet(slice_index, conn, b"get gone\r\n")

    # a wrong number changes nothing, the right one lifts
    conn = 7
    case.packet(slice_index, conn, b"touch k 10\r\nget k\r\nget k\r\n")
    punts = case.phase.models[slice_index].punts[conn]
    punts[0].clear = CLEAR_STALE_NOW
    punts[1].clear = CLEAR_STALE_NEXT
    case.lift(slice_index, conn)
    case.packet(slice_index, conn, b"get k after\r\n")

    # other slices keep fences of their own
    for s in (0, 4, 6):
        case.packet(s, 5, b"set k 0 0 1\r\nx\r\nget k\r\n")
        case.lift(s, 5)
        case.packet(s, 5, b"get k\r\n")

    # APB reset while a clear is in flight
    conn = 8
    case.packet(slice_index, conn, b"append k 0 0 2\r\nab\r\n")
    case.lift(slice_index, conn, CLEAR_APB_RESET)
    case.packet(slice_index, conn, b"get k\r\n")

    # core reset while a clear is in flight ends the phase
    conn = 9
    case.packet(slice_index, conn, b"flush_all\r\n")
    punt = case.phase.models[slice_index].punts[conn][0]
    punt.clear = CLEAR_CORE_RESET

    # after the core reset no fence stands and numbers start at 0
    case.new_phase()
    for conn in (5, 6, 7, 8, 9):
        case.packet(slice_index, conn, b"get k gone\r\n")
    case.packet(slice_index, 9, b"set k 0 0 2\r\nzz\r\nget k\r\n")
    case.lift(slice_index, 9)
    case.packet(slice_index, 9, b"get after\r\n")

    # Clears written in the last cycles of a core reset. Each round fences a
    # connection at 0 (phase A), then the connection's first command after
    # the reset is a blank line, fenced at 0 again, and a get sent once that
    # punt has left (phase B). The clear is dropped, so the get is punted.
    case.settings["reset_sweep_phase"] = len(case.phases)
    case.settings["reset_sweep_variants"] = len(SWEEP_PLACES)
    for s, conn in SWEEP_PLACES:
        case.new_phase()
        case.packet(s, conn, b"set k 0 0 1\r\nx\r\n", open_flag=True)
        case.new_phase()
        case.packet(s, conn, b"\n")
        case.packet(s, conn, b"get after\r\n", gate=(conn, 0, 1, 0))

    # A clear of number 0 against the punt decision of a get (number 1). Both
    # phases send the same packets; in the first the decision comes first and
    # the get is punted, in the second the clear lifts first and the get is
    # looked up. The testbench holds the get back to time it.
    case.settings["race_sweep_phase"] = len(case.phases)
    case.settings["race_sweep_variants"] = len(SWEEP_PLACES)
    # the get is released 14 to 59 ns after the pclk edge whose clear ends at 30 ns
    case.settings["race_start_ps"] = 14000
    case.settings["watchdog"] = 90000
    for s, conn in SWEEP_PLACES:
        for lifted in (False, True):
            case.new_phase()
            case.packet(s, conn, b"delete k\r\n", open_flag=True)
            if lifted:
                case.lift(s, conn)
            case.packet(s, conn, b"get g\r\n", gate=(conn, 0, 1, 0))
    case.check_closed()
    return case


# slice and connection of the rounds of the fence sweeps
SWEEP_PLACES = ((3, 12), (0, 40), (5, 7), (6, 63))


# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
def build_core_reset() -> Case:
    case = Case("core_reset", 16)
    rng = case.rng
    keys = {}
    for s in range(SLICES):
        keys[s] = []
        for i in range(40):
            key = key_bytes(rng, rng.randint(4, 24), "r%d.%d." % (s, i))
            if i % 2 == 0:
                case.entry(key, i, printable(rng, rng.randint(1, 400)))
            keys[s].append(key)
    case.entry(b"after", 3, b"value-after-reset")

    # before: a long data block on slice 2 connection 9 between gets, gets elsewhere
    block = printable(rng, 3000, True)
    stream = b"set big 0 0 3000\r\n" + block + b"\r\n"
    pieces = [stream[i:i + 512] for i in range(0, len(stream), 512)]
    for s in range(SLICES):
        for line in range(12):
            case.packet(s, 3, get_line(keys[s][line % 4 * 10:(line % 4 + 1) * 10]))
            if s == 2 and line < len(pieces):
                case.packet(2, 9, pieces[line], mark=MARK_CORE_RESET if line == 3 else 0)

    # after: the same connection starts clean
    case.new_phase()
    case.packet(2, 9, b"get after big\r\nget after\r\n")
    for s in range(SLICES):
        case.packet(s, 3, get_line(keys[s][:6]) + b"version\r\n")
        case.lift(s, 3)
        case.packet(s, 3, get_line([b"after"]))
    case.check_closed()
    return case


# ----------------------------------------------------------------------------
# Random mixes
# ----------------------------------------------------------------------------
def random_commands(case: Case, s: int, c: int, count: int, hot: list[bytes]) -> list[bytes]:
    rng = case.rng
    commands = []
    for _ in range(count):
        roll = rng.random()
        if roll < 0.55:
            keys = [rng.choice(hot) if rng.random() < 0.6 else key_bytes(rng, rng.randint(1, 40), "m")
                    for _ in range(rng.randint(1, 6))]
            if rng.random() < 0.02:
                keys.insert(rng.randrange(len(keys) + 1), key_bytes(rng, rng.randint(129, 140), "o"))
            line = get_line(keys, rng, (1, 3))
            if rng.random() < 0.1:
                line = line.replace(b" ", b"\r", 1) if rng.random() < 0.5 else b"  " + line
            commands.append(line)
        elif roll < 0.72:
            data = printable(rng, rng.choice((0, 1, 5, 30, 64, 65, 200)), True)
            command = rng.choice((b"set", b"add", b"replace", b"append", b"prepend"))
            commands.append(storage_line(command, rng.choice(hot), data, rng.randint(0, 999)))
        elif roll < 0.78:
            commands.append(b"delete %s\r\n" % rng.choice(hot))
        elif roll < 0.82:
            commands.append(rng.choice((b"get\r\n", b"get   \r\n", b"\r\n", b"\n", b"  \r\n")))
        elif roll < 0.86:
            commands.append(rng.choice((b"gets a b\r\n", b"stats\r\n", b"GET x\r\n", b"incr k 1\r\n",
                                        b"set k 0 0 abc\r\n", b"set k 0 0 12345678\r\n")))
        else:
            commands.append(get_line([rng.choice(hot) for _ in range(rng.randint(1, 12))], rng, (1, 2)))
    return commands


def build_random(seed: int) -> Case:
    case = Case("random_%d" % seed, 100 + seed)
    rng = case.rng
    hot = []
    for i in range(60):
        tag = "h%d." % i
        key = key_bytes(rng, rng.randint(len(tag), 48), tag)
        if rng.random() < 0.6:
            length = rng.choice((0, 1, 3, 16, 17, 63, 64, 65, 128, 300, 1000))
            error = rng.randrange((max(length, 1) + 63) // 64) if rng.random() < 0.05 else -1
            case.entry(key, rng.randint(0, (1 << 32) - 1), printable(rng, length, True), error)
        hot.append(key)

    conns_per_slice = 6
    queues = {}
    for s in range(SLICES):
        for c in rng.sample(range(64), conns_per_slice):
            commands = random_commands(case, s, c, rng.randint(8, 20), hot)
            reopen = rng.random() < 0.3
            if reopen and rng.random() < 0.7:
                # end the old use on a punted command, so its clear is in flight at the reopen
                commands.append(b"delete %s\r\n" % rng.choice(hot))
            stream = b"".join(commands)
            queues[(s, c)] = [(piece, False) for piece in cut_stream(rng, stream, 1, 400)]
            if reopen:
                # the connection closes and its index is opened again
                stream = b"".join(random_commands(case, s, c, rng.randint(3, 8), hot))
                pieces = cut_stream(rng, stream, 1, 400)
                queues[(s, c)] += [(piece, i == 0) for i, piece in enumerate(pieces)]

    for s in range(SLICES):
        active = [key for key in queues if key[0] == s]
        while active:
            key = rng.choice(active)
            c = key[1]
            data, open_flag = queues[key].pop(0)
            if not queues[key]:
                active.remove(key)
            # the host always ends the old use's last command before a reopen
            if case.fenced(s, c) and case.at_line_start(s, c) and (open_flag or rng.random() < 0.5):
                case.lift(s, c)
            case.packet(s, c, data, open_flag=open_flag)
        for c in sorted({k[1] for k in queues if k[0] == s}):
            if case.fenced(s, c) and rng.random() < 0.5:
                case.lift(s, c)
    case.stale_clears(0.3)
    case.check_closed()
    return case


# ----------------------------------------------------------------------------
# APB reset
# ----------------------------------------------------------------------------
def build_apb_reset() -> Case:
    case = build_random(7)
    case.name = "apb_reset"
    return case


# ----------------------------------------------------------------------------
# Edge cases
# ----------------------------------------------------------------------------
def build_edge() -> Case:
    case = Case("edge", 17)
    rng = case.rng
    key128 = key_bytes(rng, 128, "max.")
    key129 = key_bytes(rng, 129, "over.")
    case.entry(b"a", 0, b"A")
    case.entry(b"bb", 4294967295, b"")
    case.entry(b"key16_0123456789", 16, b"sixteen-byte-key")
    case.entry(b"key17_0123456789x", 17, b"seventeen")
    case.entry(key128, 128, b"largest key")
    case.entry(b"crlf", 2, b"line one\r\nline two\r\n\r\n")
    case.entry(b"v64", 64, printable(rng, 64))
    case.entry(b"v65", 65, printable(rng, 65))
    case.entry(b"bad", 1, printable(rng, 150), 1)
    case.entry(b"bad1", 1, printable(rng, 10), 0)
    case.entry(b"long1", 11, printable(rng, 2600, True))
    case.entry(b"huge", 12, printable(rng, 6000, True))
    many = [key_bytes(rng, 10, "n%d." % i) for i in range(40)]
    for key in many[::3]:
        case.entry(key, 3, printable(rng, 20))
    # 15,000 bytes has 7 at bit 11 and up, so its length's decimal conversion
    # adds three to a digit of seven in the stage of bits 11 and 10
    case.entry(b"vast", 13, printable(rng, 15000, True))
    for key in leading_keys():
        case.entry(key, 0, b"hi")
    whole_lines, cut_lines = cut_key_lines()
    for number, key in enumerate(dict.fromkeys(line_key(item) for item in whole_lines + cut_lines)):
        # a short key could equal one of another section and turn its miss into a hit
        if number % 3 == 0 and len(key) >= 16 and key not in case.table:
            case.entry(key, number, b"v%d" % number)

    s = 0
    # a get line cut at every byte, one connection per cut point
    line = b"get a key16_0123456789 bb\r\n"
    for cut in range(1, len(line)):
        case.packet(s, cut, line[:cut])
    for cut in range(1, len(line)):
        case.packet(s, cut, line[cut:])

    # the same line over partial beats of one packet
    case.packet(1, 1, line * 3, beats=[1, 2, 3, 5, 8, 13, 21, 28])
    case.packet(1, 2, b"get v64 v65 key17_0123456789x a\r\n" * 4,
                beats=[64, 7, 40, 1, 1, 1, 18])

    # data blocks holding CR and LF, and lengths that are not data
    s = 2
    case.packet(s, 1, storage_line(b"set", b"x", b"a\r\nb\nc\r\n\r\n") + b"get a\r\n")
    case.packet(s, 2, storage_line(b"cas", b"x", b"\n\n\n") [:-2] + b"ZZ" + b"get a\r\n")
    case.packet(s, 3, b"set x 0 0 0\r\n\r\nset y 1 2\r\nset z 0 0 abc\r\n")
    case.packet(s, 4, b"set z 0 0 12345678\r\nset q 0 0 1048577\r\nprepend w 0 0 007\r\n1234567\r\n")
    case.packet(s, 5, b"set x 0 0 5\r\n" + b"\r\n\r\n\n" + b"\r\n")
    case.packet(s, 6, b"set x\r0\r0\r3\r\nget\r\n\r\n")

    # long lines
    s = 3
    case.packet(s, 1, get_line(many, rng, (1, 9)))
    case.packet(s, 2, b"set " + b"K" * 100 + b" 0 0 4 " + b" " * 300 + b"\r\nwxyz\r\n")
    case.packet(s, 3, b"unknown_command " + printable(rng, 1200).replace(b"\n", b"x") + b"\n")

    # unknown commands, empty and blank lines, get with no key
    s = 4
    case.packet(s, 1, b"get\r\nget   \r\n  get a\r\nget a\rbb\r\nget\r a\r\n")
    case.packet(s, 2, b"get\n")
    case.packet(s, 4, b"gets a\r\nGET a\r\nget\r\n\r\n\n   \r\nfoo\r\n")
    case.packet(s, 3, b"  delete a\r\nget a\r\n")

    # the largest key, and one byte more
    s = 5
    case.packet(s, 1, get_line([key128, b"a"]))
    case.packet(s, 2, get_line([b"a", key129, b"bb"]))
    case.packet(s, 3, get_line([key129]))
    case.packet(s, 4, b"get a " + key128[:70])
    case.packet(s, 4, key128[70:] + b" " + key129[:100])
    case.packet(s, 4, key129[100:] + b" a\r\nget bb\r\n")
    case.packet(s, 5, get_line([key129[:128] + b"Q"]))

    # value errors on the first and on a later beat
    s = 6
    case.packet(s, 1, get_line([b"bad", b"a"]))
    case.packet(s, 2, get_line([b"a", b"bad1"]) + get_line([b"a"]))
    case.packet(s, 3, get_line([b"crlf", b"bb", b"zero"]))

    # open flag: carried bytes, numbers and the fence start again
    s = 7
    case.packet(s, 1, b"get a\r\nge")
    case.packet(s, 1, b"t a\r\nset a 0 0 1\r\nz\r\n", open_flag=True)
    case.packet(s, 1, b"get a\r\n   ")
    case.packet(s, 1, b"get a\r\n", open_flag=True)
    case.packet(s, 2, b"delete a\r\nget a")
    case.packet(s, 2, b"\r\nget bb\r\n")
    case.packet(s, 2, b"get bb\r\n", open_flag=True)

    # a punted write waits for the earlier get's long value, with egress blocked;
    # the value is longer than the reorder buffer, so its last beat waits for egress
    s = 1
    case.packet(s, 5, get_line([b"huge", b"a"]), mark=MARK_EGRESS_BLOCK)
    case.packet(s, 6, storage_line(b"set", b"huge", b"new"))

    # an unfinished get line and another connection's long value
    s = 6
    case.packet(s, 10, b"get a bb crlf")
    case.packet(s, 11, get_line([b"long1", b"a"]))
    replies_before = 1
    case.packet(s, 10, b" a\r\n", gate=(11, replies_before, 0, 0))

    # the largest key, one byte more and the longest value on every slice
    for s in range(SLICES):
        if s != 5:
            case.packet(s, 40, get_line([key128, b"a"]))
            case.packet(s, 41, get_line([b"a", key129, b"bb"]))
            case.packet(s, 42, b"get a " + key128[:70])
            case.packet(s, 42, key128[70:] + b" " + key129[:100])
            case.packet(s, 42, key129[100:] + b" a\r\nget bb\r\n")
        case.packet(s, 45, get_line([b"vast", b"a"]))
        # a clean reply after one with a value error, on one connection
        case.packet(s, 13, b"get bad a\r\nget a\r\nget bb\r\n")

    # values, some with errors, that arrive while egress is blocked, more
    # than the egress lane holds, so that their completions wait several deep
    # for the reply walk
    case.packet(3, 14, get_line(([b"v64"] * 3 + [b"bad"] + [b"v64"] * 4) * 5), mark=MARK_EGRESS_BLOCK)

    # Gets of one key each behind a value longer than the reorder buffer, with
    # egress blocked. The short values then complete one every two cycles
    # while the reply walk passes a miss and an END for each, so completions
    # stand four deep behind the walk, the fourth a value with an error.
    lines = [b"huge", b"miss0", b"miss1", b"miss2", b"a", b"a", b"a", b"miss3", b"bad1", b"a"]
    case.packet(0, 46, b"".join(get_line([key]) for key in lines), mark=MARK_EGRESS_BLOCK)

    # isolated keys for the lookup latency, in a phase of their own
    case.new_phase()
    case.settings["latency_phase"] = len(case.phases) - 1
    add_latency_section(case)

    # punted storage commands on every slice, more than the punt port carries
    case.new_phase()
    case.settings["punt_phase"] = len(case.phases) - 1
    case.settings["punt_share_min_permille"] = 400
    add_punt_section(case)

    # keys within one packet, then the same lengths cut by a packet end
    case.settings["cut_reference_phase"] = len(case.phases)
    case.settings["cut_phase"] = len(case.phases) + 1
    case.settings["cut_packet_gap"] = 40
    case.settings["cut_beat_gap"] = 3
    add_cut_key_section(case, whole_lines, cut_lines)

    # lines behind long runs of separators, each phase after a core reset
    case.settings["leading_first_phase"] = len(case.phases)
    add_leading_section(case)
    case.check_closed()
    return case


def add_punt_section(case: Case) -> None:
    """Two connections per slice punt 12,000 bytes of storage commands.

    A slice punts about 11.5 bytes per cycle and a row's lane carries 32, so
    both rows' lanes are full and the punt port, one beat a cycle for both,
    must alternate between them. The packets of the two connections
    interleave and end inside data blocks.
    """
    rng = case.rng
    for s in range(SLICES):
        pieces = {}
        for conn in (56, 57):
            stream = b"".join(storage_line(b"set", b"p%d.%d.%d" % (s, conn, i), printable(rng, 3000, True), i)
                              for i in range(2))
            pieces[conn] = cut_stream(rng, stream, 100, 700)
        while pieces[56] or pieces[57]:
            for conn in (56, 57):
                if pieces[conn]:
                    case.packet(s, conn, pieces[conn].pop(0))


# ----------------------------------------------------------------------------
# Leading separators
# ----------------------------------------------------------------------------
LEADING_CUT_KEY_LENGTHS = (1, 2, 5, 16, 17, 20, 33, 64)


def leading_cut_key(number: int) -> bytes:
    length = LEADING_CUT_KEY_LENGTHS[number % len(LEADING_CUT_KEY_LENGTHS)]
    return (b"c%d-" % number + b"abcdefghijklmnopqrstuvwxyz" * 3)[:max(length, 4)]


def leading_keys() -> list[bytes]:
    """Keys of the leading-separator section, each a hit of two bytes."""
    keys = [b"q0", b"q3", b"K" + b"0123456789abcdefghi"]
    keys += [leading_cut_key(number) for number in range(129, 201)]
    return keys


def separator_run(number: int, length: int) -> bytes:
    """Spaces, CRs, or both mixed, by the case number."""
    if number % 3 == 0:
        return b" " * length
    if number % 3 == 1:
        return b"\r" * length
    return bytes(b" \r"[(i * 7 + number) % 3 % 2] for i in range(length))


def add_leading_section(case: Case) -> None:
    """Lines whose first token follows more than 128 bytes of separators.

    Nothing limits the separators ahead of a line's first token (Interface
    specification, sections 3.1 and 3.3), and a cut inside them is an
    ordinary packet end. Every phase starts after a core reset, so each
    connection is fresh. A phase holds at most one case per slice, so the
    testbench can tell the cases of a phase apart by slice.
    """
    key20 = b"K" + b"0123456789abcdefghi"

    # the five inputs of the fault report, on slice 2 connection 0
    report = [
        [b" " * 144 + b"get q0\r\n"],
        [b"\r" * 144 + b"delete k\r\n"],
        [b" " * 160 + b"get q3\r\n"],
        [b" " * 160 + b"set k 0 0 9\r\nget zzz\r\n\r\n"],
        [b" " * 131, b" " * 5 + b"get " + key20 + b"\r\n"],
    ]
    for packets in report:
        case.new_phase()
        for data in packets:
            case.packet(2, 0, data)

    # a cut after 129 to 200 separators, then a get or a punted command and a
    # second command for the sequence numbers
    cases = []
    for number in range(129, 201):
        key = leading_cut_key(number)
        run = separator_run(number, number + number * 7 % 6)
        kind = number % 4
        if kind == 0:
            line = b"get " + key + b"\r\ndelete z\r\n"
        elif kind == 1:
            line = b"get " + key + b" q0\r\nget q3\r\n"
        elif kind == 2:
            line = b"set " + key + b" 0 0 3\r\na\r\n\r\nget q0\r\n"
        else:
            line = b"delete " + key + b"\r\nget q0\r\n"
        cases.append([run[:number], run[number:] + line])

    # CR and LF mixes: short blank lines, runs between lines, more than two packets
    mix = separator_run(2, 200)
    cases.append([b"\r\n" + mix[:150] + b"get q0\r\n"])
    cases.append([b"get q0\r\n" + mix[:140] + b"get q3\r\n"])
    cases.append([b"get q0\r\n" + mix[:170], mix[170:] + b"delete k\r\n"])
    cases.append([b" \r\n\r\n" + mix[:130] + b"set k 0 0 2\r\nab\r\n"])
    cases.append([b"\r" * 129 + b"get q0\r\n" + b" " * 128 + b"get q3\r\n"])
    cases.append([mix[:64], mix[64:128], mix[128:190] + b"get   " + key20 + b"\r\n"])
    cases.append([mix[:150] + b"set k 0 0 5\r\n  \r\n \r\n" + mix[:135] + b"get q0\r\n"])
    cases.append([b"\n" + b" " * 200 + b"\r" + b"get q3\r\n"])

    for index, packets in enumerate(cases):
        if index % SLICES == 0:
            case.new_phase()
        for data in packets:
            case.packet(index % SLICES, 20 + index // SLICES, data)


def latency_key(rng, length: int) -> bytes:
    return bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz") for _ in range(length))


def isolated_line(key: bytes, end: int) -> bytes:
    """A get line whose key ends at byte end of the packet."""
    start = end - len(key) + 1
    assert start >= 4
    return b"get" + b" " * (start - 3) + key + b"\r\n"


def add_latency_section(case: Case) -> None:
    """Keys that meet an idle parser, each sent after the reply before it.

    Word lanes assume full beats, so byte b of a packet sits in lane b % 16.
    """
    rng = case.rng
    items = []
    for length in (1, 8, 16, 17, 32, 33):
        lane0 = 16 * ((length + 3 + 15) // 16)
        lane15 = 16 * ((length + 3 - 15 + 15) // 16) + 15
        across = 16 * ((length + 15) // 16) + 3 if length > 4 else 7
        for end in (lane0, lane15, across):
            items.append([isolated_line(latency_key(rng, length), end)])

    # CR at lane 15 and LF at lane 0 of the next word
    items.append([isolated_line(latency_key(rng, 6), 14)])
    items.append([isolated_line(latency_key(rng, 17), 30)])

    # a key at the start of a packet, the get token in the packet before
    items.append([b"get ", latency_key(rng, 8) + b"\r\n"])
    items.append([b"get  ", latency_key(rng, 16) + b"\r\n"])

    # the get token carried from the packet before
    items.append([b"ge", b"t " + latency_key(rng, 8) + b"\r\n"])
    items.append([b"get", b"    " + latency_key(rng, 17) + b"\r\n"])

    # a key token carried from the packet before, then a second key
    items.append([b"get " + latency_key(rng, 5), latency_key(rng, 3) + b" " + latency_key(rng, 9) + b"\r\n"])
    items.append([b"get " + latency_key(rng, 20), b" " + latency_key(rng, 17) + b"\r\n"])

    main = 48
    helper = 49
    for index, item in enumerate(items):
        s = index % SLICES
        model = case.phase.models[s]

        def replies(conn):
            return len(model.replies.get(conn, []))

        case.packet(s, main, item[0], gate=(main, replies(main), 0, 0))
        if len(item) > 1:
            # another connection's punted line lets the parser go idle between the two packets
            case.packet(s, helper, b"version\r\n")
            punts = len(model.punts[helper])
            case.packet(s, main, item[1], gate=(helper, 0, punts, 0))


# ----------------------------------------------------------------------------
# Keys cut by a packet end
# ----------------------------------------------------------------------------
CUT_KEY_LENGTHS = (1, 16, 17, 20, 32, 33, 40, 48, 64, 100, 128)


def cut_key_lines() -> tuple[list[list[bytes]], list[list[bytes]]]:
    """Get lines of one key, as lists of packets.

    Each length comes within one packet at 16 start positions across a word,
    and cut by a packet end after "get ", after every byte of the key and
    between CR and LF. The section draws from its own generator, so the rest
    of the edge case does not move with it.
    """
    rng = random.Random(8)
    whole = []
    cut = []
    for length in CUT_KEY_LENGTHS:
        for start in range(4, 20):
            whole.append([b"get" + b" " * (start - 3) + latency_key(rng, length) + b"\r\n"])
        for point in range(length + 2):
            line = get_line([latency_key(rng, length)])
            cut.append([line[:4 + point], line[4 + point:]])
    return whole, cut


def line_key(packets: list[bytes]) -> bytes:
    return b"".join(packets).split()[1]


def add_cut_key_section(case: Case, whole: list[list[bytes]], cut: list[list[bytes]]) -> None:
    """The packet that ends each key goes to an idle slice.

    That packet waits for the reply of the slice's line before, while the
    other packet of a cut line may go earlier. The lines are dealt to the
    eight slices in turn, so each length from 16 bytes runs in every column.
    The testbench spaces the packets of a slice and the beats of a packet,
    and times each key at the ports.
    """
    for items, conns in ((whole, (50, 51, 52, 53)), (cut, (58, 59, 60, 61, 62, 63))):
        case.new_phase()
        previous = {}
        for index, item in enumerate(items):
            s = index % SLICES
            model = case.phase.models[s]
            conn = conns[index // SLICES % len(conns)]
            ending = 0 if item[0].endswith(b"\r") else len(item) - 1
            for number, data in enumerate(item):
                gate = None
                if number == ending and s in previous:
                    gate = (previous[s], len(model.replies.get(previous[s], [])), 0, 0)
                case.packet(s, conn, data, gate=gate)
            previous[s] = conn


BUILDERS = {
    "workload": build_workload,
    "value_bound": build_value_bound,
    "virus": build_virus,
    "linerate": build_linerate,
    "fabric": build_fabric,
    "misses": build_misses,
    "fence": build_fence,
    "core_reset": build_core_reset,
    "apb_reset": build_apb_reset,
    "edge": build_edge,
    "random_1": lambda: build_random(1),
    "random_2": lambda: build_random(2),
}


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*", default=sorted(BUILDERS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names:
        case = BUILDERS[name]()
        path = os.path.join(args.out, name + ".txt")
        case.write(path)
        print("%-12s %8d bytes" % (name, os.path.getsize(path)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
