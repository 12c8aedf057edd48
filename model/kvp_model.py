# ----------------------------------------------------------------------------
# kvp_model.py  Reference model of the Ballast-KVP engine
# ----------------------------------------------------------------------------
"""The model has no notion of cycles, so a fence lifts only where the caller
says that a clear has landed (SliceModel.lift_fence)."""

from __future__ import annotations

from dataclasses import dataclass, field

SEPARATORS = b" \r\n"
LF = 0x0A
KEY_MAX_BYTES = 128
BLANK_LINE_MAX_BYTES = 128
DATA_MAX_BYTES = 1048576
DATA_MAX_DIGITS = 7
SEQ_MODULUS = 1 << 16
STORAGE_COMMANDS = {b"set", b"add", b"replace", b"append", b"prepend", b"cas"}
CLIENT_ERROR = b"CLIENT_ERROR bad command line format\r\n"


# ----------------------------------------------------------------------------
# Table and results
# ----------------------------------------------------------------------------
@dataclass
class Entry:
    flags: int
    value: bytes
    error_beat: int = -1

    @property
    def beats(self) -> int:
        return (max(len(self.value), 1) + 63) // 64


@dataclass
class Reply:
    conn: int
    seq: int
    data: bytes
    error: bool


@dataclass
class Punt:
    conn: int
    seq: int
    data: bytearray
    wait: int
    clear: int = 0
    done: bool = False


@dataclass
class Lookup:
    conn: int
    key: bytes
    hit: bool
    packet: int = -1
    offset: int = -1
    same_packet: bool = False


@dataclass
class LineEnd:
    punt: bool
    packet: int
    offset: int


def value_block(key: bytes, entry: Entry) -> bytes:
    header = b"VALUE %s %d %d\r\n" % (key, entry.flags, len(entry.value))
    return header + entry.value + b"\r\n"


def data_block_length(tokens: list[bytes]) -> int | None:
    """Length N of the data block that follows a storage line, or None."""
    if len(tokens) < 5 or tokens[0] not in STORAGE_COMMANDS:
        return None
    digits = tokens[4]
    if not 1 <= len(digits) <= DATA_MAX_DIGITS or not digits.isdigit():
        return None
    length = int(digits)
    if length > DATA_MAX_BYTES:
        return None
    return length


# ----------------------------------------------------------------------------
# Connection parse state
# ----------------------------------------------------------------------------
@dataclass
class Connection:
    seq: int = 0
    fence: Punt | None = None
    line: bytearray = field(default_factory=bytearray)
    line_keys: int = 0
    token: bytearray = field(default_factory=bytearray)
    token_start: int = -1
    token_end: tuple = (-1, -1)
    first_token_start: int = -1
    tokens: list = field(default_factory=list)
    kind: str | None = None
    keys: list = field(default_factory=list)
    overlong: bool = False
    punt: Punt | None = None
    data_left: int = 0

    @property
    def fenced(self) -> bool:
        return self.fence is not None

    def in_line(self) -> bool:
        return self.data_left > 0 or len(self.line) > 0

    def next_seq(self) -> int:
        seq = self.seq
        self.seq = (self.seq + 1) % SEQ_MODULUS
        return seq


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
class SliceModel:
    def __init__(self, index: int, table: dict[bytes, Entry]):
        self.index = index
        self.table = table
        self.connections: dict[int, Connection] = {}
        self.replies: dict[int, list[Reply]] = {}
        self.punts: dict[int, list[Punt]] = {}
        self.lookups: list[Lookup] = []
        self.line_ends: list[LineEnd] = []
        self.packet_count = 0
        self.offset = 0

    def connection(self, conn: int) -> Connection:
        if conn not in self.connections:
            self.connections[conn] = Connection()
        return self.connections[conn]

    # packets
    def feed_packet(self, conn: int, data: bytes, open_flag: bool = False) -> None:
        if open_flag:
            self.connections[conn] = Connection()
        state = self.connection(conn)
        for offset, byte in enumerate(data):
            self.offset = offset
            self._feed_byte(conn, state, byte)
        self.packet_count += 1

    def lift_fence(self, conn: int) -> Punt:
        """A clear with the recorded sequence number lands; returns that punt."""
        state = self.connection(conn)
        if state.fence is None:
            raise ValueError("no fence stands on connection %d" % conn)
        if state.in_line():
            raise ValueError("connection %d is inside a command" % conn)
        punt = state.fence
        state.fence = None
        return punt

    # bytes
    def _feed_byte(self, conn: int, state: Connection, byte: int) -> None:
        if state.data_left > 0:
            state.punt.data.append(byte)
            state.data_left -= 1
            if state.data_left == 0:
                self.line_ends.append(LineEnd(True, self.packet_count, self.offset))
                self._close_punt(conn, state)
            return

        if not state.line:
            state.line_keys = len(self.lookups)
        state.line.append(byte)
        if byte in SEPARATORS:
            if state.token_start >= 0:
                self._end_token(conn, state)
            if byte == LF:
                self._end_line(conn, state)
            return

        if state.token_start < 0:
            state.token_start = len(state.line) - 1
            if state.first_token_start < 0:
                state.first_token_start = state.token_start
        state.token.append(byte)
        state.token_end = (self.packet_count, self.offset)

    def _end_token(self, conn: int, state: Connection) -> None:
        token = bytes(state.token)
        state.tokens.append(token)
        state.token = bytearray()
        state.token_start = -1

        if len(state.tokens) == 1:
            if token == b"get" and not state.fenced:
                state.kind = "get"
            else:
                state.kind = "punt"
            return

        if state.kind != "get" or state.overlong:
            return
        if len(token) > KEY_MAX_BYTES:
            state.overlong = True
            return
        entry = self.table.get(token)
        packet, offset = state.token_end
        self.lookups.append(Lookup(conn, token, entry is not None, packet, offset,
                                   packet == self.packet_count))
        state.keys.append(token)

    def _end_line(self, conn: int, state: Connection) -> None:
        seq = state.next_seq()
        if state.kind == "get":
            self.line_ends.append(LineEnd(False, self.packet_count, self.offset))
            self._reply(conn, state, seq)
        else:
            start = max(state.first_token_start, 0)
            # a line of separators alone past the carry keeps its LF only
            if state.first_token_start < 0 and len(state.line) > BLANK_LINE_MAX_BYTES + 1:
                start = len(state.line) - 1
            punt = Punt(conn, seq, bytearray(state.line[start:]), state.line_keys)
            self.punts.setdefault(conn, []).append(punt)
            state.fence = punt
            state.punt = punt
            length = data_block_length(state.tokens)
            if length is None:
                self.line_ends.append(LineEnd(True, self.packet_count, self.offset))
                self._close_punt(conn, state)
            else:
                state.data_left = length + 2

        state.line = bytearray()
        state.tokens = []
        state.token = bytearray()
        state.token_start = -1
        state.first_token_start = -1
        state.kind = None
        state.keys = []
        state.overlong = False

    def _close_punt(self, conn: int, state: Connection) -> None:
        state.punt.done = True
        state.punt = None
        state.data_left = 0

    def _reply(self, conn: int, state: Connection, seq: int) -> None:
        if not state.keys and not state.overlong:
            reply = Reply(conn, seq, b"ERROR\r\n", False)
            self.replies.setdefault(conn, []).append(reply)
            return

        body = bytearray()
        error = False
        for key in state.keys:
            entry = self.table.get(key)
            if entry is None:
                continue
            body += value_block(key, entry)
            error = error or entry.error_beat >= 0
        body += CLIENT_ERROR if state.overlong else b"END\r\n"
        self.replies.setdefault(conn, []).append(Reply(conn, seq, bytes(body), error))

    # summary
    def open_commands(self) -> list[int]:
        """Connections that stop inside a line or a data block."""
        return sorted(c for c, s in self.connections.items() if s.in_line())
