"""Bit-exact reference model of the Palpable-MBE motion-blur engine.

The model follows doc/specification.rst. It is not cycle accurate: it maps the
accepted input pixels of a field to the output pixels, in order. Only the
register STALL_COUNT is modelled edge by edge, from the input handshake.
"""

from dataclasses import dataclass, field

DEPTH = 8
STRIPE_USEFUL = 480
APRON = 16
RECIPROCAL = {1: 65536, 2: 32768, 3: 21845, 4: 16384, 5: 13107, 6: 10923, 7: 9362}
DROPPED_COLUMNS = 13
MAPPING_LIMIT = 106

# registers by byte address; the identifier holds the version in its low byte
IDENTIFIER = 0x4D424504
REGISTERS = {
    0x00: "ID",
    0x04: "CONTROL",
    0x08: "STATUS",
    0x0C: "IMAGE_WIDTH",
    0x10: "FIELD_HEIGHT",
    0x14: "SHUTTER",
    0x18: "STALL_COUNT",
    0x1C: "MBIST_STATUS",
    0x20: "CUR_A",
    0x24: "CUR_B",
    0x28: "CUR_C",
    0x2C: "CUR_D",
    0x30: "CUR_E",
    0x34: "CUR_F",
    0x40: "PREV_A",
    0x44: "PREV_B",
    0x48: "PREV_C",
    0x4C: "PREV_D",
    0x50: "PREV_E",
    0x54: "PREV_F",
}
STALL_BITS = 24


def identity():
    return [4096, 0, 0, 0, 4096, 0]


@dataclass
class Params:
    """One parameter set: transforms as six signed 24-bit integers (A..F)."""

    current: list = field(default_factory=identity)
    previous: list = field(default_factory=identity)
    shutter: int = 256
    width: int = 1920
    height: int = 540


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def rdiv(numerator, denominator):
    """Quotient rounded to nearest, halves away from zero."""
    sign = -1 if (numerator < 0) != (denominator < 0) else 1
    a = abs(numerator)
    b = abs(denominator)
    return sign * ((2 * a + b) // (2 * b))


def stripe_widths(width):
    """Pixels per line of each stripe, aprons included."""
    count = -(-width // STRIPE_USEFUL)
    return [min(STRIPE_USEFUL, width - STRIPE_USEFUL * k) + 2 * APRON for k in range(count)]


@dataclass
class Setup:
    major_y: bool
    step: int
    coefficients: tuple
    widths: list
    height: int
    lmax: int


def setup(params, depth=DEPTH):
    """Per-field setup from the active set."""
    cur = [signed24(v) for v in params.current]
    prev = [signed24(v) for v in params.previous]
    da, db, dc, dd, de, df = [c - p for c, p in zip(cur, prev)]
    xc = params.width // 2
    yc = params.height // 2
    vxc = da * xc + db * yc + dc
    vyc = dd * xc + de * yc + df
    if vxc == 0 and vyc == 0:
        major_y, step = False, 0
    elif abs(vyc) >= abs(vxc):
        major_y, step = True, rdiv(256 * vxc, vyc)
    else:
        n = max(-255, min(255, rdiv(256 * vyc, vxc)))
        if n >= 0:
            major_y, step = False, n
        elif -n <= MAPPING_LIMIT:
            major_y, step = False, 0
        else:
            major_y, step = True, -256
    sigma = params.shutter & 0x1FF
    coefficients = tuple(sigma * d for d in (da, db, dc, dd, de, df))
    return Setup(major_y, step, coefficients, stripe_widths(params.width), params.height, depth - 1)


def target_length(s, x, y):
    """Lt of the pixel at absolute column x and line y."""
    ga, gb, gc, ha, hb, hc = s.coefficients
    gx = ga * x + gb * y + gc
    gy = ha * x + hb * y + hc
    m = max(abs(gx), abs(gy))
    return max(1, min(s.lmax, (m + (1 << 19)) >> 20))


def phase(s, x, y):
    c = y if s.major_y else x
    return (s.step * c) % 256


def offset(s, f, j):
    """delta_j = ceil((N j - f) / 256)."""
    return -((f - s.step * j) // 256)


def walk(s, f, column, line, j):
    d = offset(s, f, j)
    if s.major_y:
        return column - d, line - j
    return column - j, line - d


def truncated_product(total, reciprocal):
    """Product of the 13-bit sum and the 17-bit constant, columns 0..12 dropped."""
    product = 0
    for i in range(13):
        if not (total >> i) & 1:
            continue
        for j in range(17):
            if (reciprocal >> j) & 1 and i + j >= DROPPED_COLUMNS:
                product += 1 << (i + j)
    return product


_tables = {}


def normalize(total, length):
    if length not in _tables:
        reciprocal = RECIPROCAL[length]
        _tables[length] = [min(1023, (truncated_product(t, reciprocal) + (1 << 15)) >> 16) for t in range(8192)]
    return _tables[length][total]


class Pass:
    """One box pass over one stripe; pixels are fed in raster order."""

    def __init__(self, s, width):
        self.s = s
        self.width = width
        self.samples = {}
        self.sums = {}
        self.lengths = {}

    def inside(self, column, line):
        return 0 <= column < self.width and line >= 0

    def sample(self, column, line):
        """Y, Cb, Cr, K of a pixel, with the chroma pair of its columns."""
        even = self.samples[(column & ~1, line)]
        odd = self.samples[(column | 1, line)]
        luma, _, key = self.samples[(column, line)]
        return (luma, even[1], odd[1], key)

    def push_pair(self, column, line, even, odd, length, f_even, f_odd):
        """Feed the pair (column, column + 1); returns the two results."""
        self.samples[(column, line)] = even
        self.samples[(column + 1, line)] = odd
        return [self.step(column, line, length[0], f_even), self.step(column + 1, line, length[1], f_odd)]

    def step(self, column, line, target, f):
        s = self.s
        pred = walk(s, f, column, line, 1)
        if self.inside(*pred):
            lp = self.lengths[pred]
            sp = self.sums[pred]
        else:
            lp = 0
            sp = (0, 0, 0, 0)
        length = min(max(target, lp - 1), lp + 1)
        now = self.sample(column, line)
        total = [a + b for a, b in zip(sp, now)]
        if length <= lp:
            tail = self.sample(*walk(s, f, column, line, lp))
            total = [a - b for a, b in zip(total, tail)]
        if length < lp:
            tail = self.sample(*walk(s, f, column, line, lp - 1))
            total = [a - b for a, b in zip(total, tail)]
        assert all(0 <= t < 8192 for t in total)
        self.sums[(column, line)] = tuple(total)
        self.lengths[(column, line)] = length
        luma = normalize(total[0], length)
        chroma = normalize(total[1] if column % 2 == 0 else total[2], length)
        key = normalize(total[3], length)
        return (luma, chroma, key), length


def unpack(tdata):
    return (tdata & 0x3FF, (tdata >> 10) & 0x3FF, (tdata >> 20) & 0x3FF)


def pack(pixel):
    luma, chroma, key = pixel
    return luma | (chroma << 10) | (key << 20)


def field_positions(s):
    """(stripe, column, line) of every pixel of a field, in arrival order."""
    for k, width in enumerate(s.widths):
        for line in range(s.height):
            for column in range(width):
                yield k, column, line


def blur_field(params, pixels, depth=DEPTH, trace=None):
    """Output words (tdata, tuser) for the accepted pixels of one field.

    pixels holds the TDATA words of the field in arrival order, starting with
    the one that carried the field mark; it may stop early (an early mark).
    trace, if a list, receives (stripe, column, line, Lt, L0, L1) per pixel.
    """
    s = setup(params, depth)
    positions = list(field_positions(s))[: len(pixels)]
    out = []
    index = 0
    while index < len(positions):
        k, column, line = positions[index]
        if column == 0 and line == 0:
            width = s.widths[k]
            first = Pass(s, width)
            second = Pass(s, width)
        if index + 1 >= len(positions):
            break
        x = STRIPE_USEFUL * k - APRON + column
        targets = (target_length(s, x, line), target_length(s, x + 1, line))
        phases = (phase(s, x, line), phase(s, x + 1, line))
        even = unpack(pixels[index])
        odd = unpack(pixels[index + 1])
        (r0, l0), (r1, l1) = first.push_pair(column, line, even, odd, targets, *phases)
        (q0, m0), (q1, m1) = second.push_pair(column, line, r0, r1, targets, *phases)
        assert (l0, l1) == (m0, m1)
        for offset_column, result, target, length in ((0, q0, targets[0], l0), (1, q1, targets[1], l1)):
            c = column + offset_column
            if trace is not None:
                trace.append((k, c, line, target, length))
            if APRON <= c < width - APRON:
                tuser = (1 if c == APRON else 0) | (2 if (c == APRON and k == 0 and line == 0) else 0)
                out.append((pack(result), tuser))
        index += 2
    return out


def run_stream(words, param_for_field, depth=DEPTH):
    """Output of the engine for an input stream.

    words: (tdata, tuser) of every accepted input transfer, in order.
    param_for_field(n): the active Params of field n (0 for the first field).
    Returns (outputs, flags); flags counts LATE_MARK, EARLY_MARK and LINE_MARK events.
    """
    outputs = []
    flags = {"late": 0, "early": 0, "line": 0}
    fields = []
    current = None
    for tdata, tuser in words:
        if tuser & 2:
            current = []
            fields.append(current)
        if current is None:
            flags["late"] += 1
            continue
        current.append((tdata, tuser))
    for n, accepted in enumerate(fields):
        params = param_for_field(n)
        s = setup(params, depth)
        total = s.height * sum(s.widths)
        if len(accepted) > total:
            flags["late"] += len(accepted) - total
            accepted = accepted[:total]
        elif len(accepted) < total and n + 1 < len(fields):
            flags["early"] += 1
        for (tdata, tuser), (k, column, line) in zip(accepted, field_positions(s)):
            if bool(tuser & 1) != (column == 0):
                flags["line"] += 1
        outputs.extend(blur_field(params, [t for t, _ in accepted], depth))
    return outputs, flags



def stall_count(edges, bits=STALL_BITS):
    """STALL_COUNT after each clk edge, from the first edge after a core reset.

    edges holds (tvalid, tready, tuser bit 1) of the input port at each rising
    clk edge. A mark transfer publishes the count since the previous one, so
    the first after the reset only starts it; otherwise an edge with TVALID
    high and TREADY low adds one, saturating at bits ones.
    """
    limit = (1 << bits) - 1
    running = 0
    started = False
    stalls = 0
    fields = 0
    values = []
    for valid, ready, mark in edges:
        if valid and ready and mark:
            if started:
                stalls = running
                fields = (fields + 1) % 256
            running = 0
            started = True
        elif valid and not ready:
            running = min(running + 1, limit)
        values.append((fields << bits) | stalls)
    return values
