#!/usr/bin/env python3
"""Self-checks of the Kiowa-SSB reference model."""
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import ssb_model  # noqa: E402
import tables  # noqa: E402
from ssb_model import TileConfig  # noqa: E402

WIDTHS = (14, 15, 16)
MASK32 = 0xFFFFFFFF


# Slow forms written straight from the specification with Python integers

def slow_transform(values):
    a = list(values)
    for stage in range(5):
        span = 16 >> stage
        for block in range(0, 32, 2 * span):
            for j in range(span):
                (u_re, u_im), (v_re, v_im) = a[block + j], a[block + j + span]
                a[block + j] = ((u_re + v_re) >> 1, (u_im + v_im) >> 1)
                d_re, d_im = (u_re - v_re) >> 1, (u_im - v_im) >> 1
                m = j << stage
                if m == 0:
                    a[block + j + span] = (d_re, d_im)
                elif m == 8:
                    a[block + j + span] = (d_im, -d_re)
                else:
                    c, s = tables.twiddle(m)
                    a[block + j + span] = ((d_re * c - d_im * s + (1 << 14)) >> 15,
                                           (d_re * s + d_im * c + (1 << 14)) >> 15)
    return [a[int(f"{k:05b}"[::-1], 2)] for k in range(32)]


def signed_n(q):
    return q - 32 if q >= 16 else q


def slow_lune(config, px, py, qx, qy):
    kx = 32 * (2 * px - config.center_x)
    ky = 32 * (2 * py - config.center_y)
    big_qx = signed_n(qx) * config.q_step
    big_qy = signed_n(qy) * config.q_step
    a0 = kx ** 2 + ky ** 2
    am = (kx - big_qx) ** 2 + (ky - big_qy) ** 2
    ap = (kx + big_qx) ** 2 + (ky + big_qy) ** 2
    radius = config.radius_sq
    if a0 < radius and am < radius and ap >= radius:
        return "plus"
    if a0 < radius and ap < radius and am >= radius:
        return "minus"
    return None


def slow_chi(config, vx, vy):
    p = config.defocus + config.astig_re
    t = 2 * config.astig_im
    v = config.defocus - config.astig_re
    return (p * vx * vx + t * vx * vy + v * vy * vy) % (1 << 32)


def slow_index(config, px, py, qx, qy, lune):
    kx = 32 * (2 * px - config.center_x)
    ky = 32 * (2 * py - config.center_y)
    sign = -1 if lune == "plus" else 1
    big_qx = signed_n(qx) * config.q_step
    big_qy = signed_n(qy) * config.q_step
    theta = (slow_chi(config, kx, ky) - slow_chi(config, kx + sign * big_qx, ky + sign * big_qy)) % (1 << 32)
    return theta >> 22


def slow_tile(config, seed, width):
    state = seed
    frames = []
    for _ in range(1024):
        frame = []
        for _ in range(config.pixels):
            state = (state ^ (state << 13)) % (1 << 32)
            state = state ^ (state >> 17)
            state = (state ^ (state << 5)) % (1 << 32)
            frame.append(state & 0xFFF)
        frames.append(frame)

    partials = [[[0, 0] for _ in range(1024)] for _ in range(4)]
    for p in range(config.pixels):
        px, py = p % config.rx, p // config.rx
        rows = [slow_transform([(frames[32 * y + x][p] << (width - 14), 0) for x in range(32)]) for y in range(32)]
        columns = [slow_transform([rows[y][qx] for y in range(32)]) for qx in range(32)]
        for qy in range(32):
            for qx in range(32):
                lune = slow_lune(config, px, py, qx, qy)
                if lune is None:
                    continue
                g_re, g_im = columns[qx][qy]
                cw, sw = tables.weight(slow_index(config, px, py, qx, qy, lune))
                word = partials[p % 4][32 * qy + qx]
                word[0] = (word[0] + ((g_re * cw - g_im * sw + (1 << 14)) >> 15)) % (1 << 32)
                word[1] = (word[1] + ((g_re * sw + g_im * cw + (1 << 14)) >> 15)) % (1 << 32)
    return [[sum(partials[k][i][part] for k in range(4)) % (1 << 32) for i in range(1024)] for part in range(2)]


def random_config(rng, rx=32, ry=32):
    return TileConfig(rx, ry, rng.randrange(64), rng.randrange(64), rng.randrange(1024),
                      rng.choice([0, rng.randrange(1 << 21), rng.randrange(1 << 30), rng.randrange(1 << 32)]),
                      rng.randrange(-(1 << 23), 1 << 23), rng.randrange(-(1 << 23), 1 << 23),
                      rng.randrange(-(1 << 23), 1 << 23))


# Transform

def test_transform_matches_numpy_fft():
    rng = np.random.default_rng(1)
    for width in WIDTHS:
        limit = 1 << (width - 2)
        x_re = rng.integers(-limit, limit, size=(2000, 32))
        x_im = rng.integers(-limit, limit, size=(2000, 32))
        y_re, y_im = ssb_model.transform(x_re, x_im, width)
        expected = np.fft.fft(x_re + 1j * x_im, axis=-1) / 32
        error = np.abs(y_re - expected.real).max(), np.abs(y_im - expected.imag).max()
        print(f"  F at W {width}: largest error {max(error):.2f} LSB")
        assert max(error) < 4.0


def test_transform_2d_matches_numpy_fft2():
    rng = np.random.default_rng(2)
    stacks = rng.integers(0, 4096, size=(64, 32, 32))
    for width in WIDTHS:
        g_re, g_im = ssb_model.transform_2d(stacks, width)
        expected = np.fft.fft2(stacks * 2.0 ** (width - 14)) / 1024
        error = max(np.abs(g_re - expected.real).max(), np.abs(g_im - expected.imag).max())
        print(f"  two dimensions at W {width}: largest error {error:.2f} LSB")
        assert error < 6.0


def test_transform_matches_slow_form():
    rng = random.Random(3)
    for width in WIDTHS:
        limit = 1 << (width - 2)
        for _ in range(50):
            values = [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(32)]
            y_re, y_im = ssb_model.transform(np.array([[v[0] for v in values]]),
                                             np.array([[v[1] for v in values]]), width)
            assert list(zip(y_re[0].tolist(), y_im[0].tolist())) == slow_transform(values)


def test_transform_constant_and_impulse():
    width = 16
    constant = np.full((1, 32), 12345)
    y_re, y_im = ssb_model.transform(constant, np.zeros_like(constant), width)
    assert y_re[0, 0] == 12345 and not y_re[0, 1:].any() and not y_im.any()
    impulse = np.zeros((1, 32), dtype=np.int64)
    impulse[0, 0] = 32 * 500
    y_re, y_im = ssb_model.transform(impulse, np.zeros_like(impulse), width)
    assert (y_re == 500).all() and not y_im.any()


def test_width_overflow_is_caught():
    for width in WIDTHS:
        x_re = np.zeros((1, 32), dtype=np.int64)
        x_re[0, 5] = 1 << (width - 1)
        try:
            ssb_model.transform(x_re, np.zeros_like(x_re), width)
        except OverflowError:
            continue
        raise AssertionError(f"no overflow reported at W {width}")


# Lune mask and phase

def test_lune_mask_matches_slow_form():
    rng = random.Random(4)
    for _ in range(12):
        config = random_config(rng)
        pixels = [rng.randrange(1024) for _ in range(4)]
        px = np.array([p % 32 for p in pixels])
        py = np.array([p // 32 for p in pixels])
        plus, minus = ssb_model.lune_mask(config, px, py)
        for index, p in enumerate(pixels):
            for qy in range(32):
                for qx in range(32):
                    expected = slow_lune(config, px[index], py[index], qx, qy)
                    assert plus[index, qy, qx] == (expected == "plus")
                    assert minus[index, qy, qx] == (expected == "minus")


def test_lune_mask_finds_both_lunes():
    config = TileConfig(32, 32, 31, 31, 88, 1_968_129, 0, 0, 0)
    pixel = np.arange(1024)
    plus, minus = ssb_model.lune_mask(config, pixel % 32, pixel // 32)
    assert plus.sum() == minus.sum() > 0
    assert not (plus & minus).any()
    assert not plus[:, 0, 0].any() and not minus[:, 0, 0].any()


def test_phase_matches_slow_form():
    rng = random.Random(5)
    extremes = [-(1 << 23), (1 << 23) - 1, 0, -1]
    for trial in range(16):
        config = random_config(rng)
        if trial % 2:
            config.defocus, config.astig_re, config.astig_im = (rng.choice(extremes) for _ in range(3))
            config.q_step = 1023
        pixels = [rng.randrange(1024) for _ in range(3)]
        px = np.array([p % 32 for p in pixels])
        py = np.array([p // 32 for p in pixels])
        plus_index, minus_index = ssb_model.phase_index(config, px, py)
        for index in range(len(pixels)):
            for qy in range(32):
                for qx in range(32):
                    assert plus_index[index, qy, qx] == slow_index(config, px[index], py[index], qx, qy, "plus")
                    assert minus_index[index, qy, qx] == slow_index(config, px[index], py[index], qx, qy, "minus")


# Whole tile

def test_tile_matches_slow_form():
    rng = random.Random(6)
    config = TileConfig(5, 1, 4, 1, 40, 60_000, 150_000, -40_000, 25_000)
    for width in WIDTHS:
        seed = rng.randrange(1, 1 << 32)
        _, spectrum, in_lune = ssb_model.run_tile(config, seed, width)
        assert in_lune > 0
        assert spectrum.tolist() == slow_tile(config, seed, width)


def test_empty_partitions_contribute_zero():
    config = TileConfig(1, 1, 1, 1, 5, 5_000, 300_000, 100_000, -100_000)
    partials, spectrum, _ = ssb_model.run_tile(config, 12345, 16)
    assert partials[0].any()
    assert not partials[1:].any()
    assert (spectrum == partials[0]).all()


def test_generator():
    counts = ssb_model.xorshift_counts(1, 3, frames=2)
    assert counts[0, 0] == 270369 & 0xFFF
    state = 1
    expected = []
    for _ in range(6):
        state = (state ^ (state << 13)) % (1 << 32)
        state ^= state >> 17
        state = (state ^ (state << 5)) % (1 << 32)
        expected.append(state & 0xFFF)
    assert counts.ravel().tolist() == expected
    stacks = ssb_model.stacks_from_frames(ssb_model.xorshift_counts(7, 5))
    frames = ssb_model.xorshift_counts(7, 5)
    assert stacks[3, 4, 9] == frames[32 * 4 + 9, 3]


# Formats

def test_configuration_beats():
    config = TileConfig(32, 3, 63, 1, 1023, 0x89ABCDEF, -1, (1 << 23) - 1, -(1 << 23), skip_ingest=True,
                        piece_base=0x12_3456_7800, stack_base=0xFF_FFFF_F800, spectrum_base=0x01_0000_0040)
    beat0, beat1 = config.beats()
    assert beat0 & 0x1F == 31 and (beat0 >> 5) & 0x1F == 2
    assert (beat0 >> 10) & 0x3F == 63 and (beat0 >> 16) & 0x3F == 1
    assert (beat0 >> 22) & 0x3FF == 1023 and (beat0 >> 32) & MASK32 == 0x89ABCDEF
    assert (beat0 >> 64) & 0xFFFFFF == 0xFFFFFF
    assert (beat0 >> 88) & 0xFFFFFF == 0x7FFFFF
    assert (beat0 >> 112) & 0xFFFFFF == 0x800000
    assert beat0 >> 136 == 1
    assert beat1 & ((1 << 40) - 1) == 0x12_3456_7800
    assert (beat1 >> 40) & ((1 << 40) - 1) == 0xFF_FFFF_F800
    assert beat1 >> 80 == 0x01_0000_0040
    config.reserved_ones = True
    filled0, filled1 = config.beats()
    assert filled0 & ((1 << 137) - 1) == beat0 and filled0 >> 137 == (1 << 119) - 1
    assert filled1 & ((1 << 120) - 1) == beat1 and filled1 >> 120 == (1 << 136) - 1


def test_case_layout():
    config = gen_cases.buffers(1, TileConfig(2, 2, 1, 1, 10, 10_000, 60_000, -25_000, 10_000))
    words = gen_cases.case_words([(config, 99)], 16, "layout")
    assert len(words) == 1 + 16 + 16 + 1 + 2048 and words[0] == 1
    beat0, beat1 = config.beats()
    assert words[1:17] == [(beat0 >> (32 * k)) & MASK32 for k in range(16)]
    assert words[17:33] == [(beat1 >> (32 * k)) & MASK32 for k in range(16)]
    assert words[33] == 99
    _, spectrum, _ = ssb_model.run_tile(config, 99, 16)
    assert words[34:36] == [spectrum[0, 0], spectrum[1, 0]] and words[-2:] == [spectrum[0, -1], spectrum[1, -1]]


def test_package_width():
    assert 14 <= ssb_model.package_width() <= 16


if __name__ == "__main__":
    failures = 0
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            print(f"{name}", flush=True)
            try:
                test()
            except AssertionError as error:
                failures += 1
                print(f"  FAIL {error}")
    print("PASS" if not failures else f"FAIL: {failures} tests")
    sys.exit(1 if failures else 0)
