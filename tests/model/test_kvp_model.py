# ----------------------------------------------------------------------------
# test_kvp_model.py  Unit tests of the reference model
# ----------------------------------------------------------------------------
import os
import random
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import gen_cases  # noqa: E402
from kvp_model import CLIENT_ERROR, Entry, SliceModel  # noqa: E402

TABLE = {
    b"a": Entry(0, b"A"),
    b"bb": Entry(4294967295, b""),
    b"crlf": Entry(2, b"x\r\ny\n"),
    b"bad": Entry(1, b"q" * 100, 1),
    b"k" * 128: Entry(128, b"max"),
}


def run(packets, table=TABLE):
    model = SliceModel(0, table)
    for conn, data, *rest in packets:
        model.feed_packet(conn, data, bool(rest and rest[0]))
    return model


def replies(model, conn=1):
    return [(r.seq, r.data, r.error) for r in model.replies.get(conn, [])]


def punts(model, conn=1):
    return [(p.seq, bytes(p.data)) for p in model.punts.get(conn, [])]


# ----------------------------------------------------------------------------
# Get replies
# ----------------------------------------------------------------------------
def test_get_hits_and_misses():
    model = run([(1, b"get a zz bb\r\n")])
    assert replies(model) == [(0, b"VALUE a 0 1\r\nA\r\nVALUE bb 4294967295 0\r\n\r\nEND\r\n", False)]
    assert [(l.key, l.hit) for l in model.lookups] == [(b"a", True), (b"zz", False), (b"bb", True)]


def test_all_misses_give_end_only():
    assert replies(run([(1, b"get x y\r\n")])) == [(0, b"END\r\n", False)]


def test_get_without_key_is_error():
    model = run([(1, b"get\r\n"), (1, b"get   \r\n"), (1, b"get\n")])
    assert replies(model) == [(0, b"ERROR\r\n", False), (1, b"ERROR\r\n", False), (2, b"ERROR\r\n", False)]
    assert model.lookups == []


def test_separators_runs_and_carriage_returns():
    model = run([(1, b"  get\ra \r\r bb\r\r\n")])
    assert [l.key for l in model.lookups] == [b"a", b"bb"]
    assert replies(model)[0][1].endswith(b"END\r\n")


def test_value_holding_cr_and_lf():
    model = run([(1, b"get crlf\r\n")])
    assert replies(model) == [(0, b"VALUE crlf 2 5\r\nx\r\ny\n\r\nEND\r\n", False)]


def test_largest_key_and_one_more():
    big = b"k" * 128
    model = run([(1, get_line([big, b"a"])), (2, get_line([b"a", b"k" * 129, b"bb"])), (3, get_line([b"k" * 129]))])
    assert replies(model, 1)[0][1] == b"VALUE %s 128 3\r\nmax\r\nVALUE a 0 1\r\nA\r\nEND\r\n" % big
    assert replies(model, 2) == [(0, b"VALUE a 0 1\r\nA\r\n" + CLIENT_ERROR, False)]
    assert replies(model, 3) == [(0, CLIENT_ERROR, False)]
    assert [l.key for l in model.lookups] == [big, b"a", b"a"]


def test_value_error_marks_reply():
    model = run([(1, b"get a bad\r\nget a\r\n")])
    assert [r[2] for r in replies(model)] == [True, False]


def get_line(keys):
    return gen_cases.get_line(keys)


# ----------------------------------------------------------------------------
# Punts and data blocks
# ----------------------------------------------------------------------------
def test_storage_command_with_data_block_holding_line_ends():
    block = b"a\r\nget a\r\n\n"
    model = run([(1, b"set k 0 0 %d\r\n" % len(block) + block + b"\r\nget a\r\n")])
    assert punts(model) == [(0, b"set k 0 0 11\r\n" + block + b"\r\n"), (1, b"get a\r\n")]
    assert model.lookups == []


def test_data_block_need_not_end_in_crlf():
    model = run([(1, b"cas k 0 0 3 77\r\nabcde"), (1, b"get a\r\n")])
    assert punts(model)[0] == (0, b"cas k 0 0 3 77\r\nabcde")


@pytest.mark.parametrize("line, block", [
    (b"set k 0 0 0\r\n", 2),
    (b"add k 0 0 007\r\n", 9),
    (b"set k 0 0 1048576\r\n", 1048578),
    (b"set k 0 0 1048577\r\n", 0),
    (b"set k 0 0 12345678\r\n", 0),
    (b"set k 0 0 abc\r\n", 0),
    (b"set k 0 0\r\n", 0),
    (b"delete k 0 0 5\r\n", 0),
    (b"SET k 0 0 5\r\n", 0),
    (b"set\rk\r0\r0\r4\r\n", 6),
])
def test_data_block_length_rules(line, block):
    data = line + b"x" * block
    model = run([(1, data[i:i + 1500]) for i in range(0, len(data), 1500)])
    assert punts(model) == [(0, data)]
    assert model.connections[1].data_left == 0


def test_other_first_tokens_are_punted_from_first_token():
    model = run([(1, b"  gets a\r\nGET a\r\n\r\n\n  \r\n")])
    assert punts(model) == [(0, b"gets a\r\n"), (1, b"GET a\r\n"), (2, b"\r\n"), (3, b"\n"), (4, b"  \r\n")]


def test_punt_waits_for_earlier_keys_of_the_slice():
    model = run([(1, b"get a b c\r\n"), (2, b"delete a\r\n"), (1, b"get a\r\n")])
    assert model.punts[2][0].wait == 3


# ----------------------------------------------------------------------------
# Fences, numbers and the open flag
# ----------------------------------------------------------------------------
def test_fence_punts_gets_until_lifted():
    model = run([(1, b"delete a\r\nget a\r\n")])
    assert punts(model) == [(0, b"delete a\r\n"), (1, b"get a\r\n")]
    lifted = model.lift_fence(1)
    assert lifted.seq == 1
    model.feed_packet(1, b"get a\r\n")
    assert replies(model) == [(2, b"VALUE a 0 1\r\nA\r\nEND\r\n", False)]


def test_fence_is_per_connection():
    model = run([(1, b"delete a\r\n"), (2, b"get a\r\n")])
    assert replies(model, 2)[0][0] == 0


def test_lift_inside_a_command_is_refused():
    model = run([(1, b"delete a\r\nget a")])
    with pytest.raises(ValueError):
        model.lift_fence(1)


def test_sequence_numbers_wrap():
    model = SliceModel(0, TABLE)
    model.connection(1).seq = 65535
    model.feed_packet(1, b"get a\r\nget a\r\n")
    assert [r[0] for r in replies(model)] == [65535, 0]


def test_open_flag_clears_carry_number_and_fence():
    model = run([(1, b"flush_all\r\nge"), (1, b"t a\r\n", True)])
    assert punts(model) == [(0, b"flush_all\r\n"), (0, b"t a\r\n")]
    model.feed_packet(1, b"get a\r\n", True)
    assert replies(model) == [(0, b"VALUE a 0 1\r\nA\r\nEND\r\n", False)]


# ----------------------------------------------------------------------------
# Packet boundaries
# ----------------------------------------------------------------------------
STREAM = (b"get a bb crlf zz\r\nset k 0 0 6\r\nab\r\ncd\r\n  get\ra\r\nget\r\n"
          b"get " + b"k" * 128 + b" a\r\nget " + b"k" * 129 + b" a\r\n\r\nstats\r\n")


def outcome(model):
    return replies(model), punts(model), [l.key for l in model.lookups]


def test_every_split_point_gives_the_same_outcome():
    whole = outcome(run([(1, STREAM)]))
    ok = gen_cases.split_points(STREAM)
    tried = 0
    for cut in range(1, len(STREAM)):
        if ok[cut]:
            assert outcome(run([(1, STREAM[:cut]), (1, STREAM[cut:])])) == whole, cut
            tried += 1
    assert tried > len(STREAM) // 2


def test_random_cuts_with_other_connections_between():
    rng = random.Random(5)
    whole = outcome(run([(1, STREAM)]))
    for _ in range(50):
        pieces = gen_cases.cut_stream(rng, STREAM, 1, 40)
        packets = []
        for piece in pieces:
            packets += [(1, piece), (2, b"get zz\r\n")]
        model = run(packets)
        assert outcome(model)[:2] == whole[:2]
        assert [l.key for l in model.lookups if l.conn == 1] == whole[2]


def test_split_points_refuse_long_carry_and_leading_blanks():
    stream = b"get " + b"k" * 129 + b"\r\n  \r\n  get a\r\n"
    ok = gen_cases.split_points(stream)
    assert ok[4 + 128] and not ok[4 + 129]
    blank = stream.index(b"  \r\n")
    assert not ok[blank + 1] and not ok[blank + 2]
    assert ok[len(stream)]


def test_key_split_across_packets_is_looked_up_once_after_the_other_connection():
    model = run([(1, b"get aa"), (2, b"get bb\r\n"), (1, b"a\r\n")])
    assert [(l.conn, l.key) for l in model.lookups] == [(2, b"bb"), (1, b"aaa")]
    assert [(l.packet, l.offset, l.same_packet) for l in model.lookups] == [(1, 5, True), (2, 0, True)]


def test_key_ended_by_the_next_packet_is_marked():
    model = run([(1, b"get aa"), (1, b" bb\r\n")])
    assert [(l.packet, l.offset, l.same_packet) for l in model.lookups] == [(0, 5, False), (1, 2, True)]


def test_line_ends_mark_get_lines_and_the_ends_of_punted_commands():
    model = run([(1, b"get a\r\nset x 0 0 3\r\nab"), (2, b"version\r\n"), (1, b"c\r\n")])
    assert [(e.punt, e.packet, e.offset) for e in model.line_ends] == [(False, 0, 6), (True, 1, 8), (True, 2, 2)]


def test_reopen_waits_for_the_clears_of_the_earlier_use(tmp_path):
    case = gen_cases.Case("reopen")
    case.packet(0, 3, b"delete a\r\nversion\r\n")
    punts = case.phase.models[0].punts[3]
    punts[0].clear = gen_cases.CLEAR_STALE_NEXT
    case.lift(0, 3)
    case.packet(0, 3, b"get a\r\n", open_flag=True)
    packet = case.phase.packets[-1]
    assert packet["gate"] == (3, 0, 2, 0) and packet["earlier_punts"] == 2
    path = tmp_path / "reopen.txt"
    case.write(str(path))
    records = [line.split() for line in path.read_text().splitlines() if line.startswith("P ")]
    assert [int(r[10]) for r in records] == [0, 2]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def decode(lines):
    text = "".join(lines)
    out = bytearray()
    i = 0
    while i < len(text):
        if text[i] == "~":
            out += b" " * (ord(text[i + 1]) - 0x20)
            i += 2
        elif text[i] == "%":
            out.append(int(text[i + 1:i + 3], 16))
            i += 3
        else:
            out.append(ord(text[i]))
            i += 1
    return bytes(out)


def test_encoding_round_trip():
    rng = random.Random(3)
    for length in (1, 2, 93, 94, 95, 200, 3000):
        data = bytes(rng.choice(b"  \r\n%~ab\x00\xff") for _ in range(length))
        lines = gen_cases.encode(data)
        assert decode(lines) == data
        assert all(len(line) <= 100 and " " not in line for line in lines)


@pytest.mark.parametrize("name", sorted(gen_cases.BUILDERS))
def test_cases_build_and_close(name, tmp_path):
    case = gen_cases.BUILDERS[name]()
    path = tmp_path / (name + ".txt")
    case.write(str(path))
    assert path.stat().st_size < 1_200_000
    text = path.read_text()
    assert text.startswith("# kvp case ") and text.rstrip().endswith("E")


def test_committed_cases_match_the_generator(tmp_path):
    committed = os.path.join(HERE, "..", "cases")
    for name in sorted(gen_cases.BUILDERS):
        case = gen_cases.BUILDERS[name]()
        path = tmp_path / (name + ".txt")
        case.write(str(path))
        with open(os.path.join(committed, name + ".txt")) as handle:
            assert handle.read() == path.read_text(), name
