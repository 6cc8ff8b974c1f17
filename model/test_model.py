import random

import pytest

import psel_model as m


def flat_tables(lit=30, litest=30, cmd=40, dist=40, short=None):
    litcost = [[lit] * 16 for _ in range(256)]
    cmd_rows = [[cmd] * 32 for _ in range(64)]
    dist_costs = [dist] * 1024
    for code, cost in (short or {}).items():
        dist_costs[code] = cost
    return m.Tables(litcost, cmd_rows, dist_costs, [0] * 64, litest)


def position(byte, *candidates):
    filled = list(candidates) + [(0, 0)] * (m.CANDIDATES - len(candidates))
    return m.Position(byte, tuple(filled))


# distance codes

def sample_distances(rng):
    values = list(range(1, 3000))
    values += [rng.randrange(1, 1 << 24) for _ in range(3000)]
    values += [(1 << bits) + delta for bits in range(2, 24) for delta in (-3, -1, 0, 1, 5)]
    return [d for d in values if 1 <= d <= (1 << 24) - 16]


@pytest.mark.parametrize("npostfix", range(4))
def test_long_code_decodes_back(npostfix):
    rng = random.Random(npostfix)
    distances = sample_distances(rng)
    for field in range(16):
        ndirect = field << npostfix
        for distance in distances:
            code, bits, value = m.long_code(distance, npostfix, ndirect)
            assert 16 <= code < 16 + ndirect + (48 << npostfix)
            assert 0 <= value < (1 << bits)
            if distance <= ndirect:
                assert (code, bits) == (15 + distance, 0)
            else:
                rest = code - ndirect - 16
                assert bits == 1 + (rest >> (npostfix + 1))
            assert m.decode_distance(code, value, m.INITIAL_RING, npostfix, ndirect) == distance


def test_long_code_order():
    previous = (0, 0)
    for distance in range(1, 5000):
        code = m.long_code(distance, 0, 12)
        assert (code[0], code[2]) > previous
        previous = (code[0], code[2])
    for npostfix in range(4):
        bits = [m.long_code(d, npostfix, 2 << npostfix)[1] for d in range(1, 70000, 7)]
        assert bits == sorted(bits)


def test_short_code_takes_lowest():
    ring = (10, 20, 30, 40)
    assert m.short_code(10, ring) == 0
    assert m.short_code(20, ring) == 1
    assert m.short_code(40, ring) == 3
    assert m.short_code(9, ring) == 4
    assert m.short_code(13, ring) == 9
    assert m.short_code(17, ring) == 14
    assert m.short_code(41, ring) is None
    assert m.short_code(12, (10, 11, 30, 40)) == 7
    assert m.short_code(11, (10, 11, 30, 40)) == 1
    # the initial ring 4, 11, 15, 16 names 1 to 16 once each and 17 to 19 not at all
    assert [m.short_code(d, m.INITIAL_RING) for d in range(1, 20)] == [
        8, 6, 4, 0, 5, 7, 9, 14, 12, 10, 1, 11, 13, 15, 2, 3, None, None, None]
    for code in range(16):
        distance = m.decode_distance(code, 0, (100, 200, 300, 400), 0, 0)
        assert m.distance_code(distance, (100, 200, 300, 400), 2, 8)[0] == code


# length codes

def test_insert_code_table():
    assert [base for base, _ in m.INSERT_CODES] == [
        0, 1, 2, 3, 4, 5, 6, 8, 10, 14, 18, 26, 34, 50, 66, 98, 130, 194, 322, 578, 1090]
    expected = 0
    for code, (base, bits) in enumerate(m.INSERT_CODES):
        assert base == expected
        expected = base + (1 << bits)
    assert expected > m.RUN_LIMIT
    assert m.insert_code(0) == (0, 0, 0)
    assert m.insert_code(7) == (6, 1, 1)
    assert m.insert_code(2048) == (20, 10, 958)
    assert m.insert_code(1089) == (19, 9, 511)


def test_copy_code_table():
    assert [base for base, _ in m.COPY_CODES] == [
        2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14, 18, 22, 30, 38, 54, 70, 102, 134, 198, 326, 582]
    expected = 2
    for code, (base, bits) in enumerate(m.COPY_CODES):
        assert base == expected
        expected = base + (1 << bits)
    assert expected > m.COPY_LIMIT
    assert m.copy_code(2) == (0, 0, 0)
    assert m.copy_code(11) == (8, 1, 1)
    assert m.copy_code(1023) == (21, 9, 441)
    for length in range(2, 1024):
        code, bits, value = m.copy_code(length)
        assert m.COPY_CODES[code][0] + value == length and value < (1 << bits)


# literal context

RFC_UTF8_LOW_ASCII = [
    8, 12, 16, 12, 12, 20, 12, 16, 24, 28, 12, 12, 32, 12, 36, 12,
    44, 44, 44, 44, 44, 44, 44, 44, 44, 44, 32, 32, 24, 40, 28, 12,
    12, 48, 52, 52, 52, 48, 52, 52, 52, 48, 52, 52, 52, 52, 52, 48,
    52, 52, 52, 52, 52, 48, 52, 52, 52, 52, 52, 24, 12, 28, 12, 12,
    12, 56, 60, 60, 60, 56, 60, 60, 60, 56, 60, 60, 60, 60, 60, 56,
    60, 60, 60, 60, 60, 56, 60, 60, 60, 60, 60, 24, 12, 28, 12, 0,
]


def test_context_lookups():
    assert m.UTF8_LOW[0x20:0x80] == RFC_UTF8_LOW_ASCII
    assert m.UTF8_LOW[:0x20] == [0] * 9 + [4, 4, 0, 0, 4] + [0] * 18
    assert m.UTF8_HIGH[0x20] == 0 and m.UTF8_HIGH[ord("x")] == 3 and m.UTF8_HIGH[ord("7")] == 2
    assert m.UTF8_HIGH[0x7F] == 0 and m.UTF8_HIGH[0xBF] == 0 and m.UTF8_HIGH[0xC0] == 0
    assert m.UTF8_HIGH[0xDF] == 0 and m.UTF8_HIGH[0xE0] == 2 and m.UTF8_HIGH[0xFF] == 2
    assert m.UTF8_LOW[0x81] == 1 and m.UTF8_LOW[0xC2] == 2 and m.UTF8_LOW[0xFF] == 3
    assert m.SIGNED[0] == 0 and m.SIGNED[0x0F] == 1 and m.SIGNED[0x3F] == 2
    assert m.SIGNED[0x40] == 3 and m.SIGNED[0xBF] == 4 and m.SIGNED[0xEF] == 5
    assert m.SIGNED[0xFE] == 6 and m.SIGNED[0xFF] == 7
    assert m.literal_context(0, 0xC5, 0) == 5
    assert m.literal_context(1, 0xC5, 0) == 0x31
    assert m.literal_context(2, ord("e"), ord(" ")) == 56
    assert m.literal_context(2, ord("t"), ord("a")) == 63
    assert m.literal_context(2, ord("a"), 0xC3) == 56
    assert m.literal_context(2, ord("a"), 0xE3) == 58
    assert m.literal_context(3, 0xFF, 0x41) == 0x3B


# tables and records

def random_tables(rng):
    return m.Tables(
        [[rng.randrange(256) for _ in range(16)] for _ in range(256)],
        [[rng.randrange(256) for _ in range(32)] for _ in range(64)],
        [rng.randrange(256) for _ in range(1024)],
        [rng.randrange(16) for _ in range(64)],
        rng.randrange(256), [rng.randrange(1 << 64) for _ in range(4)],
        rng.randrange(1 << 56))


def test_table_image_round_trip():
    tables = random_tables(random.Random(5))
    words = tables.words()
    assert len(words) == 905
    assert words[0x2 * 0x41 + 1] >> 8 & 0xFF == tables.litcost[0x41][9]
    assert words[0x200 + 4 * 3 + 2] >> 40 & 0xFF == tables.cmd[3][21]
    assert words[0x300 + 52] >> 56 == tables.dist[423]
    assert words[0x383] >> 60 == tables.cmap[63]
    assert words[0x388] & 0xFF == tables.litest
    assert m.Tables.from_words(words) == tables


def test_table_port_rows_and_masks():
    rng = random.Random(6)
    first = random_tables(rng)
    second = random_tables(rng)
    port = m.TablePort()
    for frame in m.table_load(0x3F, first.words()):
        port.feed(*frame)
    # the odd word of a LITCOST row commits the even word received before it
    image = second.words()
    frames = m.table_load(0x04, image[0x10:0x11], start=0x10)
    frames += m.table_load(0x06, image[0x11:0x12], start=0x11)
    frames += m.table_load(0x01, [0x55], start=0x388)
    frames += m.table_load(0x08, image[0x200:0x203], start=0x200)
    frames += [(0, 1, 0x1234)]
    for frame in frames:
        port.feed(*frame)
    assert all(port.loaded)
    engines = port.engine_tables()
    assert engines[0].litest == 0x55 and engines[0].litcost == first.litcost
    assert engines[1].litcost[8][8:] == second.litcost[8][8:]
    assert engines[1].litcost[8][:8] == first.litcost[8][:8]
    assert engines[2].litcost[8] == second.litcost[8]
    assert engines[3].cmd == first.cmd
    assert engines[4].costs() == first.costs() and engines[5].costs() == first.costs()


def test_table_port_unfinished_load():
    tables = random_tables(random.Random(7))
    port = m.TablePort()
    for frame in [(0, 0, 1), (0, 1, 2)] + m.table_load(0x03, tables.words()):
        port.feed(*frame)
    frames = m.table_load(0x06, tables.words())[:10] + m.table_load(0x02, [])
    for frame in frames:
        port.feed(*frame)
    assert port.loaded == [True, True, False, False, False, False]
    engines = port.engine_tables()
    assert engines[0].costs() == tables.costs() and engines[1].costs() == tables.costs()
    assert engines[2] is None


def test_record_round_trip():
    rng = random.Random(8)
    for _ in range(500):
        data = [rng.randrange(256) for _ in range(rng.randint(1, 7))]
        fields = m.unpack_record(m.pack_literal(data))
        assert fields["bytes"] == data and fields["unused"] == 0 and fields["kind"] == 0
        values = (rng.randrange(21), rng.randrange(1024), rng.randrange(22),
                  rng.randrange(512), rng.randrange(440), rng.randrange(1 << 21))
        fields = m.unpack_record(m.pack_copy(*values))
        assert (fields["insert"], fields["insert_extra"], fields["copy"], fields["copy_extra"],
                fields["dcode"], fields["dcode_extra"]) == values
        end = m.pack_end(5, 0, rng.random() < 0.5)
        assert m.unpack_record(end)["kind"] == 2 and m.unpack_record(end)["unused"] == 0
        start = m.pack_start(5, 3, 15, 2, 24)
        assert m.unpack_record(start) == {"engine": 0, "kind": 3, "link": 5, "npostfix": 3,
                                          "ndirect_field": 15, "mode": 2, "wbits": 24,
                                          "unused": 0}
    assert m.pack_end(20, 958, True) == (2 << 59) | (1 << 58) | (958 << 5) | 20
    assert m.pack_literal(b"abc") == 0x0300000000636261
    with pytest.raises(ValueError):
        m.pack_copy(0, 0, 0, 0, 0, 1 << 21)


def test_link_param_register():
    params = m.StreamParams(3, 2, 9, 1, 17)
    assert m.StreamParams.from_register(3, params.register()) == params
    assert m.StreamParams.from_register(0, 0x0300).wbits == 10
    assert m.StreamParams.from_register(0, 0x1F00).wbits == 24
    assert m.StreamParams.from_register(0, m.LINK_PARAM_RESET) == m.StreamParams(0, 0, 0, 0, 22)
    assert m.bound_engine(m.BIND_RESET, 4) == 4 and m.BIND_RESET == 0x2C688
    assert m.bound_engine(7 << 15, 5) == 5 and m.bound_engine(6 << 3, 1) == 5


# a parse worked by hand

def test_hand_worked_parse():
    # literals and LITEST cost 30, commands and distance codes 40, but short codes 0 and 4 cost 2 and 6
    tables = flat_tables(short={0: 2, 4: 6})
    params = m.StreamParams(link=2, npostfix=0, ndirect_field=0, mode=0, wbits=10)
    stream = [
        position(ord("a"), (1, 2)),            # pos 0, so nothing is valid
        position(ord("b")),
        position(ord("a"), (2, 3)),            # r0 - 2 of the initial ring, code 6
        position(ord("b"), (1, 2)),            # covered, estimate -24 for position 2
        position(ord("a"), (9, 1)),
        position(ord("c"), (3, 2), (2, 2)),    # ring 2, 4, 11, 15: codes 5 and 0
        position(ord("d")),
        position(ord("c"), (2, 2), (7, 2)),    # code 0 and r1 + 3, code 15
        position(ord("c"), (1, 2), (20, 2)),   # d 20 is beyond pos 8
        position(ord("x")),
    ]
    result = m.parse_stream(tables, params, stream)
    decisions = [step.decision for step in result.steps]
    assert decisions == ["literal", "literal", "copy", "covered", "covered",
                         "copy", "covered", "copy", "covered", "literal"]
    assert m.long_code(1, 0, 0) == (16, 1, 0)
    assert m.long_code(2, 0, 0) == (16, 1, 1)
    assert m.long_code(3, 0, 0) == (17, 1, 0)
    assert result.steps[2].gains == [30 + 60 - (40 + 40)]
    assert result.steps[2].dcode == 6 and result.steps[2].short
    assert result.steps[2].estimate == 30 + 30 - 40 - 40 - 4
    assert result.steps[5].gains == [30 + 30 - 80, 30 + 30 - 42] and result.steps[5].best == 1
    assert result.steps[5].estimate is None
    assert result.steps[7].gains == [18, -20] and result.steps[7].ring == (2, 4, 11, 15)
    assert result.commands == [
        m.pack_start(2, 0, 0, 0, 10),
        m.pack_copy(2, 0, 1, 0, 6, 0),
        m.pack_copy(0, 0, 0, 0, 0, 0),
        m.pack_copy(0, 0, 0, 0, 0, 0),
        m.pack_end(1, 0, True),
    ]
    assert result.deciding == [0, 2, 5, 7, 9]
    assert result.literals == [m.pack_literal(b"ab"), m.pack_literal(b"x")]


def test_lazy_deferral_and_ties():
    tables = flat_tables(short={0: 2})
    params = m.StreamParams()
    stream = [position(ord("q"))] * 4 + [
        position(ord("a"), (3, 3), (2, 3)),    # r0 - 1 and r0 - 2, codes 4 and 6, both 40
        position(ord("a"), (4, 4)),            # r0, code 0, but long code 17 in the estimate
    ] + [position(ord("z"))] * 4
    result = m.parse_stream(tables, params, stream)
    step = result.steps[4]
    assert step.gains == [10, 10] and step.best == 0
    assert step.estimate == 30 + 90 - 40 - 40 - 4
    assert step.decision == "literal" and step.reason == "lazy"
    assert result.steps[5].decision == "copy" and result.steps[5].gains == [30 + 90 - (40 + 2)]
    assert result.commands[1] == m.pack_copy(5, 0, 2, 0, 0, 0)
    assert result.literals[0] == m.pack_literal(b"qqqqa")


def test_run_limit_and_stream_end():
    tables = flat_tables()
    params = m.StreamParams()
    stream = [position(i & 0xFF) for i in range(2048)]
    result = m.parse_stream(tables, params, stream)
    assert result.commands[1:] == [m.pack_end(20, 958, True)]
    assert result.deciding == [0, 2047]
    assert len(result.literals) == 293
    stream = [position(i & 0xFF) for i in range(2049)]
    result = m.parse_stream(tables, params, stream)
    assert result.commands[1:] == [m.pack_end(20, 958, False), m.pack_end(1, 0, True)]
    assert len(result.literals) == 294


def test_candidate_validity():
    window = (1 << 10) - 16
    assert m.candidate_status(1008, 2, 1500, False, window) is None
    assert m.candidate_status(1009, 2, 1500, False, window) == "window"
    assert m.candidate_status(20, 2, 20, False, window) is None
    assert m.candidate_status(21, 2, 20, False, window) == "pos"
    assert m.candidate_status(5, 1, 20, False, window) == "length"
    assert m.candidate_status(5, 0, 20, False, window) == "empty"
    assert m.candidate_status(0, 4, 20, False, window) == "zero"
    assert m.candidate_status(5, 2, 20, True, window) == "last"
    entry = position(0, (0, 5), *[(d, 2) for d in range(1, 8)])
    slots, dropped = m.select_slots(entry, 10, False, window)
    assert [k for k, _, _ in slots] == list(range(1, m.SLOTS + 1))
    assert [k for k, _, _ in dropped] == list(range(m.SLOTS + 1, 8))


def test_copy_past_end_is_refused():
    with pytest.raises(ValueError):
        m.parse_stream(flat_tables(), m.StreamParams(), [position(1), position(2, (1, 2))])
