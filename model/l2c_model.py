"""Reference model of the Mainsheet-L2C slice at its ports."""

from dataclasses import dataclass, field

# Geometry
LINE_BYTES = 128
BEAT_BYTES = 64
SECTOR_BYTES = 32
SEGMENT_BYTES = 32
SECTORS = 4
BANKS = 4
SETS = 128
SETS_PER_BANK = 32
WAYS = 4
LINES_PER_WAY = 4
SEGMENTS = 32
WINDOWS = 16

# Request and memory opcodes
OP_READ = 0
OP_WRITE = 1
OP_CFG_READ = 2
OP_CFG_WRITE = 3
WB_READ = 0
WB_WRITE = 1

# Encodings
ENC_RAW = 0
ENC_ZERO = 1
ENC_REP8 = 2
ENC_B8D1 = 3
ENC_B8D2 = 4
ENC_B8D4 = 5
ENC_B4D1 = 6
ENC_B4D2 = 7
ENC_B2D1 = 8

ADDR_MASK = (1 << 40) - 1


# Address map

@dataclass(frozen=True)
class AddressFields:
    byte: int
    sector: int
    half: int
    line: int
    bank: int
    set_in_bank: int
    tag: int

    @property
    def set_index(self):
        return (self.set_in_bank << 2) | self.bank

    @property
    def sector_in_line(self):
        return 2 * self.half + self.sector


def split_address(address):
    address &= ADDR_MASK
    return AddressFields(
        byte=address & 0x1F,
        sector=(address >> 5) & 1,
        half=(address >> 6) & 1,
        line=(address >> 7) & 3,
        bank=(address >> 9) & 3,
        set_in_bank=(address >> 11) & 0x1F,
        tag=(address >> 16) & 0xFFFFFF,
    )


def line_base(address):
    return address & ADDR_MASK & ~(LINE_BYTES - 1)


def line_address(tag, set_index, line):
    return (tag << 16) | (set_index << 9) | (line << 7)


# Encodings and their sizes

@dataclass(frozen=True)
class Encoding:
    code: int
    name: str
    base_bytes: int = 0
    delta_bytes: int = 0

    @property
    def elements(self):
        return LINE_BYTES // self.base_bytes if self.base_bytes else 0

    @property
    def image_bytes(self):
        if self.code == ENC_RAW:
            return LINE_BYTES
        if self.code == ENC_ZERO:
            return 0
        if self.code == ENC_REP8:
            return 8
        return self.base_bytes + self.elements // 8 + self.elements * self.delta_bytes

    @property
    def segments(self):
        return -(-self.image_bytes // SEGMENT_BYTES)


ENCODINGS = {
    ENC_RAW: Encoding(ENC_RAW, "uncompressed"),
    ENC_ZERO: Encoding(ENC_ZERO, "zero line"),
    ENC_REP8: Encoding(ENC_REP8, "repeated 8-byte value"),
    ENC_B8D1: Encoding(ENC_B8D1, "base 8, delta 1", 8, 1),
    ENC_B8D2: Encoding(ENC_B8D2, "base 8, delta 2", 8, 2),
    ENC_B8D4: Encoding(ENC_B8D4, "base 8, delta 4", 8, 4),
    ENC_B4D1: Encoding(ENC_B4D1, "base 4, delta 1", 4, 1),
    ENC_B4D2: Encoding(ENC_B4D2, "base 4, delta 2", 4, 2),
    ENC_B2D1: Encoding(ENC_B2D1, "base 2, delta 1", 2, 1),
}

PREFERENCE = tuple(sorted(ENCODINGS, key=lambda code: (ENCODINGS[code].segments, code)))


def effective_code(code):
    return code if code in ENCODINGS else ENC_RAW


def enc_segments(code):
    return ENCODINGS[effective_code(code)].segments


# Base-delta arithmetic

def sign_extend(value, from_bytes, to_bytes):
    value &= (1 << (8 * from_bytes)) - 1
    if value >> (8 * from_bytes - 1):
        value -= 1 << (8 * from_bytes)
    return value & ((1 << (8 * to_bytes)) - 1)


def split_elements(line, base_bytes):
    return [int.from_bytes(line[i:i + base_bytes], "little")
            for i in range(0, LINE_BYTES, base_bytes)]


def fits_delta(value, delta_bytes, base_bytes):
    return value == sign_extend(value, delta_bytes, base_bytes)


def explicit_base(elements, encoding):
    for element in elements:
        if not fits_delta(element, encoding.delta_bytes, encoding.base_bytes):
            return element
    return 0


def encode(line, code):
    """Image of ``line`` in encoding ``code`` without padding, or None when it does not fit."""
    line = bytes(line)
    encoding = ENCODINGS[code]

    if code == ENC_RAW:
        return line
    if code == ENC_ZERO:
        return b"" if not any(line) else None
    if code == ENC_REP8:
        return line[:8] if line == line[:8] * 16 else None

    base_bytes = encoding.base_bytes
    delta_bytes = encoding.delta_bytes
    modulus = 1 << (8 * base_bytes)
    elements = split_elements(line, base_bytes)
    base = explicit_base(elements, encoding)

    # An element that fits the immediate is kept as one even when it also fits the base.
    selection = 0
    deltas = bytearray()
    for index, element in enumerate(elements):
        if fits_delta(element, delta_bytes, base_bytes):
            value = element
        else:
            value = (element - base) % modulus
            if not fits_delta(value, delta_bytes, base_bytes):
                return None
            selection |= 1 << index
        deltas += (value & ((1 << (8 * delta_bytes)) - 1)).to_bytes(delta_bytes, "little")

    return (base.to_bytes(base_bytes, "little")
            + selection.to_bytes(len(elements) // 8, "little")
            + bytes(deltas))


def pad_image(image, code):
    return bytes(image) + bytes(enc_segments(code) * SEGMENT_BYTES - len(image))


def fitting_codes(line):
    return [code for code in ENCODINGS if encode(line, code) is not None]


def compress(line, raw=False):
    """Encoding chosen for ``line`` and its image padded to whole segments."""
    line = bytes(line)
    assert len(line) == LINE_BYTES
    if raw:
        return ENC_RAW, line
    for code in PREFERENCE:
        image = encode(line, code)
        if image is not None:
            return code, pad_image(image, code)
    raise AssertionError("code 0 always fits")


def decompress(code, image):
    image = bytes(image)
    code = effective_code(code)
    encoding = ENCODINGS[code]

    if code == ENC_RAW:
        return image[:LINE_BYTES]
    if code == ENC_ZERO:
        return bytes(LINE_BYTES)
    if code == ENC_REP8:
        return image[:8] * 16

    base_bytes = encoding.base_bytes
    delta_bytes = encoding.delta_bytes
    count = encoding.elements
    modulus = 1 << (8 * base_bytes)
    base = int.from_bytes(image[:base_bytes], "little")
    selection = int.from_bytes(image[base_bytes:base_bytes + count // 8], "little")
    start = base_bytes + count // 8

    line = bytearray()
    for index in range(count):
        delta = int.from_bytes(image[start + index * delta_bytes:start + (index + 1) * delta_bytes], "little")
        value = sign_extend(delta, delta_bytes, base_bytes)
        if selection >> index & 1:
            value = (value + base) % modulus
        line += value.to_bytes(base_bytes, "little")
    return bytes(line)


# Configuration registers

CTRL_OFFSET = 0x000
WIN_BASE_OFFSET = 0x100
WIN_MASK_OFFSET = 0x108
WIN_STRIDE = 0x10
CTRL_BITS = 0xFFFF0001
WINDOW_BITS = ADDR_MASK & ~(LINE_BYTES - 1)
CTRL_RESET = 0x1


def decode_register(address):
    """Register kind and window index at a configuration address."""
    offset = address & 0xFF8
    if offset == CTRL_OFFSET:
        return "CTRL", None
    index, rest = divmod(offset - WIN_BASE_OFFSET, WIN_STRIDE)
    if offset >= WIN_BASE_OFFSET and index < WINDOWS:
        return ("WIN_BASE" if rest == 0 else "WIN_MASK"), index
    return None, None


class Config:
    def __init__(self):
        self.reset()

    def reset(self):
        self.ctrl = CTRL_RESET
        self.window_base = [0] * WINDOWS
        self.window_mask = [0] * WINDOWS

    def read(self, address):
        kind, index = decode_register(address)
        if kind == "CTRL":
            return self.ctrl
        if kind == "WIN_BASE":
            return self.window_base[index]
        if kind == "WIN_MASK":
            return self.window_mask[index]
        return 0

    def write(self, address, value):
        kind, index = decode_register(address)
        if kind == "CTRL":
            self.ctrl = value & CTRL_BITS
        elif kind == "WIN_BASE":
            self.window_base[index] = value & WINDOW_BITS
        elif kind == "WIN_MASK":
            self.window_mask[index] = value & WINDOW_BITS

    @property
    def compression_enabled(self):
        return bool(self.ctrl & 1)

    def window_enabled(self, index):
        return bool(self.ctrl >> (16 + index) & 1)

    def in_window(self, address):
        address &= WINDOW_BITS
        return any(self.window_enabled(index)
                   and (address ^ self.window_base[index]) & self.window_mask[index] == 0
                   for index in range(WINDOWS))

    def raw(self, address):
        return not self.compression_enabled or self.in_window(address)


# Tag and state storage

LINE_FIELD_BITS = 14
LINE_FIELD_START = 24


@dataclass
class LineState:
    valid: bool = False
    dirty: int = 0
    enc: int = 0
    ptr: int = 0

    @property
    def segments(self):
        return enc_segments(self.enc) if self.valid else 0


@dataclass
class Way:
    tag: int = 0
    lines: list = field(default_factory=lambda: [LineState() for _ in range(LINES_PER_WAY)])

    @property
    def valid(self):
        return any(line.valid for line in self.lines)


def pack_way(way):
    word = way.tag & 0xFFFFFF
    for index, line in enumerate(way.lines):
        if not line.valid:
            continue
        value = 1 | (line.dirty & 0xF) << 1 | (line.enc & 0xF) << 5 | (line.ptr & 0x1F) << 9
        word |= value << (LINE_FIELD_START + LINE_FIELD_BITS * index)
    return word


def unpack_way(word):
    way = Way(tag=word & 0xFFFFFF)
    for index in range(LINES_PER_WAY):
        value = word >> (LINE_FIELD_START + LINE_FIELD_BITS * index) & 0x3FFF
        way.lines[index] = LineState(valid=bool(value & 1), dirty=value >> 1 & 0xF,
                                     enc=value >> 5 & 0xF, ptr=value >> 9 & 0x1F)
    return way


def tag_macro_rows(way_index, word):
    """Words of tag macros 2w and 2w+1 for one way."""
    return {2 * way_index: word & (2**64 - 1), 2 * way_index + 1: word >> 64 & (2**64 - 1)}


def pack_state(free_map, plru):
    return (free_map & 0xFFFFFFFF) | (plru & 0x7) << 32


def unpack_state(word):
    return word & 0xFFFFFFFF, word >> 32 & 0x7


# Data storage

def segment_place(set_in_bank, segment):
    """Segment column and macro row of a segment."""
    return segment % 4, 8 * set_in_bank + segment // 4


def segment_macros(column):
    return 2 * column, 2 * column + 1


def line_segments(ptr, count):
    return [(ptr + index) % SEGMENTS for index in range(count)]


# Replacement
#
# Bit 0 points to the victim pair (0 for ways 0 and 1, 1 for ways 2 and 3),
# bit 1 to the victim within ways 0 and 1, bit 2 within ways 2 and 3.

def plru_victim(bits):
    if bits & 1:
        return 3 if bits >> 2 & 1 else 2
    return 1 if bits >> 1 & 1 else 0


def plru_touch(bits, way):
    if way < 2:
        bits |= 1
        bits = bits & ~2 | (0 if way else 2)
    else:
        bits &= ~1
        bits = bits & ~4 | (0 if way == 3 else 4)
    return bits


# Memory fabric

@dataclass(frozen=True)
class MemoryRequest:
    op: int
    beat_address: int
    sector: int = 0
    data: bytes = bytes(BEAT_BYTES)

    @property
    def address(self):
        return self.beat_address << 6


class Memory:
    """Byte store behind the fabric; unwritten lines come from ``initial``."""

    def __init__(self, initial=None):
        self.initial = initial or (lambda address: bytes(LINE_BYTES))
        self.lines = {}

    def read_line(self, address):
        address = line_base(address)
        if address not in self.lines:
            self.lines[address] = bytes(self.initial(address))
        return self.lines[address]

    def write_sector(self, request):
        address = line_base(request.address)
        line = bytearray(self.read_line(address))
        within = request.sector >> 1
        start = BEAT_BYTES * (request.beat_address & 1) + SECTOR_BYTES * within
        line[start:start + SECTOR_BYTES] = request.data[SECTOR_BYTES * within:SECTOR_BYTES * (within + 1)]
        self.lines[address] = bytes(line)


class FlatMemory:
    """Data a read must return: the last accepted write of each byte over the fabric's data."""

    def __init__(self, memory):
        self.memory = memory
        self.written = {}

    def write(self, address, mask, data):
        beat = address & ADDR_MASK & ~(BEAT_BYTES - 1)
        for byte in range(BEAT_BYTES):
            if mask >> byte & 1:
                self.written[beat + byte] = data[byte]

    def read(self, address):
        beat = address & ADDR_MASK & ~(BEAT_BYTES - 1)
        line = self.memory.read_line(beat)
        offset = beat & (LINE_BYTES - 1)
        return bytes(self.written.get(beat + byte, line[offset + byte]) for byte in range(BEAT_BYTES))


# Slice

@dataclass(frozen=True)
class Response:
    id: int
    data: bytes


def dirty_sectors(half, mask):
    low = 1 if mask & 0xFFFFFFFF else 0
    high = 1 if mask >> 32 & 0xFFFFFFFF else 0
    return (low | high << 1) << (2 * half)


def merge_beat(line, half, mask, data):
    merged = bytearray(line)
    for byte in range(BEAT_BYTES):
        if mask >> byte & 1:
            merged[BEAT_BYTES * half + byte] = data[byte]
    return bytes(merged)


class Slice:
    """Functional model: each request takes full effect before the next is accepted.

    Responses follow from the order of acceptance alone. Which lines are
    evicted depends on the replacement, run search and eviction window
    below, which are our own choices, so the wb stream is exact only for
    traffic that is issued one request at a time.
    """

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else Memory()
        self.config = Config()
        self.memory_requests = []
        self.reset()

    def reset(self):
        self.config.reset()
        self.ways = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.free_maps = [0] * SETS
        self.plru = [0] * SETS
        self.data = [[[bytes(SEGMENT_BYTES)] * SEGMENTS for _ in range(SETS_PER_BANK)] for _ in range(BANKS)]

    # storage views

    def tag_word(self, set_index, way):
        return pack_way(self.ways[set_index][way])

    def state_word(self, set_index):
        return pack_state(self.free_maps[set_index], self.plru[set_index])

    def segment(self, set_index, segment):
        return self.data[set_index & 3][set_index >> 2][segment]

    def lookup(self, address):
        fields = split_address(address)
        for index, way in enumerate(self.ways[fields.set_index]):
            if way.valid and way.tag == fields.tag:
                return index
        return None

    def line_state(self, address):
        fields = split_address(address)
        way = self.lookup(address)
        if way is None:
            return None
        state = self.ways[fields.set_index][way].lines[fields.line]
        return state if state.valid else None

    # requests

    def request(self, op, address, mask=0, data=bytes(BEAT_BYTES), id=0):
        address &= ADDR_MASK
        data = bytes(data)
        if op == OP_READ:
            line = self._access(address, 0, data)
            half = split_address(address).half
            return Response(id, line[BEAT_BYTES * half:BEAT_BYTES * (half + 1)])
        if op == OP_WRITE:
            self._access(address, mask, data, write=True)
            return Response(id, bytes(BEAT_BYTES))
        if op == OP_CFG_READ:
            return Response(id, self.config.read(address).to_bytes(8, "little") + bytes(BEAT_BYTES - 8))
        if op == OP_CFG_WRITE:
            self.config.write(address, int.from_bytes(data[:8], "little"))
            return Response(id, bytes(BEAT_BYTES))
        return Response(id, bytes(BEAT_BYTES))

    def read(self, address, id=0):
        return self.request(OP_READ, address, id=id).data

    def write(self, address, mask, data, id=0):
        return self.request(OP_WRITE, address, mask, data, id)

    def peek_line(self, address):
        state = self.line_state(address)
        if state is None:
            return None
        return self._read_segments(split_address(address).set_index, state)

    # data path

    def _access(self, address, mask, data, write=False):
        fields = split_address(address)
        set_index = fields.set_index
        way = self.lookup(address)

        if way is None:
            way = self._replace(set_index, fields.tag)
        self.plru[set_index] = plru_touch(self.plru[set_index], way)
        state = self.ways[set_index][way].lines[fields.line]

        # line miss
        if not state.valid:
            self._emit(MemoryRequest(WB_READ, line_base(address) >> 6))
            line = self.memory.read_line(address)
            dirty = 0
            if write:
                line = merge_beat(line, fields.half, mask, data)
                dirty = dirty_sectors(fields.half, mask)
            code, image = compress(line, self.config.raw(address))
            self._store(set_index, way, fields.line, code, image, dirty)
            return line

        line = self._read_segments(set_index, state)
        if not write:
            return line

        # write hit
        line = merge_beat(line, fields.half, mask, data)
        dirty = state.dirty | dirty_sectors(fields.half, mask)
        code, image = compress(line, self.config.raw(address))
        old_count = state.segments
        new_count = enc_segments(code)

        if new_count <= old_count:
            self._release(set_index, line_segments(state.ptr, old_count)[new_count:])
            ptr = state.ptr if new_count else 0
            self._write_segments(set_index, ptr, image)
            self.ways[set_index][way].lines[fields.line] = LineState(True, dirty, code, ptr)
        else:
            # The old run is released before the search, so the line can grow in place.
            self._release(set_index, line_segments(state.ptr, old_count))
            state.valid = False
            self._store(set_index, way, fields.line, code, image, dirty)
        return line

    def _read_segments(self, set_index, state):
        image = b"".join(self.segment(set_index, segment)
                         for segment in line_segments(state.ptr, state.segments))
        return decompress(state.enc, image)

    def _write_segments(self, set_index, ptr, image):
        for index, segment in enumerate(line_segments(ptr, len(image) // SEGMENT_BYTES)):
            self.data[set_index & 3][set_index >> 2][segment] = image[index * SEGMENT_BYTES:(index + 1) * SEGMENT_BYTES]

    def _release(self, set_index, segments):
        for segment in segments:
            self.free_maps[set_index] &= ~(1 << segment)

    def _store(self, set_index, way, line, code, image, dirty):
        count = enc_segments(code)
        ptr = self._allocate(set_index, count) if count else 0
        self._write_segments(set_index, ptr, image)
        self.ways[set_index][way].lines[line] = LineState(True, dirty, code, ptr)

    def _free_run(self, set_index, count):
        # lowest starting segment first
        free_map = self.free_maps[set_index]
        for start in range(SEGMENTS):
            if all(not free_map >> segment & 1 for segment in line_segments(start, count)):
                return start
        return None

    def _allocate(self, set_index, count):
        ptr = self._free_run(set_index, count)
        if ptr is None:
            ptr = self._window_start(set_index)
            window = set(line_segments(ptr, count))
            for way_index, way in enumerate(self.ways[set_index]):
                for line_index, state in enumerate(way.lines):
                    if state.valid and window & set(line_segments(state.ptr, state.segments)):
                        self._evict(set_index, way_index, line_index)
        for segment in line_segments(ptr, count):
            self.free_maps[set_index] |= 1 << segment
        return ptr

    def _window_start(self, set_index):
        # first line with segments, from the PLRU victim way onwards
        victim = plru_victim(self.plru[set_index])
        for step in range(WAYS):
            way = self.ways[set_index][(victim + step) % WAYS]
            for state in way.lines:
                if state.valid and state.segments:
                    return state.ptr
        raise AssertionError("a full set holds a line with segments")

    def _replace(self, set_index, tag):
        ways = self.ways[set_index]
        # an invalid way first, then the PLRU victim, whose lines leave in line order
        invalid = [index for index, way in enumerate(ways) if not way.valid]
        victim = invalid[0] if invalid else plru_victim(self.plru[set_index])
        for line_index in range(LINES_PER_WAY):
            if ways[victim].lines[line_index].valid:
                self._evict(set_index, victim, line_index)
        ways[victim] = Way(tag=tag)
        return victim

    def _evict(self, set_index, way, line_index):
        state = self.ways[set_index][way].lines[line_index]
        base = line_address(self.ways[set_index][way].tag, set_index, line_index)
        if state.dirty:
            line = self._read_segments(set_index, state)
            for sector in range(SECTORS):
                if state.dirty >> sector & 1:
                    half = sector // 2
                    beat = line[BEAT_BYTES * half:BEAT_BYTES * (half + 1)]
                    self._emit(MemoryRequest(WB_WRITE, (base >> 6) | half, 1 << (sector % 2), beat))
        self._release(set_index, line_segments(state.ptr, state.segments))
        self.ways[set_index][way].lines[line_index] = LineState()

    def _emit(self, request):
        self.memory_requests.append(request)
        if request.op == WB_WRITE:
            self.memory.write_sector(request)
