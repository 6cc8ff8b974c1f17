"""Reference model of the PSEL parse selector, after *PSEL interface*."""

from dataclasses import dataclass, field

SLOTS = 5
CANDIDATES = 8
ENGINES = 6
LINKS = 6
RUN_LIMIT = 2048
COPY_LIMIT = 1023
INITIAL_RING = (4, 11, 15, 16)

DISTANCE_BITS = 22
LENGTH_BITS = 10
POSITION_BITS = 8 + CANDIDATES * (DISTANCE_BITS + LENGTH_BITS)

KIND_LITERAL = 0
KIND_COPY = 1
KIND_END = 2
KIND_START = 3

# table word map
LITCOST_BASE = 0x000
CMD_BASE = 0x200
DIST_BASE = 0x300
CMAP_BASE = 0x380
SPARE_BASE = 0x384
LITEST_ADDRESS = 0x388
TABLE_WORDS = LITEST_ADDRESS + 1

CLUSTERS = 16
CONTEXTS = 64
CMD_ROWS = 64
CMD_COLUMNS = 32
DIST_CODES = 1024

# RFC 7932, section 5
INSERT_CODES = [
    (0, 0), (1, 0), (2, 0), (3, 0), (4, 0), (5, 0), (6, 1), (8, 1),
    (10, 2), (14, 2), (18, 3), (26, 3), (34, 4), (50, 4), (66, 5), (98, 5),
    (130, 6), (194, 7), (322, 8), (578, 9), (1090, 10),
]
COPY_CODES = [
    (2, 0), (3, 0), (4, 0), (5, 0), (6, 0), (7, 0), (8, 0), (9, 0),
    (10, 1), (12, 1), (14, 2), (18, 2), (22, 3), (30, 3), (38, 4), (54, 4),
    (70, 5), (102, 5), (134, 6), (198, 7), (326, 8), (582, 9),
]

# short distance codes as (ring index, offset)
SHORT_CODES = [
    (0, 0), (1, 0), (2, 0), (3, 0),
    (0, -1), (0, 1), (0, -2), (0, 2), (0, -3), (0, 3),
    (1, -1), (1, 1), (1, -2), (1, 2), (1, -3), (1, 3),
]


def _length_code(table, length):
    for code in range(len(table) - 1, -1, -1):
        base, bits = table[code]
        if length >= base:
            if length - base >= (1 << bits):
                raise ValueError(f"length {length} is beyond the code table")
            return code, bits, length - base
    raise ValueError(f"length {length} is below the code table")


def insert_code(run):
    """Insert code, extra bit count and extra value of a run of run bytes."""
    return _length_code(INSERT_CODES, run)


def copy_code(length):
    """Copy code, extra bit count and extra value of a copy length."""
    return _length_code(COPY_CODES, length)


def short_code(distance, ring):
    """Lowest short code that names distance, or None."""
    for code, (index, offset) in enumerate(SHORT_CODES):
        if ring[index] + offset == distance:
            return code
    return None


def long_code(distance, npostfix, ndirect):
    """Long distance code, extra bit count and extra value."""
    if distance < 1:
        raise ValueError("distance must be at least 1")
    if distance <= ndirect:
        return 15 + distance, 0, 0
    x = (4 << npostfix) + distance - 1 - ndirect
    bucket = x.bit_length() - 2
    high = (x >> bucket) & 1
    bits = bucket - npostfix
    code = 16 + ndirect + ((2 * (bits - 1) + high) << npostfix) + (x & ((1 << npostfix) - 1))
    value = (x - ((2 + high) << bucket)) >> npostfix
    return code, bits, value


def distance_code(distance, ring, npostfix, ndirect):
    """Distance code, extra bit count, extra value and whether it is short."""
    code = short_code(distance, ring)
    if code is not None:
        return code, 0, 0, True
    code, bits, value = long_code(distance, npostfix, ndirect)
    return code, bits, value, False


def decode_distance(code, extra, ring, npostfix, ndirect):
    """Distance named by a code, by the decoding rules of RFC 7932, section 4."""
    if code < 16:
        index, offset = SHORT_CODES[code]
        return ring[index] + offset
    if code < 16 + ndirect:
        return code - 15
    rest = code - ndirect - 16
    ndistbits = 1 + (rest >> (npostfix + 1))
    hcode = rest >> npostfix
    lcode = rest & ((1 << npostfix) - 1)
    offset = ((2 + (hcode & 1)) << ndistbits) - 4
    return ((offset + extra) << npostfix) + lcode + ndirect + 1


# literal context, RFC 7932, section 7.1

def _context_lookups():
    u0 = [0] * 256
    u1 = [0] * 256
    signed = [0] * 256
    groups = [
        ("!#$&*+-/?@\\^_`|~", 12, 1),
        ("\"'", 16, 1),
        ("%", 20, 1),
        ("(<[{", 24, 1),
        (")>]}", 28, 1),
        (",:;", 32, 1),
        (".", 36, 1),
        ("=", 40, 1),
        ("0123456789", 44, 2),
        ("AEIOU", 48, 2),
        ("BCDFGHJKLMNPQRSTVWXYZ", 52, 2),
        ("aeiou", 56, 3),
        ("bcdfghjklmnpqrstvwxyz", 60, 3),
    ]
    for b in range(256):
        if b == 0:
            signed[b] = 0
        elif b < 0x10:
            signed[b] = 1
        elif b < 0x40:
            signed[b] = 2
        elif b < 0x80:
            signed[b] = 3
        elif b < 0xC0:
            signed[b] = 4
        elif b < 0xF0:
            signed[b] = 5
        elif b < 0xFF:
            signed[b] = 6
        else:
            signed[b] = 7
    for b in (0x09, 0x0A, 0x0D):
        u0[b] = 4
    u0[0x20] = 8
    for chars, value0, value1 in groups:
        for char in chars:
            u0[ord(char)] = value0
            u1[ord(char)] = value1
    for b in range(0x80, 0x100):
        if b < 0xC0:
            u0[b] = b & 1
        else:
            u0[b] = 2 + (b & 1)
            if b >= 0xE0:
                u1[b] = 2
    return u0, u1, signed


UTF8_LOW, UTF8_HIGH, SIGNED = _context_lookups()


def literal_context(mode, p1, p2):
    if mode == 0:
        return p1 & 63
    if mode == 1:
        return p1 >> 2
    if mode == 2:
        return UTF8_LOW[p1] | UTF8_HIGH[p2]
    return (SIGNED[p1] << 3) | SIGNED[p2]


# cost tables

@dataclass
class Tables:
    litcost: list
    cmd: list
    dist: list
    cmap: list
    litest: int
    spare: list = field(default_factory=lambda: [0, 0, 0, 0])
    litest_high: int = 0

    def costs(self):
        """The part of the tables that the engine reads."""
        return (tuple(map(tuple, self.litcost)), tuple(tuple(row[:22]) for row in self.cmd[:21]),
                tuple(self.dist), tuple(self.cmap), self.litest)

    def literal_cost(self, mode, byte, p1, p2):
        return self.litcost[byte][self.cmap[literal_context(mode, p1, p2)]]

    def words(self):
        image = []
        for b in range(256):
            for half in range(2):
                image.append(_pack_bytes(self.litcost[b][8 * half:8 * half + 8]))
        for row in range(CMD_ROWS):
            for quarter in range(4):
                image.append(_pack_bytes(self.cmd[row][8 * quarter:8 * quarter + 8]))
        for word in range(DIST_CODES // 8):
            image.append(_pack_bytes(self.dist[8 * word:8 * word + 8]))
        for group in range(4):
            value = 0
            for j in range(16):
                value |= (self.cmap[16 * group + j] & 15) << (4 * j)
            image.append(value)
        image.extend(self.spare)
        image.append((self.litest & 0xFF) | (self.litest_high << 8))
        assert len(image) == TABLE_WORDS
        return image

    @classmethod
    def from_words(cls, image):
        def unpack(word):
            return [(word >> (8 * j)) & 0xFF for j in range(8)]

        litcost = [unpack(image[2 * b]) + unpack(image[2 * b + 1]) for b in range(256)]
        cmd = []
        for row in range(CMD_ROWS):
            cells = []
            for quarter in range(4):
                cells += unpack(image[CMD_BASE + 4 * row + quarter])
            cmd.append(cells)
        dist = []
        for word in range(DIST_CODES // 8):
            dist += unpack(image[DIST_BASE + word])
        cmap = []
        for group in range(4):
            word = image[CMAP_BASE + group]
            cmap += [(word >> (4 * j)) & 15 for j in range(16)]
        spare = [image[SPARE_BASE + j] or 0 for j in range(4)]
        last = image[LITEST_ADDRESS]
        return cls(litcost, cmd, dist, cmap, last & 0xFF, spare, last >> 8)


def _pack_bytes(values):
    word = 0
    for j, value in enumerate(values):
        if not 0 <= value <= 255:
            raise ValueError(f"cost {value} does not fit 8 bits")
        word |= value << (8 * j)
    return word


class TableMemory:
    """Table words of one engine, with the row write rules of the table map."""

    def __init__(self):
        self.received = [None] * TABLE_WORDS
        self.stored = [None] * TABLE_WORDS

    def write(self, address, data):
        if not 0 <= address < TABLE_WORDS:
            raise ValueError(f"table address {address:#x} is outside the map")
        if SPARE_BASE <= address < LITEST_ADDRESS:
            return
        self.received[address] = data
        if address < CMD_BASE:
            if address & 1:
                for a in (address - 1, address):
                    self.stored[a] = self.received[a]
        elif address < DIST_BASE:
            if address & 3 == 3:
                for a in range(address - 3, address + 1):
                    self.stored[a] = self.received[a]
        else:
            self.stored[address] = data

    def tables(self):
        missing = [a for a in range(TABLE_WORDS)
                   if self.stored[a] is None and not SPARE_BASE <= a < LITEST_ADDRESS]
        if missing:
            raise ValueError(f"{len(missing)} table words never written, first {missing[0]:#x}")
        return Tables.from_words(self.stored)


def table_header(mask, start=0):
    return (mask & 0x3F) | ((start & 0x3FF) << 16)


def table_load(mask, words, start=0):
    """Table port words (first, last, data) of one load."""
    frames = [(1, 0 if words else 1, table_header(mask, start))]
    for index, word in enumerate(words):
        frames.append((0, 1 if index == len(words) - 1 else 0, word))
    return frames


class TablePort:
    """Table port of the top from a core reset on."""

    def __init__(self, engines=ENGINES):
        self.memories = [TableMemory() for _ in range(engines)]
        self.loaded = [False] * engines
        self.mask = 0
        self.address = 0
        self.active = False

    def _engines(self, mask):
        return [e for e in range(len(self.memories)) if (mask >> e) & 1]

    def feed(self, first, last, data):
        if first:
            self.mask = data & 0x3F
            self.address = (data >> 16) & 0x3FF
            for engine in self._engines(self.mask):
                self.loaded[engine] = False
            self.active = not last
            if last:
                for engine in self._engines(self.mask):
                    self.loaded[engine] = True
            return
        if not self.active:
            return
        for engine in self._engines(self.mask):
            self.memories[engine].write(self.address, data)
        self.address += 1
        if last:
            for engine in self._engines(self.mask):
                self.loaded[engine] = True
            self.active = False

    def engine_tables(self):
        return [memory.tables() if loaded else None
                for memory, loaded in zip(self.memories, self.loaded)]


# records

def record_kind(record):
    return (record >> 59) & 3


def pack_literal(data):
    if not 1 <= len(data) <= 7:
        raise ValueError("a literal record holds 1 to 7 bytes")
    value = 0
    for j, byte in enumerate(data):
        value |= byte << (8 * j)
    return (KIND_LITERAL << 59) | (len(data) << 56) | value


def _field(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} {value} does not fit {bits} bits")
    return value


def pack_copy(insert, insert_extra, copy, copy_extra, dcode, dcode_extra):
    return ((KIND_COPY << 59)
            | _field(insert, 5, "insert code")
            | _field(insert_extra, 10, "insert extra") << 5
            | _field(copy, 5, "copy code") << 15
            | _field(copy_extra, 9, "copy extra") << 20
            | _field(dcode, 9, "distance code") << 29
            | _field(dcode_extra, 21, "distance extra") << 38)


def pack_end(insert, insert_extra, stream_end):
    return ((KIND_END << 59)
            | _field(insert, 5, "insert code")
            | _field(insert_extra, 10, "insert extra") << 5
            | (1 if stream_end else 0) << 58)


def pack_start(link, npostfix, ndirect_field, mode, wbits):
    return ((KIND_START << 59)
            | _field(link, 3, "link")
            | _field(npostfix, 2, "npostfix") << 3
            | _field(ndirect_field, 4, "ndirect field") << 5
            | _field(mode, 2, "mode") << 9
            | _field(wbits, 5, "wbits") << 11)


def unpack_record(record):
    kind = record_kind(record)
    fields = {"engine": record >> 61, "kind": kind}
    if kind == KIND_LITERAL:
        count = (record >> 56) & 7
        fields["bytes"] = [(record >> (8 * j)) & 0xFF for j in range(count)]
        fields["unused"] = record & ((1 << 56) - 1) & ~((1 << (8 * count)) - 1)
    elif kind == KIND_COPY:
        fields.update(insert=record & 31, insert_extra=(record >> 5) & 0x3FF,
                      copy=(record >> 15) & 31, copy_extra=(record >> 20) & 0x1FF,
                      dcode=(record >> 29) & 0x1FF, dcode_extra=(record >> 38) & 0x1FFFFF)
    elif kind == KIND_END:
        fields.update(insert=record & 31, insert_extra=(record >> 5) & 0x3FF,
                      stream_end=(record >> 58) & 1, unused=(record >> 15) & ((1 << 43) - 1))
    else:
        fields.update(link=record & 7, npostfix=(record >> 3) & 3,
                      ndirect_field=(record >> 5) & 15, mode=(record >> 9) & 3,
                      wbits=(record >> 11) & 31, unused=(record >> 16) & ((1 << 43) - 1))
    return fields


def literal_records(run):
    return [pack_literal(run[start:start + 7]) for start in range(0, len(run), 7)]


# streams

@dataclass(frozen=True)
class StreamParams:
    link: int = 0
    npostfix: int = 0
    ndirect_field: int = 0
    mode: int = 0
    wbits: int = 22

    @property
    def ndirect(self):
        return self.ndirect_field << self.npostfix

    @property
    def window(self):
        return (1 << self.wbits) - 16

    def register(self):
        return (self.npostfix | self.ndirect_field << 2 | self.mode << 6
                | self.wbits << 8)

    @classmethod
    def from_register(cls, link, value):
        wbits = min(max((value >> 8) & 31, 10), 24)
        return cls(link, value & 3, (value >> 2) & 15, (value >> 6) & 3, wbits)


@dataclass(frozen=True)
class Position:
    byte: int
    candidates: tuple

    def data(self):
        value = self.byte
        for k, (distance, length) in enumerate(self.candidates):
            value |= ((length << DISTANCE_BITS) | distance) << (8 + 32 * k)
        return value


def candidate_status(distance, length, pos, last, window):
    """None for a valid candidate, otherwise why it is not valid."""
    if length == 0:
        return "empty"
    if length < 2:
        return "length"
    if last:
        return "last"
    if distance < 1:
        return "zero"
    if distance > window:
        return "window"
    if distance > pos:
        return "pos"
    return None


def select_slots(position, pos, last, window):
    """Slots (k, distance, length) and the valid candidates beyond them."""
    valid = [(k, d, length) for k, (d, length) in enumerate(position.candidates)
             if candidate_status(d, length, pos, last, window) is None]
    return valid[:SLOTS], valid[SLOTS:]


def command_cost(tables, params, ring, run, distance, length):
    """T(s) of a slot with the current ring and insert run."""
    insert, insert_bits, _ = insert_code(run)
    copy, copy_bits, _ = copy_code(length)
    dcode, dbits, _, short = distance_code(distance, ring, params.npostfix, params.ndirect)
    dcost = tables.dist[dcode] if short else tables.dist[dcode] + 4 * dbits
    return tables.cmd[insert][copy] + dcost + 4 * (insert_bits + copy_bits)


def slot_gain(tables, params, ring, run, lit, distance, length):
    cost = command_cost(tables, params, ring, run, distance, length)
    return lit + (length - 1) * tables.litest - cost


def estimate_term(tables, params, lit_next, distance, length):
    copy, copy_bits, _ = copy_code(length)
    dcode, dbits, _ = long_code(distance, params.npostfix, params.ndirect)
    return (lit_next + (length - 1) * tables.litest - tables.cmd[0][copy]
            - 4 * copy_bits - tables.dist[dcode] - 4 * dbits)


@dataclass
class Step:
    index: int
    byte: int
    lit: int
    ring: tuple
    run: int
    covered: bool
    slots: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    gains: list = field(default_factory=list)
    best: int = None
    estimate: int = None
    decision: str = "covered"
    reason: str = ""
    dcode: int = None
    short: bool = False
    records: list = field(default_factory=list)


class LookaheadNeeded(Exception):
    pass


class StreamParser:
    """Parse state of one stream on one engine."""

    def __init__(self, tables, params):
        self.tables = tables
        self.params = params
        self.ring = list(INITIAL_RING)
        self.p1 = 0
        self.p2 = 0
        self.run = []
        self.covered = 0
        self.pos = 0
        self.commands = []
        self.deciding = []
        self.literals = []
        self.steps = []
        self.ended = False

    def _send(self, record, step):
        self.commands.append(record)
        self.deciding.append(self.pos)
        step.records.append(record)

    def _send_run(self, record, step):
        self._send(record, step)
        self.literals.extend(literal_records(self.run))
        self.run = []

    def step(self, position, following, last, following_last=False, following_known=True):
        """Handle one position; following is the next position of the stream."""
        if self.ended:
            raise ValueError("position after the stream end")
        tables, params = self.tables, self.params
        window = params.window
        lit = tables.literal_cost(params.mode, position.byte, self.p1, self.p2)
        step = Step(self.pos, position.byte, lit, tuple(self.ring), len(self.run),
                    self.covered > 0)
        if self.pos == 0:
            self._send(pack_start(params.link, params.npostfix, params.ndirect_field,
                                  params.mode, params.wbits), step)

        stream_end_sent = False
        if self.covered > 0:
            self.covered -= 1
        else:
            step.slots, step.dropped = select_slots(position, self.pos, last, window)
            step.gains = [slot_gain(tables, params, self.ring, len(self.run), lit, d, length)
                          for _, d, length in step.slots]
            if step.gains:
                top = max(step.gains)
                step.best = step.gains.index(top)
            if not last:
                if following_known:
                    if following is None:
                        raise ValueError("a position that is not the last needs its successor")
                    next_slots, _ = select_slots(following, self.pos + 1, following_last, window)
                    if next_slots:
                        lit_next = tables.literal_cost(params.mode, following.byte,
                                                       position.byte, self.p1)
                        step.estimate = max(estimate_term(tables, params, lit_next, d, length)
                                            for _, d, length in next_slots)
                elif step.best is not None and step.gains[step.best] > 0:
                    raise LookaheadNeeded(self.pos)

            if step.best is None:
                step.decision, step.reason = "literal", "none"
            elif step.gains[step.best] <= 0:
                step.decision, step.reason = "literal", "gain"
            elif step.estimate is not None and step.estimate > step.gains[step.best]:
                step.decision, step.reason = "literal", "lazy"
            else:
                step.decision = "copy"

            if step.decision == "literal":
                self.run.append(position.byte)
                if len(self.run) == RUN_LIMIT:
                    insert, _, extra = insert_code(len(self.run))
                    self._send_run(pack_end(insert, extra, last), step)
                    stream_end_sent = last
            else:
                _, distance, length = step.slots[step.best]
                dcode, _, dextra, short = distance_code(distance, self.ring, params.npostfix,
                                                        params.ndirect)
                insert, _, insert_extra = insert_code(len(self.run))
                copy, _, copy_extra = copy_code(length)
                step.dcode, step.short = dcode, short
                self._send_run(pack_copy(insert, insert_extra, copy, copy_extra, dcode, dextra),
                               step)
                self.covered = length - 1
                if dcode != 0:
                    self.ring = [distance] + self.ring[:3]

        self.p2, self.p1 = self.p1, position.byte
        if last and not stream_end_sent:
            insert, _, extra = insert_code(len(self.run))
            self._send_run(pack_end(insert, extra, True), step)
        if last:
            self.ended = True
        self.steps.append(step)
        self.pos += 1
        return step


@dataclass
class StreamResult:
    commands: list
    deciding: list
    literals: list
    steps: list


def check_stream(positions):
    """Preconditions of the match finder on one stream."""
    count = len(positions)
    if count == 0:
        raise ValueError("a stream holds at least one position")
    for index, position in enumerate(positions):
        if not 0 <= position.byte <= 255 or len(position.candidates) != CANDIDATES:
            raise ValueError(f"position {index} is malformed")
        for distance, length in position.candidates:
            if not 0 <= distance < (1 << DISTANCE_BITS) or not 0 <= length < (1 << LENGTH_BITS):
                raise ValueError(f"position {index} has a candidate out of range")
            if length > count - index:
                raise ValueError(f"position {index} has a copy past the stream end")


def parse_stream(tables, params, positions):
    check_stream(positions)
    parser = StreamParser(tables, params)
    count = len(positions)
    for index, position in enumerate(positions):
        following = positions[index + 1] if index + 1 < count else None
        parser.step(position, following, index == count - 1, index + 1 == count - 1)
    return StreamResult(parser.commands, parser.deciding, parser.literals, parser.steps)


@dataclass
class Stream:
    params: StreamParams
    positions: list


def parse_streams(tables_for, streams):
    """Records of back-to-back streams; tables_for maps a stream to its tables.

    Deciding positions are indices into the concatenated positions.
    """
    commands, deciding, literals, results = [], [], [], []
    offset = 0
    for stream in streams:
        result = parse_stream(tables_for(stream), stream.params, stream.positions)
        commands += result.commands
        deciding += [offset + index for index in result.deciding]
        literals += result.literals
        results.append(result)
        offset += len(stream.positions)
    return commands, deciding, literals, results


def bound_engine(bind, link):
    return min((bind >> (3 * link)) & 7, ENGINES - 1)


BIND_RESET = sum(link << (3 * link) for link in range(LINKS))
LINK_PARAM_RESET = 0x1600


@dataclass
class TopExpectation:
    commands: list
    deciding: list
    literals: list
    results: list
    engine: int


def expected_top(registers, table_words, link_streams):
    """Expected records of every link for register writes, table port words and streams.

    registers is a list of (address, data) writes made before traffic, and every
    stream of a link therefore runs on the link's register parameters.
    """
    bind = BIND_RESET
    link_param = [LINK_PARAM_RESET] * LINKS
    for address, data in registers:
        if address == 0x020:
            bind = data & ((1 << 18) - 1)
        elif 0x040 <= address < 0x040 + 4 * LINKS and address % 4 == 0:
            link_param[(address - 0x040) // 4] = data & 0x1FFF
    port = TablePort()
    for first, last, data in table_words:
        port.feed(first, last, data)
    engine_tables = port.engine_tables()

    expectations = []
    for link in range(LINKS):
        engine = bound_engine(bind, link)
        params = StreamParams.from_register(link, link_param[link])
        streams = link_streams[link]
        if streams and engine_tables[engine] is None:
            raise ValueError(f"link {link} is bound to engine {engine}, which is not loaded")
        for stream in streams:
            if stream.params != params:
                raise ValueError(f"a stream of link {link} does not carry the link parameters")
        commands, deciding, literals, results = parse_streams(
            lambda stream: engine_tables[engine], streams)
        expectations.append(TopExpectation(commands, deciding, literals, results, engine))
    return expectations
