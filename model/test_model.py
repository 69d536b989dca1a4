"""Self-checks of the reference model against the definitions it implements."""

import random

import mbe_model as m


def walk_family(step, major_y):
    s = m.Setup(major_y, step, (0,) * 6, [512], 64, 7)
    for c in range(-16, 600):
        for j in range(1, 8):
            f = m.phase(s, c, c)
            column, line = m.walk(s, f, 100, 300, j)
            pred = m.walk(s, f, 100, 300, 1)
            xp = c - 1 if not major_y else c
            yp = c - 1 if major_y else c
            fp = m.phase(s, xp if not major_y else c, yp if major_y else c)
            d_pred = m.offset(s, fp, j - 1)
            if major_y:
                again = (pred[0] - d_pred, pred[1] - (j - 1))
            else:
                again = (pred[0] - (j - 1), pred[1] - d_pred)
            assert (column, line) == again, (step, major_y, c, j)


def test_walk_is_a_family_of_lines():
    for step in (0, 1, 37, 106, 128, 200, 255):
        walk_family(step, False)
    for step in (-256, -200, -1, 0, 77, 256):
        walk_family(step, True)


def test_sums_match_definition():
    rng = random.Random(3)
    for step, major_y in ((0, False), (90, False), (255, False), (256, True), (-256, True), (-77, True), (140, True)):
        s = m.Setup(major_y, step, (0,) * 6, [64], 16, 7)
        p = m.Pass(s, 64)
        for line in range(16):
            for column in range(0, 64, 2):
                even = tuple(rng.randrange(1024) for _ in range(3))
                odd = tuple(rng.randrange(1024) for _ in range(3))
                targets = (rng.randrange(1, 8), rng.randrange(1, 8))
                x = column - 16
                phases = (m.phase(s, x, line), m.phase(s, x + 1, line))
                p.push_pair(column, line, even, odd, targets, *phases)
                for offset in (0, 1):
                    c = column + offset
                    length = p.lengths[(c, line)]
                    f = phases[offset]
                    expect = [0, 0, 0, 0]
                    for j in range(length):
                        q = m.walk(s, f, c, line, j)
                        assert p.inside(*q)
                        expect = [a + b for a, b in zip(expect, p.sample(*q))]
                    assert list(p.sums[(c, line)]) == expect


def test_normalizer():
    for length in range(1, 8):
        for total in range(0, 1023 * length + 1, 7):
            exact = total / length
            assert abs(m.normalize(total, length) - exact) <= 1.0
    assert all(m.normalize(t, 1) == min(t, 1023) for t in range(1024))


def test_rising_mapping():
    p = m.Params(current=[4096, 0, 100 * 4096, 0, 4096, -10 * 4096])
    s = m.setup(p)
    assert (s.major_y, s.step) == (False, 0)
    p = m.Params(current=[4096, 0, 100 * 4096, 0, 4096, -60 * 4096])
    s = m.setup(p)
    assert (s.major_y, s.step) == (True, -256)


def test_stall_count():
    stall = (1, 0, 0)
    gap = (0, 0, 0)
    transfer = (1, 1, 0)
    waiting_mark = (1, 0, 1)
    mark = (1, 1, 1)
    edges = [stall] * 7 + [mark] + [stall] * 3 + [gap] * 4 + [transfer] * 2 + [waiting_mark] * 2 + [mark, mark]
    values = m.stall_count(edges)
    assert values[7] == 0
    assert values[-2] == (1 << 24) | 5
    assert values[-1] == (2 << 24) | 0
    assert m.REGISTERS[0x18] == "STALL_COUNT" and m.IDENTIFIER == 0x4D424504
    assert m.REGISTERS[0x1C] == "MBIST_STATUS"
    # saturation and the field number wrapping, at a small width
    edges = [mark] + ([stall] * 20 + [mark]) * 257
    values = m.stall_count(edges, bits=4)
    assert values[21] == (1 << 4) | 15
    assert values[-1] == (1 << 4) | 15


def test_identity_passes_through():
    p = m.Params(width=64, height=2)
    rng = random.Random(1)
    words = [rng.randrange(1 << 30) for _ in range(96 * 2)]
    out = m.blur_field(p, words)
    assert [t for t, _ in out] == [w for i, w in enumerate(words) if 16 <= i % 96 < 80]


if __name__ == "__main__":
    for name, fn in list(globals().items()):
        if name.startswith("test_"):
            fn()
            print(name, "ok")
