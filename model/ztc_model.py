from dataclasses import dataclass, field
from fractions import Fraction

# FP32 ENCODING

SIGN = 0x80000000
MASK32 = 0xFFFFFFFF
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
DEFAULT_NAN = 0x7FC00000
FLT_MAX = 0x7F7FFFFF
MIN_NORMAL = Fraction(1, 2**126)


class SplitError(AssertionError):
    pass


def fields(x):
    return x >> 31, (x >> 23) & 0xFF, x & 0x7FFFFF


def is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def is_inf(x):
    return x & 0x7FFFFFFF == POS_INF


def is_denormal(x):
    return (x >> 23) & 0xFF == 0 and x & 0x7FFFFF != 0


def is_zero(x):
    return x & 0x7FFFFFFF == 0


def negate(x):
    return x ^ SIGN


def value(x, keep_denormal=False):
    """Exact value of finite FP32 bits. Denormals read as zero unless kept."""
    sign, exponent, mantissa = fields(x)
    if exponent == 0xFF:
        raise ValueError(f"not finite: {x:08x}")
    if exponent == 0:
        magnitude = scaled_value(mantissa, -149) if keep_denormal else Fraction(0)
    else:
        magnitude = scaled_value((1 << 23) | mantissa, exponent - 150)
    return -magnitude if sign else magnitude


def scaled_value(integer, exponent):
    return Fraction(integer << exponent) if exponent >= 0 else Fraction(integer, 1 << -exponent)


def pow2(exponent):
    return Fraction(1 << exponent) if exponent >= 0 else Fraction(1, 1 << -exponent)


def floor_log2(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if pow2(exponent) > magnitude:
        exponent -= 1
    return exponent


def encode_exact(v):
    """FP32 bits of a value that must be representable, denormals allowed."""
    if v == 0:
        return 0
    sign = SIGN if v < 0 else 0
    magnitude = abs(v)
    exponent = max(floor_log2(magnitude), -126)
    scaled = magnitude / pow2(exponent - 23)
    if scaled.denominator != 1 or scaled >= 2**24 or exponent > 127:
        raise SplitError(f"{v} is not representable in FP32")
    significand = scaled.numerator
    if significand < 1 << 23:
        return sign | significand
    return sign | (exponent + 127) << 23 | (significand & 0x7FFFFF)


# FP32 ADD, HARDWARE ORDER

def fp32_add(a, b):
    """Add as the datapath does it: align with guard, round and sticky bits, normalize, round to nearest even."""
    sign_a, exp_a, man_a = fields(a)
    sign_b, exp_b, man_b = fields(b)

    # specials
    if is_nan(a) or is_nan(b):
        return DEFAULT_NAN
    if exp_a == 0xFF and exp_b == 0xFF:
        return a if sign_a == sign_b else DEFAULT_NAN
    if exp_a == 0xFF:
        return a
    if exp_b == 0xFF:
        return b

    # denormal operands read as zero
    sig_a = (1 << 23) | man_a if exp_a else 0
    sig_b = (1 << 23) | man_b if exp_b else 0
    if sig_a == 0 and sig_b == 0:
        return SIGN if sign_a and sign_b else 0
    if sig_b == 0:
        return a
    if sig_a == 0:
        return b

    # larger magnitude first
    if (exp_b, sig_b) > (exp_a, sig_a):
        sign_a, exp_a, sig_a, sign_b, exp_b, sig_b = sign_b, exp_b, sig_b, sign_a, exp_a, sig_a

    # alignment
    shift = exp_a - exp_b
    wide_b = sig_b << 3
    if shift >= 27:
        aligned_b = 1
    else:
        aligned_b = wide_b >> shift
        if wide_b & ((1 << shift) - 1):
            aligned_b |= 1
    wide_a = sig_a << 3
    total = wide_a - aligned_b if sign_a != sign_b else wide_a + aligned_b
    if total == 0:
        return 0

    # normalization
    exponent = exp_a
    if total >> 27:
        total = (total >> 1) | (total & 1)
        exponent += 1
    else:
        lead = total.bit_length() - 1
        total <<= 26 - lead
        exponent -= 26 - lead
    if exponent <= 0:
        return SIGN if sign_a else 0

    # rounding
    significand = total >> 3
    guard = (total >> 2) & 1
    rest = total & 3
    if guard and (rest or significand & 1):
        significand += 1
        if significand >> 24:
            significand >>= 1
            exponent += 1
    if exponent >= 0xFF:
        return NEG_INF if sign_a else POS_INF
    return (SIGN if sign_a else 0) | exponent << 23 | (significand & 0x7FFFFF)


# FP32 ADD, EXACT RATIONAL ROUNDING

def round_exact(total):
    """Round an exact nonzero sum as the specification states: flush, nearest even, overflow."""
    sign = SIGN if total < 0 else 0
    magnitude = abs(total)
    if magnitude < MIN_NORMAL:
        return sign
    exponent = floor_log2(magnitude)
    scaled = magnitude / pow2(exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
        if significand == 1 << 24:
            significand >>= 1
            exponent += 1
    if exponent + 127 >= 0xFF:
        return sign | POS_INF
    return sign | (exponent + 127) << 23 | (significand & 0x7FFFFF)


def reference_add(a, b):
    if is_nan(a) or is_nan(b):
        return DEFAULT_NAN
    if is_inf(a) and is_inf(b):
        return a if a == b else DEFAULT_NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    total = value(a) + value(b)
    if total == 0:
        return SIGN if a >> 31 and b >> 31 else 0
    return round_exact(total)


# TWO-SUM SPLIT AND ITS CHECK

def split_add(a, b):
    """Rounded sum s and exact error e with a + b = s + e, as FP32 bits (e may be denormal).

    The error keeps every bit that alignment and rounding drop, in the manner of the
    residual register (Low-Cost Microarchitectural Support for Improved Floating-Point
    Accuracy, Section II.A) and of Recycled Error Bits (Section 6.2, Recycling Error).
    e is None where the sum is not a finite, unflushed value, because no finite error
    term exists for an infinity, a NaN or a flushed sum.
    """
    s = fp32_add(a, b)
    if is_nan(a) or is_nan(b) or is_inf(a) or is_inf(b) or is_nan(s) or is_inf(s):
        return s, None

    # exact sum on the finest grid of the three terms
    terms = []
    for x in (a, b, s):
        sign, exponent, mantissa = fields(x)
        significand = (1 << 23) | mantissa if exponent else 0
        terms.append((-1 if sign else 1, significand, max(exponent, 1)))
    grid = min(exponent for _, _, exponent in terms)
    (sa, ma, ea), (sb, mb, eb), (ss, ms, es) = terms
    error = sa * (ma << (ea - grid)) + sb * (mb << (eb - grid)) - ss * (ms << (es - grid))
    if ms == 0 and error != 0:
        return s, None
    return s, encode_exact(scaled_value(error, grid - 150))


def neighbour_gap(s, upward):
    """Distance from s to the next 24-bit value away from or toward zero, exponent unbounded."""
    _, exponent, mantissa = fields(s)
    ulp = pow2(exponent - 150)
    toward_zero = (s >> 31 == 0) != upward
    if toward_zero and mantissa == 0 and exponent > 1:
        return ulp / 2
    return ulp


def check_split(a, b, s, e):
    """Raise SplitError unless s is the correctly rounded sum of a and b.

    A finite, unflushed sum is checked through its split: s + e must equal the exact
    sum, |e| must be at most half the gap to the neighbour on the side of the exact sum,
    and a tie must leave s with an even significand. Overflowed, flushed and special
    sums are checked against exact rational rounding instead.
    """
    if e is None:
        expected = reference_add(a, b)
        if s != expected:
            raise SplitError(f"{a:08x} + {b:08x}: sum {s:08x}, exact rounding gives {expected:08x}")
        if not (is_nan(s) or is_inf(s) or is_zero(s)):
            raise SplitError(f"{a:08x} + {b:08x}: finite sum {s:08x} without an error term")
        return
    if is_nan(s) or is_inf(s) or is_denormal(s):
        raise SplitError(f"{a:08x} + {b:08x}: sum {s:08x} cannot carry an error term")

    exact = value(a) + value(b)
    error = value(e, keep_denormal=True)
    if value(s) + error != exact:
        raise SplitError(f"{a:08x} + {b:08x}: s {s:08x} + e {e:08x} differs from the exact sum")
    if is_zero(s):
        if error != 0:
            raise SplitError(f"{a:08x} + {b:08x}: zero sum with a nonzero error")
        if s != reference_add(a, b):
            raise SplitError(f"{a:08x} + {b:08x}: zero of the wrong sign {s:08x}")
        return
    if abs(exact) < MIN_NORMAL:
        raise SplitError(f"{a:08x} + {b:08x}: sum {s:08x} should have been flushed")
    half_gap = neighbour_gap(s, error > 0) / 2
    if abs(error) > half_gap:
        raise SplitError(f"{a:08x} + {b:08x}: sum {s:08x} is not the nearest value")
    if abs(error) == half_gap and fields(s)[2] & 1:
        raise SplitError(f"{a:08x} + {b:08x}: tie rounded to odd {s:08x}")


@dataclass
class AddRecord:
    a: int
    b: int
    s: int
    e: int | None
    kind: str  # exact, inexact, tie, cancel, flush, overflow, special


def classify_add(a, b, s, e):
    if is_nan(a) or is_nan(b) or is_inf(a) or is_inf(b):
        return "special"
    if is_inf(s):
        return "overflow"
    if e is None:
        return "flush"
    if is_zero(s) and not (is_zero(a) or is_denormal(a)):
        return "cancel"
    if e & 0x7FFFFFFF == 0:
        return "exact"
    half_gap = neighbour_gap(s, not (e >> 31)) / 2
    return "tie" if abs(value(e, keep_denormal=True)) == half_gap else "inexact"


def checked_add(a, b, log=None):
    s, e = split_add(a, b)
    check_split(a, b, s, e)
    if log is not None:
        log.append(AddRecord(a, b, s, e, classify_add(a, b, s, e)))
    return s


# ORDER-PRESERVING MAP AND WIDTHS

WIDTHS = (0, 2, 4, 8, 12, 16)
WIDE = None
CODE_OF_WIDTH = {0: 1, 2: 2, 4: 3, 8: 4, 12: 5, 16: 6}
CODE_RAW = 7
SECTORS_RAW = 8


def ordered(z):
    return (~z & MASK32) if z >> 31 else (z | SIGN)


def from_ordered(u):
    return (u ^ SIGN) if u >> 31 else (~u & MASK32)


def residual_width(residual):
    if residual == 0:
        return 0
    for width in WIDTHS[1:]:
        if -(1 << (width - 1)) <= residual <= (1 << (width - 1)) - 1:
            return width
    return WIDE


def tile_width(widths):
    if any(width is WIDE for width in widths):
        return WIDE
    return max(widths)


def sector_count(width):
    return -(-(128 + 64 * width) // 256)


# ROWS

def unpack_row(word):
    return [(word >> (32 * c)) & MASK32 for c in range(8)]


def pack_row(samples):
    word = 0
    for c, sample in enumerate(samples):
        word |= (sample & MASK32) << (32 * c)
    return word


# TILE COMPRESSION

@dataclass
class Tile:
    rows: list  # eight 256-bit words as on rop_data
    z: list
    dx: int
    dy: int
    row_starts: list
    predictions: list
    residuals: list
    widths: list
    width: int | None  # None is WIDE
    causes: list  # nan, infinity, denormal, wide, force
    code: int
    count: int
    sectors: list  # 256-bit payloads
    adds: list = field(default_factory=list)

    @property
    def raw(self):
        return self.code == CODE_RAW

    @property
    def anchor(self):
        return self.z[0][0]

    @property
    def row_classes(self):
        return [6 if width is WIDE else WIDTHS.index(width)
                for width in (tile_width(self.widths[8 * r:8 * r + 8]) for r in range(8))]

    def header_word(self):
        width = 255 if self.raw else self.width
        return self.code | self.count << 4 | width << 8


def plane_fit(z, log=None, check=True):
    def add(a, b):
        return checked_add(a, b, log) if check else fp32_add(a, b)

    z00 = z[0][0]
    dx = add(z[0][1], negate(z00))
    dy = add(z[1][0], negate(z00))
    row_starts = [z00]
    for r in range(1, 8):
        row_starts.append(add(row_starts[-1], dy))
    predictions = []
    for r in range(8):
        row = [row_starts[r]]
        for c in range(1, 8):
            row.append(add(row[-1], dx))
        predictions.append(row)
    return dx, dy, row_starts, predictions


def input_causes(samples):
    causes = []
    if any(is_nan(x) for x in samples):
        causes.append("nan")
    if any(is_inf(x) for x in samples):
        causes.append("infinity")
    if any(is_denormal(x) for x in samples):
        causes.append("denormal")
    return causes


def compressed_sectors(anchor, dx, dy, code, width, residuals):
    stream = anchor | dx << 32 | dy << 64 | code << 96
    if width:
        mask = (1 << width) - 1
        for i, residual in enumerate(residuals):
            stream |= (residual & mask) << (128 + width * i)
    return [(stream >> (256 * k)) & ((1 << 256) - 1) for k in range(sector_count(width))]


def compress(rows, force_raw=False):
    z = [unpack_row(word) for word in rows]
    adds = []
    dx, dy, row_starts, predictions = plane_fit(z, adds)

    residuals = [ordered(z[r][c]) - ordered(predictions[r][c]) for r in range(8) for c in range(8)]
    widths = [residual_width(residual) for residual in residuals]
    width = tile_width(widths)

    causes = input_causes([x for row in z for x in row])
    if width is WIDE:
        causes.append("wide")
    if force_raw:
        causes.append("force")

    if causes:
        code, count, sectors = CODE_RAW, SECTORS_RAW, list(rows)
    else:
        code = CODE_OF_WIDTH[width]
        count = sector_count(width)
        sectors = compressed_sectors(z[0][0], dx, dy, code, width, residuals)
    return Tile(list(rows), z, dx, dy, row_starts, predictions, residuals, widths, width,
                causes, code, count, sectors, adds)


def decompress(sectors, code):
    """Rebuild the rows from a tile's sectors, as the read side does."""
    if code == CODE_RAW:
        return list(sectors)
    width = WIDTHS[code - 1]
    stream = 0
    for k, sector in enumerate(sectors):
        stream |= sector << (256 * k)
    anchor, dx, dy = stream & MASK32, (stream >> 32) & MASK32, (stream >> 64) & MASK32
    row_start = anchor
    rows = []
    for r in range(8):
        if r:
            row_start = fp32_add(row_start, dy)
        prediction = row_start
        samples = []
        for c in range(8):
            if c:
                prediction = fp32_add(prediction, dx)
            residual = 0
            if width:
                field_bits = (stream >> (128 + width * (8 * r + c))) & ((1 << width) - 1)
                residual = field_bits - (1 << width) if field_bits >> (width - 1) else field_bits
            samples.append(from_ordered((ordered(prediction) + residual) & MASK32))
        rows.append(pack_row(samples))
    return rows


# BLOCK AT THE TRANSACTION LEVEL

ADDRESS_MASK = (1 << 35) - 1
METADATA_WORDS = 256
METADATA_SECTORS = 64


@dataclass
class Sector:
    address: int
    count: int
    data: int


class Block:
    """Sectors and metadata as seen at the ports, one transaction at a time.

    The metadata SRAM is not reset, so its power-up contents are unknown to the block.
    The model starts from the words given (zero by default) and the testbench must
    issue a clear before it compares a flush.
    """

    def __init__(self, metadata=None):
        self.surface_base = 0
        self.meta_base = 0
        self.force_raw = False
        self.metadata = list(metadata) if metadata is not None else [0] * METADATA_WORDS
        self.sent = []
        self.tiles = 0
        self.raw_tiles = 0
        self.sectors = 0

    def configure(self, surface_base=None, force_raw=None, meta_base=None):
        if surface_base is not None:
            self.surface_base = surface_base & ADDRESS_MASK
        if force_raw is not None:
            self.force_raw = bool(force_raw)
        if meta_base is not None:
            self.meta_base = meta_base & ADDRESS_MASK

    def tile(self, index, rows):
        index &= 0xFFF
        result = compress(rows, self.force_raw)
        for k, data in enumerate(result.sectors):
            address = (self.surface_base + 8 * index + k) & ADDRESS_MASK
            self.sent.append(Sector(address, result.count, data))

        word = index >> 4
        nibble = 4 * (index & 15)
        self.metadata[word] = (self.metadata[word] & ~(0xF << nibble)) | result.code << nibble

        self.tiles = (self.tiles + 1) & MASK32
        self.raw_tiles = (self.raw_tiles + result.raw) & MASK32
        self.sectors = (self.sectors + result.count) & MASK32
        return result

    def flush(self):
        for i, data in enumerate(metadata_sectors(self.metadata)):
            self.sent.append(Sector((self.meta_base + i) & ADDRESS_MASK, 1, data))
        self.sectors = (self.sectors + METADATA_SECTORS) & MASK32

    def clear(self):
        self.metadata = [0] * METADATA_WORDS

    def core_reset(self):
        self.tiles = 0
        self.raw_tiles = 0
        self.sectors = 0

    def code(self, index):
        return (self.metadata[index >> 4] >> (4 * (index & 15))) & 0xF


def metadata_sectors(words):
    sectors = []
    for i in range(METADATA_SECTORS):
        data = 0
        for q in range(4):
            data |= (words[4 * i + q] & ((1 << 64) - 1)) << (64 * q)
        sectors.append(data)
    return sectors


def run(events, metadata=None):
    """Play ("config", dict), ("tile", index, rows), ("flush",), ("clear",) in order."""
    block = Block(metadata)
    for event in events:
        kind = event[0]
        if kind == "config":
            block.configure(**event[1])
        elif kind == "tile":
            block.tile(event[1], event[2])
        elif kind == "flush":
            block.flush()
        elif kind == "clear":
            block.clear()
        else:
            raise ValueError(f"unknown event {kind}")
    return block.sent, block.metadata
