import random
import re
from pathlib import Path

import pytest

import gen_cases
import l2c_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
CASES_DIRECTORY = REPOSITORY / "tests" / "cases"

# code, base bytes, delta bytes, image bytes, segments
ENCODING_TABLE = [
    (0, 0, 0, 128, 4),
    (1, 0, 0, 0, 0),
    (2, 0, 0, 8, 1),
    (3, 8, 1, 26, 1),
    (4, 8, 2, 42, 2),
    (5, 8, 4, 74, 3),
    (6, 4, 1, 40, 2),
    (7, 4, 2, 72, 3),
    (8, 2, 1, 74, 3),
]

BASE = 0x1122334455667788


def structured_line(generator, base_bytes, delta_bytes):
    limit = 1 << (8 * delta_bytes - 2)
    base = generator.randrange(1 << (8 * base_bytes))
    values = [delta if generator.random() < 0.3 else base + delta
              for delta in (generator.randrange(-limit, limit) for _ in range(128 // base_bytes))]
    return gen_cases.from_words(values, base_bytes)


def random_lines(count, seed=7):
    generator = random.Random(seed)
    families = [(8, 1), (8, 2), (8, 4), (4, 1), (4, 2), (2, 1)]
    lines = []
    for index in range(count):
        kind = index % 9
        if kind < 6:
            lines.append(structured_line(generator, *families[kind]))
        elif kind == 6:
            lines.append(bytes(generator.randrange(256) for _ in range(128)))
        elif kind == 7:
            lines.append(generator.randrange(1 << 64).to_bytes(8, "little") * 16)
        else:
            line = bytearray(128)
            line[generator.randrange(128)] = generator.randrange(1, 256)
            lines.append(bytes(line))
    return lines


# Encoding table and choice order

def test_encoding_table():
    for code, base_bytes, delta_bytes, image_bytes, segments in ENCODING_TABLE:
        encoding = model.ENCODINGS[code]
        assert (encoding.base_bytes, encoding.delta_bytes) == (base_bytes, delta_bytes)
        assert encoding.image_bytes == image_bytes
        assert model.enc_segments(code) == segments


def test_constants_match_rtl_package():
    text = (REPOSITORY / "rtl" / "l2c_pkg.sv").read_text()
    integers = dict(re.findall(r"localparam int (\w+) = (\d+);", text))
    codes = {name: int(value) for name, value in re.findall(r"localparam logic \[3:0\] (ENC_\w+) = 4'd(\d+);", text)}
    sizes = dict(re.findall(r"(ENC_\w+): enc_segments = 3'd(\d+);", text))
    default = re.search(r"default: enc_segments = 3'd(\d+);", text)

    assert int(integers["SETS"]) == model.SETS
    assert int(integers["BANKS"]) == model.BANKS
    assert int(integers["SETS_PER_BANK"]) == model.SETS_PER_BANK
    assert int(integers["WAYS"]) == model.WAYS
    assert int(integers["LINES_PER_WAY"]) == model.LINES_PER_WAY
    assert int(integers["SEGS"]) == model.SEGMENTS
    assert int(integers["TAG_W"]) == 24
    assert len(codes) == len(model.ENCODINGS)
    for name, code in codes.items():
        assert getattr(model, name) == code
        assert int(sizes.get(name, default.group(1))) == model.enc_segments(code)


def test_unused_codes_count_as_uncompressed():
    for code in range(9, 16):
        assert model.enc_segments(code) == 4
        line = bytes(range(128))
        assert model.decompress(code, line) == line


def test_preference_order():
    assert model.PREFERENCE == (1, 2, 3, 4, 6, 5, 7, 8, 0)


def test_choice_is_fewest_segments_then_lowest_code():
    for line in random_lines(300) + [line for _, line, _ in gen_cases.all_cases()]:
        fitting = model.fitting_codes(line)
        code, _ = model.compress(line)
        assert code == min(fitting, key=lambda candidate: (model.enc_segments(candidate), candidate))


@pytest.mark.parametrize("line, code", [pytest.param(line, code, id=name) for name, line, code in gen_cases.directed_cases()])
def test_directed_case_code(line, code):
    assert model.compress(line)[0] == code


def test_ties_between_encodings_of_one_segment_count():
    cases = {name: line for name, line, _ in gen_cases.directed_cases()}
    assert {4, 6} <= set(model.fitting_codes(cases["b8d2 also fits b4d1"]))
    assert model.compress(cases["b8d2 also fits b4d1"])[0] == 4
    assert {5, 7, 8} <= set(model.fitting_codes(cases["b8d4 also fits b4d2 and b2d1"]))
    assert model.compress(cases["b8d4 also fits b4d2 and b2d1"])[0] == 5
    assert {7, 8} <= set(model.fitting_codes(cases["b4d2 also fits b2d1"]))
    assert model.compress(cases["b4d2 also fits b2d1"])[0] == 7
    assert model.compress(cases["repeated word"])[0] == 2


def test_raw_overrides_every_encoding():
    for line in [bytes(128), bytes([7]) * 128, gen_cases.words8([BASE + index for index in range(16)])]:
        code, image = model.compress(line, raw=True)
        assert code == 0
        assert image == line


# Round trip

@pytest.mark.parametrize("code", sorted(model.ENCODINGS))
def test_round_trip_of_every_encoding(code):
    hits = 0
    for line in random_lines(450) + [line for _, line, _ in gen_cases.all_cases()]:
        image = model.encode(line, code)
        if image is None:
            continue
        hits += 1
        assert len(image) == model.ENCODINGS[code].image_bytes
        assert model.decompress(code, model.pad_image(image, code)) == line
    assert hits >= (1 if code == model.ENC_ZERO else 5)


def test_round_trip_of_chosen_encoding_and_padding():
    for line in random_lines(450):
        code, image = model.compress(line)
        assert len(image) == 32 * model.enc_segments(code)
        assert not any(image[model.ENCODINGS[code].image_bytes:])
        assert model.decompress(code, image) == line


def test_first_element_is_the_base():
    # Base 0 would fit every delta in one byte, but the first element is the base.
    line = gen_cases.words8([BASE, BASE + 200] + [BASE + 100] * 14)
    assert model.encode(line, model.ENC_B8D1) is None
    assert model.encode(line, model.ENC_B8D2) is not None


def test_delta_edges():
    for delta, fits in [(127, True), (-128, True), (128, False), (-129, False)]:
        line = gen_cases.words8([BASE, BASE + delta] + [BASE] * 14)
        assert (model.encode(line, model.ENC_B8D1) is not None) == fits
    for delta, fits in [(32767, True), (-32768, True), (32768, False), (-32769, False)]:
        line = gen_cases.words8([BASE, BASE + delta] + [BASE] * 14)
        assert (model.encode(line, model.ENC_B8D2) is not None) == fits
    for delta, fits in [(2**31 - 1, True), (-2**31, True), (2**31, False), (-2**31 - 1, False)]:
        line = gen_cases.words8([BASE, BASE + delta] + [BASE] * 14)
        assert (model.encode(line, model.ENC_B8D4) is not None) == fits


def test_immediate_edges():
    assert model.encode(gen_cases.words8([0x7F, -0x80] * 8), model.ENC_B8D1)[:10] == bytes(10)
    image = model.encode(gen_cases.words8([0x80] + [0] * 15), model.ENC_B8D1)
    assert image[:8] == (0x80).to_bytes(8, "little")
    assert image[8:10] == b"\x01\x00"


# Byte layout, worked by hand

def test_layout_base8_delta1():
    # Words: 3, B, B+1, then B-8 thirteen times, with B = 0x1122334455667788.
    # Word 0 fits the immediate, so word 1 is the base. Mask bits 1 to 15
    # are set (0xfffe, bytes fe ff). Deltas: 03 (immediate), 00, 01, and
    # f8 for the thirteen words at -8. 8 + 2 + 16 = 26 bytes in one segment.
    line = gen_cases.words8([3, BASE, BASE + 1] + [BASE - 8] * 13)
    expected = (bytes([0x88, 0x77, 0x66, 0x55, 0x44, 0x33, 0x22, 0x11])
                + bytes([0xFE, 0xFF])
                + bytes([0x03, 0x00, 0x01]) + bytes([0xF8]) * 13)
    code, image = model.compress(line)
    assert code == model.ENC_B8D1
    assert image == expected + bytes(6)


def test_layout_base4_delta1():
    # 4-byte elements: 0x40000000 + k at 2k and k at 2k+1, k = 0 to 15.
    # The 8-byte words differ by 0x100000001, too far for any 8-byte base.
    # Element 0 is the base (00 00 00 40), the even elements are deltas
    # (mask 0x55555555) and the odd ones immediates, so the deltas read
    # 00 00 01 01 02 02 ... 0f 0f. 4 + 4 + 32 = 40 bytes in two segments.
    line = gen_cases.words4([0x40000000 + index // 2 if index % 2 == 0 else index // 2 for index in range(32)])
    expected = (bytes([0x00, 0x00, 0x00, 0x40]) + bytes([0x55]) * 4
                + bytes(value for k in range(16) for value in (k, k)))
    code, image = model.compress(line)
    assert code == model.ENC_B4D1
    assert image == expected + bytes(24)


def test_layout_base_in_last_element():
    # Words 0 to 14 are zero and fit the immediate, word 15 is
    # 0x1234000000000000 and becomes the base. Only mask bit 15 is set
    # (bytes 00 80) and every delta is zero.
    line = gen_cases.words8([0] * 15 + [0x1234000000000000])
    expected = bytes([0, 0, 0, 0, 0, 0, 0x34, 0x12]) + bytes([0x00, 0x80]) + bytes(16)
    code, image = model.compress(line)
    assert code == model.ENC_B8D1
    assert image == expected + bytes(6)


def test_layout_repeated_and_zero():
    word = 0x0123456789ABCDEF
    code, image = model.compress(gen_cases.words8([word] * 16))
    assert code == model.ENC_REP8
    assert image == word.to_bytes(8, "little") + bytes(24)
    assert model.compress(bytes(128)) == (model.ENC_ZERO, b"")


def test_immediate_wins_when_both_fit():
    # 0x10 fits the immediate and is also within one byte of base 0x80.
    image = model.encode(gen_cases.words8([0x80, 0x10] + [0] * 14), model.ENC_B8D1)
    assert image[8:10] == b"\x01\x00"
    assert image[10:12] == b"\x00\x10"


# Generated files

def read_hex_rows(path):
    rows = []
    for text in path.read_text().splitlines():
        text = text.split("//")[0].split()
        if text:
            rows.append(text)
    return rows


def test_case_files_agree_with_model():
    lines_file = CASES_DIRECTORY / "bdi_lines.hex"
    expected_file = CASES_DIRECTORY / "bdi_expected.txt"
    assert lines_file.read_text().startswith(gen_cases.HEADER)
    assert expected_file.read_text().startswith(gen_cases.HEADER)
    lines = read_hex_rows(lines_file)
    expected = read_hex_rows(expected_file)
    assert len(lines) == len(expected) == len(gen_cases.all_cases())
    codes = set()
    for (line_text,), (code_text, segments_text, image_text) in zip(lines, expected):
        line = bytes(reversed(bytes.fromhex(line_text)))
        code, image = model.compress(line)
        codes.add(code)
        assert int(code_text, 16) == code
        assert int(segments_text, 16) == model.enc_segments(code)
        assert bytes(reversed(bytes.fromhex(image_text))) == image + bytes(128 - len(image))
    assert codes == set(model.ENCODINGS)


def test_slice_trace_agrees_with_model():
    trace_file = CASES_DIRECTORY / "slice_requests.txt"
    fabric_file = CASES_DIRECTORY / "slice_fabric.txt"
    assert trace_file.read_text().startswith(gen_cases.HEADER)
    assert fabric_file.read_text().startswith(gen_cases.HEADER)
    fabric = {int(address, 16): bytes(reversed(bytes.fromhex(line))) for address, line in read_hex_rows(fabric_file)}

    def initial(address):
        return fabric[address]

    slice_model = model.Slice(model.Memory(initial))
    rows = read_hex_rows(trace_file)
    assert len(rows) == len(gen_cases.slice_trace()[0])
    ops = set()
    for index, (op, address, mask, data, request_id, response) in enumerate(rows):
        assert int(request_id, 16) == index % 4096
        ops.add(int(op, 16))
        got = slice_model.request(int(op, 16), int(address, 16), int(mask, 16),
                                  bytes(reversed(bytes.fromhex(data))), int(request_id, 16))
        assert got == model.Response(int(request_id, 16), bytes(reversed(bytes.fromhex(response))))
    assert ops == set(range(8))
    assert any(request.op == model.WB_WRITE for request in slice_model.memory_requests)


# Address map and storage layout

def test_address_fields():
    address = (0xABCDEF << 16) | (0x15 << 11) | (2 << 9) | (3 << 7) | (1 << 6) | (1 << 5) | 0x1F
    fields = model.split_address(address)
    assert (fields.tag, fields.set_in_bank, fields.bank, fields.line) == (0xABCDEF, 0x15, 2, 3)
    assert (fields.half, fields.sector, fields.byte) == (1, 1, 0x1F)
    assert fields.set_index == 0x15 * 4 + 2
    assert fields.sector_in_line == 3
    assert model.line_address(0xABCDEF, fields.set_index, 3) == address & ~0x7F


def test_tag_word_layout():
    way = model.Way(tag=0xABCDEF)
    way.lines[0] = model.LineState(True, 0b1010, 5, 31)
    way.lines[3] = model.LineState(True, 0b0001, 8, 2)
    word = model.pack_way(way)
    assert word & 0xFFFFFF == 0xABCDEF
    assert word >> 24 & 1 == 1
    assert word >> 25 & 0xF == 0b1010
    assert word >> 29 & 0xF == 5
    assert word >> 33 & 0x1F == 31
    assert word >> 38 & ((1 << 28) - 1) == 0
    assert word >> 66 & 1 == 1
    assert word >> 67 & 0xF == 1
    assert word >> 71 & 0xF == 8
    assert word >> 75 & 0x1F == 2
    assert word >> 80 == 0
    assert model.pack_way(model.unpack_way(word)) == word
    rows = model.tag_macro_rows(2, word)
    assert rows[4] == word & (2**64 - 1) and rows[5] == word >> 64


def test_state_word_layout():
    assert model.pack_state(0x80000001, 0b101) == (0b101 << 32) | 0x80000001
    assert model.unpack_state((0b011 << 32) | 0xF0) == (0xF0, 0b011)


def test_segment_placement():
    assert model.segment_place(0, 0) == (0, 0)
    assert model.segment_place(3, 13) == (1, 27)
    assert model.segment_place(31, 31) == (3, 255)
    assert model.segment_macros(2) == (4, 5)
    for ptr in range(32):
        for count in range(1, 5):
            columns = [model.segment_place(0, segment)[0] for segment in model.line_segments(ptr, count)]
            assert len(set(columns)) == count


def test_plru_points_away_from_the_last_touch():
    bits = 0
    for way in (0, 1, 2, 3):
        bits = model.plru_touch(bits, way)
        assert model.plru_victim(bits) != way
    assert model.plru_victim(bits) == 0
    bits = model.plru_touch(bits, 0)
    assert model.plru_victim(bits) == 2


# Configuration registers and windows

def test_register_reset_values():
    config = model.Config()
    assert config.read(0x000) == 1
    for index in range(16):
        assert config.read(0x100 + 16 * index) == 0
        assert config.read(0x108 + 16 * index) == 0


def test_register_map():
    config = model.Config()
    ones = 2**64 - 1
    config.write(0x000, ones)
    assert config.read(0x000) == 0xFFFF0001
    for index in range(16):
        config.write(0x100 + 16 * index, ones)
        config.write(0x108 + 16 * index, (index + 1) << 7)
    for index in range(16):
        assert config.read(0x100 + 16 * index) == 0xFFFFFFFF80
        assert config.read(0x108 + 16 * index) == (index + 1) << 7
    config.write(0x104, 0)
    assert config.read(0x100) == 0
    assert config.read(0x1000 | 0x108) == 1 << 7
    for offset in [0x008, 0x010, 0x0F8, 0x200, 0x208, 0x800, 0xFF8]:
        config.write(offset, ones)
        assert config.read(offset) == 0
    assert config.read(0x000) == 0xFFFF0001


def test_register_names():
    assert model.decode_register(0x000) == ("CTRL", None)
    assert model.decode_register(0x007) == ("CTRL", None)
    assert model.decode_register(0x1F0) == ("WIN_BASE", 15)
    assert model.decode_register(0x1F8) == ("WIN_MASK", 15)
    assert model.decode_register(0x0F8) == (None, None)
    assert model.decode_register(0x200) == (None, None)


def test_window_match():
    # Window 3 covers the 4 KB at 0x12_3456_7000: the mask compares bits 39:12.
    config = model.Config()
    config.write(0x100 + 16 * 3, 0x12_3456_7880)
    config.write(0x108 + 16 * 3, 0xFF_FFFF_F000)
    assert not config.in_window(0x12_3456_7FC0)
    config.write(0x000, 1 | 1 << 19)
    assert config.in_window(0x12_3456_7000)
    assert config.in_window(0x12_3456_7FC0)
    assert not config.in_window(0x12_3456_8000)
    assert not config.in_window(0x12_3456_6FFF)
    assert config.raw(0x12_3456_7FC0) and not config.raw(0x12_3456_8000)
    config.write(0x000, 0)
    assert config.raw(0x12_3456_8000)


def test_window_mask_zero_matches_everything():
    config = model.Config()
    config.write(0x000, 1 | 1 << 31)
    assert config.in_window(0)
    assert config.in_window(0xFF_FFFF_FFC0)


def test_window_compares_line_bits_only():
    config = model.Config()
    config.write(0x100, 0x4000)
    config.write(0x108, 2**40 - 1)
    config.write(0x000, 1 | 1 << 16)
    assert config.in_window(0x407F)
    assert not config.in_window(0x4080)


# Slice behaviour at the ports

def filled_memory(seed=11):
    def initial(address):
        generator = random.Random(address ^ seed)
        kind = generator.randrange(4)
        if kind == 0:
            return bytes(128)
        if kind == 1:
            return bytes(generator.randrange(256) for _ in range(128))
        if kind == 2:
            return structured_line(generator, 8, 2)
        return bytes([generator.randrange(3)]) * 128
    return initial


def check_storage(slice_model):
    for set_index in range(model.SETS):
        used = 0
        for way in slice_model.ways[set_index]:
            for state in way.lines:
                for segment in model.line_segments(state.ptr, state.segments):
                    assert not used >> segment & 1
                    used |= 1 << segment
        assert used == slice_model.free_maps[set_index]


def test_random_traffic_against_flat_memory():
    generator = random.Random(5)
    slice_model = model.Slice(model.Memory(filled_memory()))
    flat = model.FlatMemory(model.Memory(filled_memory()))
    crowded = [(generator.randrange(1 << 24) << 16) | (9 << 9) | (generator.randrange(8) << 6) for _ in range(40)]
    spread = [generator.randrange(1 << 40) & ~63 for _ in range(40)]
    for step in range(6000):
        address = generator.choice(crowded + spread)
        if generator.random() < 0.5:
            assert slice_model.read(address, id=step) == flat.read(address)
        else:
            mask = generator.choice([0, 2**64 - 1, generator.randrange(2**64), 0xFF << generator.randrange(57)])
            data = generator.choice([bytes(64), bytes([generator.randrange(4)]) * 64,
                                     bytes(generator.randrange(256) for _ in range(64))])
            slice_model.write(address, mask, data)
            flat.write(address, mask, data)
        if step % 500 == 0:
            slice_model.request(model.OP_CFG_WRITE, 0, data=generator.choice([0, 1]).to_bytes(64, "little"))
            check_storage(slice_model)
    check_storage(slice_model)

    # memory plus dirty sectors left in the slice equals the flat view
    for address in crowded + spread:
        memory_line = slice_model.memory.read_line(address)
        state = slice_model.line_state(address)
        beat = address & ~(model.LINE_BYTES - 1)
        expected = flat.read(beat) + flat.read(beat + 64)
        if state is None:
            assert memory_line == expected
            continue
        cached = slice_model.peek_line(address)
        assert cached == expected
        for sector in range(4):
            span = slice(32 * sector, 32 * sector + 32)
            if not state.dirty >> sector & 1:
                assert memory_line[span] == expected[span]


def test_responses_and_ids():
    slice_model = model.Slice()
    response = slice_model.request(model.OP_WRITE, 0x1040, mask=0xF, data=bytes([9]) * 64, id=0x123)
    assert response == model.Response(0x123, bytes(64))
    response = slice_model.request(model.OP_READ, 0x107F, id=0xFFF)
    assert response.id == 0xFFF
    assert response.data == bytes([9]) * 4 + bytes(60)
    for op in range(4, 8):
        assert slice_model.request(op, 0x1040, mask=2**64 - 1, data=bytes([1]) * 64, id=op).data == bytes(64)
    assert slice_model.read(0x1040)[:5] == bytes([9]) * 4 + b"\x00"


def test_configuration_requests():
    slice_model = model.Slice()
    value = 0x0123_4567_89AB_CDEF
    response = slice_model.request(model.OP_CFG_WRITE, 0xABC_0110, mask=0, data=value.to_bytes(8, "little") + bytes([0xFF]) * 56)
    assert response.data == bytes(64)
    response = slice_model.request(model.OP_CFG_READ, 0x110, id=7)
    assert response.data == (value & model.WINDOW_BITS).to_bytes(8, "little") + bytes(56)
    assert slice_model.memory_requests == []


def test_miss_reads_the_line_once():
    slice_model = model.Slice()
    slice_model.read(0x2_0000_0040)
    slice_model.read(0x2_0000_0000)
    assert slice_model.memory_requests == [model.MemoryRequest(model.WB_READ, 0x2_0000_0000 >> 6)]


def test_write_marks_sectors_dirty():
    slice_model = model.Slice()
    slice_model.write(0x40, 1 << 40, bytes(64))
    assert slice_model.line_state(0x40).dirty == 0b1000
    slice_model.write(0x00, 1 | 1 << 63, bytes(64))
    assert slice_model.line_state(0x00).dirty == 0b1011


def test_empty_mask_write_allocates_clean():
    slice_model = model.Slice(model.Memory(lambda address: bytes([5]) * 128))
    slice_model.write(0x3_0000_0000, 0, bytes([1]) * 64)
    state = slice_model.line_state(0x3_0000_0000)
    assert state is not None and state.dirty == 0
    assert slice_model.read(0x3_0000_0000) == bytes([5]) * 64


def test_window_stores_lines_uncompressed():
    slice_model = model.Slice()
    slice_model.request(model.OP_CFG_WRITE, 0x100, data=(0x8000).to_bytes(64, "little"))
    slice_model.request(model.OP_CFG_WRITE, 0x108, data=(0xFF_FFFF_8000).to_bytes(64, "little"))
    slice_model.request(model.OP_CFG_WRITE, 0x000, data=(1 | 1 << 16).to_bytes(64, "little"))
    slice_model.read(0x8000)
    slice_model.read(0x10000)
    assert slice_model.line_state(0x8000).enc == model.ENC_RAW
    assert slice_model.line_state(0x10000).enc == model.ENC_ZERO


def test_eviction_writes_each_dirty_sector():
    # Five super-blocks in set 0: the fifth evicts the PLRU way, whose
    # line 0 has sectors 0 and 3 dirty and line 2 sector 1.
    slice_model = model.Slice()
    tags = [0x10, 0x20, 0x30, 0x40]
    for tag in tags:
        slice_model.read(tag << 16)
    victim = model.plru_victim(slice_model.plru[0])
    victim_base = tags[victim] << 16
    slice_model.write(victim_base, 0xFF, bytes([0xA5]) * 64)
    slice_model.write(victim_base + 0x40, 1 << 63, bytes([0x5A]) * 64)
    slice_model.write(victim_base + 0x100, 1 << 32, bytes([0x77]) * 64)
    for tag in tags:
        if tag << 16 != victim_base:
            slice_model.read(tag << 16)
    assert model.plru_victim(slice_model.plru[0]) == victim
    slice_model.memory_requests.clear()

    slice_model.read(0x50 << 16)
    writes = [request for request in slice_model.memory_requests if request.op == model.WB_WRITE]
    assert [(request.beat_address, request.sector) for request in writes] == [
        (victim_base >> 6, 0b01),
        ((victim_base >> 6) | 1, 0b10),
        ((victim_base + 0x100) >> 6, 0b10),
    ]
    assert slice_model.memory_requests[-1] == model.MemoryRequest(model.WB_READ, 0x50 << 10)
    memory_line = slice_model.memory.read_line(victim_base)
    assert memory_line[:8] == bytes([0xA5]) * 8 and memory_line[8:32] == bytes(24)
    assert memory_line[127] == 0x5A
    assert slice_model.memory.read_line(victim_base + 0x100)[32] == 0x77
    assert slice_model.read(victim_base + 0x40)[63] == 0x5A


def test_invalid_way_is_used_before_the_plru_victim():
    slice_model = model.Slice()
    for tag in range(1, 5):
        slice_model.read(tag << 16)
    free_way = (model.plru_victim(slice_model.plru[0]) + 1) % 4
    slice_model.ways[0][free_way] = model.Way()
    slice_model.read(9 << 16)
    assert slice_model.lookup(9 << 16) == free_way
    resident = [tag for tag in range(1, 5) if slice_model.lookup(tag << 16) is not None]
    assert len(resident) == 3


def test_clean_eviction_writes_nothing():
    slice_model = model.Slice()
    for tag in range(1, 7):
        slice_model.read(tag << 16)
    assert all(request.op == model.WB_READ for request in slice_model.memory_requests)


def test_growing_write_evicts_a_window():
    # Eight raw lines fill the 32 segments of set 0. One of them shrinks to
    # a zero line, a ninth raw line takes its run, and the zero line then
    # grows back to four segments, so a window must be evicted.
    slice_model = model.Slice(model.Memory(lambda address: bytes(range(128))))
    disable = bytes(64)
    enable = (1).to_bytes(64, "little")
    slice_model.request(model.OP_CFG_WRITE, 0x000, data=disable)
    for tag in range(2):
        for line in range(4):
            slice_model.write((tag << 16) | (line << 7), 1, b"\x01" + bytes(63))
    assert slice_model.free_maps[0] == 0xFFFFFFFF

    slice_model.request(model.OP_CFG_WRITE, 0x000, data=enable)
    slice_model.write(0x1_0180, 2**64 - 1, bytes(64))
    slice_model.write(0x1_01C0, 2**64 - 1, bytes(64))
    assert slice_model.line_state(0x1_0180).enc == model.ENC_ZERO
    assert bin(slice_model.free_maps[0]).count("1") == 28

    slice_model.request(model.OP_CFG_WRITE, 0x000, data=disable)
    slice_model.read(0x2_0000)
    assert slice_model.free_maps[0] == 0xFFFFFFFF
    before = {(tag << 16) | (line << 7): slice_model.line_state((tag << 16) | (line << 7))
              for tag in range(3) for line in range(4)}
    slice_model.memory_requests.clear()
    slice_model.write(0x1_0180, 1, b"\x02" + bytes(63))

    assert slice_model.line_state(0x1_0180).enc == model.ENC_RAW
    evicted = [address for address, state in before.items()
               if state is not None and slice_model.line_state(address) is None]
    assert evicted
    expected = [((address >> 6) | sector // 2, 1 << sector % 2)
                for address in evicted for sector in range(4) if before[address].dirty >> sector & 1]
    writes = [(request.beat_address, request.sector) for request in slice_model.memory_requests]
    assert writes == expected
    check_storage(slice_model)
    assert slice_model.read(0x1_0180)[:2] == b"\x02\x00"
    for address in evicted:
        if before[address].dirty & 1:
            assert slice_model.memory.read_line(address)[0] == 1


def test_reset_loses_lines_and_restores_registers():
    slice_model = model.Slice()
    slice_model.write(0x40, 1, b"\x07" + bytes(63))
    slice_model.request(model.OP_CFG_WRITE, 0x000, data=bytes(64))
    slice_model.reset()
    assert slice_model.config.read(0) == 1
    assert slice_model.line_state(0x40) is None
    assert slice_model.read(0x40) == bytes(64)
