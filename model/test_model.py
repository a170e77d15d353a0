import random
from pathlib import Path

import pytest

import gen_cases
import ztc_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
TILE_FILES = ("workload", "corners", "wide16", "nan")
ONE = 0x3F800000


def bits(x):
    return gen_cases.bits(x)


def read_words(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def read_records(name):
    words = read_words(CASES / f"{name}.hex")
    assert len(words) % 17 == 0
    return [words[i:i + 17] for i in range(0, len(words), 17)]


def random_pair(rng):
    choice = rng.random()
    if choice < 0.25:
        return rng.getrandbits(32), rng.getrandbits(32)
    exponent = rng.randint(1, 254)
    a = rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)
    other = max(0, min(255, exponent + rng.randint(-30, 30)))
    b = rng.getrandbits(1) << 31 | other << 23 | rng.getrandbits(23)
    if choice > 0.85:
        b = ((a ^ model.SIGN) + rng.randint(-4, 4)) & model.MASK32
    return a, b


# FP32 ADD

def test_adder_matches_exact_rounding_on_random_operands():
    rng = random.Random(2024)
    for _ in range(20000):
        a, b = random_pair(rng)
        assert model.fp32_add(a, b) == model.reference_add(a, b), f"{a:08x} + {b:08x}"
        model.checked_add(a, b)


def test_adder_vectors_match_exact_rounding():
    lines = read_words(CASES / "fp32_add.hex")
    assert len(lines) > 2000
    for word in lines:
        a, b, total = word & model.MASK32, (word >> 32) & model.MASK32, word >> 64
        assert total == model.reference_add(a, b), f"{a:08x} + {b:08x}"
        s, e = model.split_add(a, b)
        assert s == total
        model.check_split(a, b, s, e)


@pytest.mark.parametrize("a, b, total", [
    (ONE, 0x33800000, ONE),                          # 1 + 2^-24 ties to even, down
    (0x3F800001, 0x33800000, 0x3F800002),            # 1 + 2^-23 + 2^-24 ties to even, up
    (ONE, 0xB3000000, ONE),                          # 1 - 2^-25 rounds back to 1
    (ONE, 0xB3800000, 0x3F7FFFFF),                   # 1 - 2^-24 is exact below 1
    (model.FLT_MAX, 0x73000000, model.POS_INF),      # half an ulp past FLT_MAX ties to overflow
    (model.FLT_MAX, 0x72FFFFFF, model.FLT_MAX),
    (0xFF7FFFFF, 0xF3000000, model.NEG_INF),
    (0x00C00000, 0x80800000, 0x00000000),            # 2^-127 flushes to +0
    (0x80C00000, 0x00800000, model.SIGN),            # and to -0 with the sign of the sum
    (0x01000000, 0x80800000, 0x00800000),            # exactly 2^-126 is kept
    (0x3E800000, 0xBE800000, 0x00000000),            # x + (-x) = +0
    (model.SIGN, model.SIGN, model.SIGN),
    (model.SIGN, 0x00000000, 0x00000000),
    (0x00000001, 0x80000001, 0x00000000),            # denormals read as zeros of their own sign
    (0x80000001, 0x80000001, model.SIGN),
    (0x007FFFFF, ONE, ONE),
    (model.POS_INF, model.NEG_INF, model.DEFAULT_NAN),
    (model.POS_INF, model.FLT_MAX, model.POS_INF),
    (0xFF800001, ONE, model.DEFAULT_NAN),
    (0x7FC12345, model.POS_INF, model.DEFAULT_NAN),
    (bits(-2.5e38), bits(-2.5e38), model.NEG_INF),
    (0x7F000000, 0x00800000, 0x7F000000),            # exponent gap of 253
])
def test_adder_named_cases(a, b, total):
    assert model.fp32_add(a, b) == total
    assert model.reference_add(a, b) == total
    model.checked_add(a, b)


# SPLIT CHECK

def test_split_terms_sum_to_the_exact_value():
    a, b = bits(0.7), bits(3.1e-6)
    s, e = model.split_add(a, b)
    assert e is not None and e != 0
    assert model.value(s) + model.value(e, keep_denormal=True) == model.value(a) + model.value(b)


def test_split_error_may_be_denormal():
    a, b = 0x02000001, 0x00800001
    s, e = model.split_add(a, b)
    assert model.is_denormal(e)
    model.check_split(a, b, s, e)


def test_split_check_rejects_a_corrupted_sum():
    a, b = bits(0.7), bits(3.1e-6)
    s, e = model.split_add(a, b)
    with pytest.raises(model.SplitError):
        model.check_split(a, b, s ^ 1, e)

    # a consistent split around a sum one ulp off
    wrong = s + 1
    error = model.value(a) + model.value(b) - model.value(wrong)
    with pytest.raises(model.SplitError):
        model.check_split(a, b, wrong, model.encode_exact(error))


def test_split_check_rejects_a_tie_rounded_to_odd():
    a, b = 0x3F800001, 0x33800000
    with pytest.raises(model.SplitError):
        model.check_split(a, b, 0x3F800001, 0x33800000)


def test_split_check_rejects_wrong_overflow_and_flush():
    with pytest.raises(model.SplitError):
        model.check_split(bits(2.5e38), bits(2.5e38), model.FLT_MAX, None)
    with pytest.raises(model.SplitError):
        model.check_split(0x00C00000, 0x80800000, model.SIGN, None)
    with pytest.raises(model.SplitError):
        model.check_split(0x00C00000, 0x80800000, 0x00400000, 0x00000000)


def test_split_check_stops_a_model_with_a_bad_adder(monkeypatch):
    exact = model.fp32_add

    def truncating(a, b):
        total = exact(a, b)
        return total - 1 if total & 0x7FFFFF and (total >> 23) & 0xFF not in (0, 0xFF) else total

    rows = gen_cases.class_tile(random.Random(3), 4, "unit")
    monkeypatch.setattr(model, "fp32_add", truncating)
    with pytest.raises(model.SplitError):
        model.compress(rows)


# PLANE FIT

def test_tile_with_dx_overflow_goes_raw_without_stopping():
    z = [[bits(0.25 + 0.01 * c) for c in range(8)] for _ in range(8)]
    z[0][0], z[0][1] = bits(-2.5e38), bits(2.5e38)
    rows = [model.pack_row(row) for row in z]
    tile = model.compress(rows)
    assert tile.dx == model.POS_INF
    assert model.split_add(z[0][1], model.negate(z[0][0])) == (model.POS_INF, None)
    assert "overflow" in [record.kind for record in tile.adds]
    assert tile.causes == ["wide"] and tile.code == model.CODE_RAW
    assert tile.sectors == rows


def test_flush_to_zero_tile():
    rows = gen_cases.build_rows(0x01800000, 0x01800000, 0x01100000, [[0] * 8 for _ in range(8)])
    tile = model.compress(rows)
    assert tile.dy == 0x80E00000
    assert tile.row_starts[2] == 0
    assert [record.kind for record in tile.adds].count("flush") == 1
    assert tile.code == 1 and tile.count == 1


def test_fit_follows_the_add_order():
    rows = gen_cases.class_tile(random.Random(11), 8, "unit")
    tile = model.compress(rows)
    z = tile.z
    assert tile.dx == model.fp32_add(z[0][1], model.negate(z[0][0]))
    assert tile.dy == model.fp32_add(z[1][0], model.negate(z[0][0]))
    for r in range(1, 8):
        assert tile.row_starts[r] == model.fp32_add(tile.row_starts[r - 1], tile.dy)
    for r in range(8):
        for c in range(1, 8):
            assert tile.predictions[r][c] == model.fp32_add(tile.predictions[r][c - 1], tile.dx)
    assert tile.residuals[0] == 0
    assert len(tile.adds) == 2 + 7 + 56


def test_ordered_map():
    assert model.ordered(0x00000000) == 0x80000000
    assert model.ordered(model.SIGN) == 0x7FFFFFFF
    assert model.ordered(model.NEG_INF) == 0x007FFFFF
    assert model.ordered(model.POS_INF) == 0xFF800000
    samples = sorted([bits(x) for x in (-3.0, -1e-20, 1e-20, 0.5, 2.0)], key=model.ordered)
    assert samples == [bits(x) for x in (-3.0, -1e-20, 1e-20, 0.5, 2.0)]
    for x in (0, model.SIGN, ONE, 0xC0490FDB):
        assert model.from_ordered(model.ordered(x)) == x


# WIDTHS AND CODES

@pytest.mark.parametrize("width, following", [(2, 4), (4, 8), (8, 12), (12, 16), (16, None)])
def test_width_boundaries(width, following):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    assert model.residual_width(low) == width
    assert model.residual_width(high) == width
    assert model.residual_width(low - 1) == following
    assert model.residual_width(high + 1) == following

    for residual, expected in ((low, width), (high, width), (low - 1, following), (high + 1, following)):
        tile = model.compress(gen_cases.boundary_tile(residual))
        assert tile.residuals[8 * 5 + 6] == residual
        assert tile.width == expected
        assert tile.code == (model.CODE_RAW if expected is None else model.CODE_OF_WIDTH[expected])


def test_width_zero():
    assert model.residual_width(0) == 0
    assert model.residual_width(1) == 2 and model.residual_width(-1) == 2
    assert model.compress(gen_cases.boundary_tile(0)).code == 1


def test_codes_and_sector_counts():
    assert {width: model.CODE_OF_WIDTH[width] for width in model.WIDTHS} == {0: 1, 2: 2, 4: 3, 8: 4, 12: 5, 16: 6}
    assert [model.sector_count(width) for width in model.WIDTHS] == [1, 1, 2, 3, 4, 5]


# SECTOR LAYOUTS

@pytest.mark.parametrize("width", model.WIDTHS)
def test_compressed_layout(width):
    rows = gen_cases.class_tile(random.Random(100 + width), width)
    tile = model.compress(rows)
    assert tile.width == width and tile.count == model.sector_count(width) == len(tile.sectors)

    stream = sum(sector << (256 * k) for k, sector in enumerate(tile.sectors))
    assert stream & model.MASK32 == tile.z[0][0]
    assert (stream >> 32) & model.MASK32 == tile.dx
    assert (stream >> 64) & model.MASK32 == tile.dy
    assert (stream >> 96) & 0xF == tile.code
    assert (stream >> 100) & ((1 << 28) - 1) == 0
    end = 128 + 64 * width
    assert stream >> end == 0
    for i, residual in enumerate(tile.residuals):
        if width:
            field = (stream >> (128 + width * i)) & ((1 << width) - 1)
            assert field == residual & ((1 << width) - 1)
        else:
            assert residual == 0
    assert tile.header_word() == tile.code | tile.count << 4 | width << 8
    assert model.decompress(tile.sectors, tile.code) == rows


def test_raw_layout_and_force_raw():
    rows = gen_cases.raw_tile(random.Random(5), "infinity")
    tile = model.compress(rows)
    assert tile.code == model.CODE_RAW and tile.count == 8 and tile.sectors == rows
    assert tile.header_word() == 0xFF87

    rows = gen_cases.class_tile(random.Random(6), 2)
    tile = model.compress(rows, force_raw=True)
    assert tile.causes == ["force"] and tile.sectors == rows and tile.code == model.CODE_RAW


def test_zeros_are_ordinary_samples():
    tile = model.compress(gen_cases.uniform_rows(0))
    assert not tile.causes and tile.code == 1


# METADATA AND BLOCK

def test_metadata_packing_and_addresses():
    block = model.Block()
    block.configure(surface_base=(1 << 35) - 20, meta_base=(1 << 35) - 3)
    compressed = gen_cases.class_tile(random.Random(7), 4)
    raw = gen_cases.raw_tile(random.Random(8), "nan")

    for index, rows in ((0, compressed), (1, raw), (15, compressed), (16, raw), (63, compressed),
                        (64, raw), (4095, compressed), (16, compressed)):
        block.tile(index, rows)
    assert [sector.address for sector in block.sent[:2]] == [(1 << 35) - 20, (1 << 35) - 19]
    assert all(sector.count == 2 for sector in block.sent[:2])
    last = [sector for sector in block.sent if sector.count == 2][-2:]
    assert last[0].address == ((1 << 35) - 20 + 8 * 16) & model.ADDRESS_MASK

    tiles_sent = len(block.sent)
    block.flush()
    metadata = block.sent[tiles_sent:]
    assert len(metadata) == 64
    assert [sector.address for sector in metadata[:4]] == [(1 << 35) - 3, (1 << 35) - 2, (1 << 35) - 1, 0]
    assert all(sector.count == 1 for sector in metadata)

    def code(index):
        return (metadata[index // 64].data >> (4 * (index % 64))) & 0xF

    assert [code(i) for i in (0, 1, 15, 16, 63, 64, 4095, 2)] == [3, 7, 3, 3, 3, 7, 3, 0]
    assert block.metadata[1] == 3
    assert block.metadata[0] & 0xF0 == 0x70
    assert block.tiles == 8 and block.raw_tiles == 3
    assert block.sectors == 5 * 2 + 3 * 8 + 64

    block.clear()
    block.flush()
    assert all(sector.data == 0 for sector in block.sent[-64:])


def test_run_plays_events_in_order():
    compressed = gen_cases.class_tile(random.Random(9), 0)
    sent, metadata = model.run([
        ("clear",),
        ("config", {"surface_base": 0x100, "meta_base": 0x4000}),
        ("tile", 5, compressed),
        ("config", {"force_raw": 1}),
        ("tile", 6, compressed),
        ("flush",),
    ])
    assert [(sector.address, sector.count) for sector in sent[:9]] == \
        [(0x128, 1)] + [(0x130 + k, 8) for k in range(8)]
    assert sent[9].address == 0x4000 and (sent[9].data >> 20) & 0xFF == 0x71
    assert len(sent) == 9 + 64
    assert metadata[0] == 0x71 << 20


# VECTOR FILES

def test_committed_vectors_match_the_generator(tmp_path):
    gen_cases.generate(tmp_path)
    for name in TILE_FILES + ("fp32_add",):
        committed = (CASES / f"{name}.hex").read_text()
        assert committed.startswith("// generated by model/gen_cases.py, do not edit\n// seed ")
        assert (tmp_path / f"{name}.hex").read_text() == committed, f"{name}.hex is stale"


@pytest.mark.parametrize("name", TILE_FILES)
def test_vector_records(name):
    for record in read_records(name):
        header, rows, sectors = record[0], record[1:9], record[9:]
        code, count, width = header & 0xF, (header >> 4) & 0xF, (header >> 8) & 0xFF
        assert header >> 16 == 0 and 1 <= code <= 7
        assert all(sector == 0 for sector in sectors[count:])
        tile = gen_cases.compress(rows)
        assert tile.sectors == sectors[:count] and tile.code == code
        if code == model.CODE_RAW:
            assert (count, width) == (8, 255) and sectors == rows
        else:
            assert width == model.WIDTHS[code - 1] and count == model.sector_count(width)
            assert model.decompress(sectors[:count], code) == rows


def test_vector_mix():
    def classes(name):
        counts = {}
        for record in read_records(name):
            tile = gen_cases.compress(record[1:9])
            key = tile.causes[0] if tile.raw else tile.width
            counts[key] = counts.get(key, 0) + 1
        return counts

    workload = classes("workload")
    assert 550 <= sum(workload.values()) <= 650
    raw = sum(workload.get(cause, 0) for cause in ("nan", "infinity", "denormal", "wide"))
    assert 0.10 <= raw / sum(workload.values()) <= 0.15
    assert set(workload) == set(model.WIDTHS) | {"nan", "infinity", "denormal", "wide"}
    assert set(classes("corners")) == set(workload)
    assert classes("wide16") == {16: 64}
    assert classes("nan") == {"nan": 128}
