#!/usr/bin/env python3
"""Kiowa-SSB reference model."""
import argparse
import dataclasses
import pathlib
import re
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import tables  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
POINTS = 32
SCAN_POSITIONS = POINTS * POINTS
PARTITIONS = 4
MASK32 = 0xFFFFFFFF

TWIDDLE_C = np.array([tables.twiddle(m)[0] for m in range(tables.TWIDDLE_POINTS)], dtype=np.int64)
TWIDDLE_S = np.array([tables.twiddle(m)[1] for m in range(tables.TWIDDLE_POINTS)], dtype=np.int64)
WEIGHT_C = np.array([tables.weight(i)[0] for i in range(tables.WEIGHT_POINTS)], dtype=np.int64)
WEIGHT_S = np.array([tables.weight(i)[1] for i in range(tables.WEIGHT_POINTS)], dtype=np.int64)
BITREV5 = np.array([int(f"{k:05b}"[::-1], 2) for k in range(POINTS)])
ROUND = 1 << 14


def package_width(path=ROOT / "rtl" / "ssb_pkg.sv"):
    match = re.search(r"localparam\s+int\s+FFT_WIDTH\s*=\s*(\d+)\s*;", path.read_text())
    if match is None:
        raise ValueError(f"no FFT_WIDTH in {path}")
    return int(match.group(1))


def check_width(values, width, where):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for value in values:
        if value.size and (value.min() < low or value.max() > high):
            raise OverflowError(f"{where} exceeds {width} bits: {value.min()} to {value.max()}")


@dataclasses.dataclass
class TileConfig:
    rx: int
    ry: int
    center_x: int
    center_y: int
    q_step: int
    radius_sq: int
    defocus: int
    astig_re: int
    astig_im: int
    skip_ingest: bool = False
    piece_base: int = 0
    stack_base: int = 0
    spectrum_base: int = 0
    reserved_ones: bool = False

    @property
    def pixels(self):
        return self.rx * self.ry

    def beats(self):
        """Both 256-bit beats of the configuration packet."""
        if not (1 <= self.rx <= 32 and 1 <= self.ry <= 32):
            raise ValueError("region out of range")
        for name in ("defocus", "astig_re", "astig_im"):
            if not -(1 << 23) <= getattr(self, name) < (1 << 23):
                raise ValueError(f"{name} out of range")
        unsigned = [
            (0, 5, self.rx - 1), (5, 5, self.ry - 1), (10, 6, self.center_x), (16, 6, self.center_y),
            (22, 10, self.q_step), (32, 32, self.radius_sq), (136, 1, int(self.skip_ingest)),
        ]
        beat0 = 0
        for low, width, value in unsigned:
            if not 0 <= value < (1 << width):
                raise ValueError(f"field at bit {low} out of range")
            beat0 |= value << low
        for low, value in ((64, self.defocus), (88, self.astig_re), (112, self.astig_im)):
            beat0 |= (value & 0xFFFFFF) << low
        beat1 = 0
        for low, value in ((0, self.piece_base), (40, self.stack_base), (80, self.spectrum_base)):
            if not 0 <= value < (1 << 40):
                raise ValueError("base address out of range")
            beat1 |= value << low

        # Set every reserved bit to check that it is ignored
        if self.reserved_ones:
            beat0 |= ((1 << 256) - 1) ^ ((1 << 137) - 1)
            beat1 |= ((1 << 256) - 1) ^ ((1 << 120) - 1)
        return beat0, beat1


def xorshift_counts(seed, pixels, frames=SCAN_POSITIONS):
    """Counts of the test data generator, indexed [frame, pixel]."""
    if not 0 < seed <= MASK32:
        raise ValueError("seed must be a nonzero 32-bit value")
    state = seed
    counts = []
    append = counts.append
    for _ in range(frames * pixels):
        state ^= (state << 13) & MASK32
        state ^= state >> 17
        state ^= (state << 5) & MASK32
        append(state & 0xFFF)
    return np.array(counts, dtype=np.int64).reshape(frames, pixels)


def stacks_from_frames(counts):
    """Stacks [pixel, scan y, scan x] from frames [frame, pixel]."""
    return np.ascontiguousarray(counts.T).reshape(-1, POINTS, POINTS)


def rotate(d_re, d_im, m):
    """d times W32^m, m broadcast along the last axis."""
    c = TWIDDLE_C[m]
    s = TWIDDLE_S[m]
    rounded_re = (d_re * c - d_im * s + ROUND) >> 15
    rounded_im = (d_re * s + d_im * c + ROUND) >> 15
    re = np.where(m == 0, d_re, np.where(m == 8, d_im, rounded_re))
    im = np.where(m == 0, d_im, np.where(m == 8, -d_re, rounded_im))
    return re, im


def transform(x_re, x_im, width):
    """The 32-point transform F along the last axis."""
    a_re = np.asarray(x_re, dtype=np.int64)
    a_im = np.asarray(x_im, dtype=np.int64)
    check_width((a_re, a_im), width, "transform input")
    outer = a_re.shape[:-1]

    for stage in range(5):
        span = 16 >> stage
        blocks = POINTS // (2 * span)
        a_re = a_re.reshape(outer + (blocks, 2, span))
        a_im = a_im.reshape(outer + (blocks, 2, span))
        u_re, v_re = a_re[..., 0, :], a_re[..., 1, :]
        u_im, v_im = a_im[..., 0, :], a_im[..., 1, :]

        # Butterfly, halving both outputs
        sum_re = (u_re + v_re) >> 1
        sum_im = (u_im + v_im) >> 1
        d_re = (u_re - v_re) >> 1
        d_im = (u_im - v_im) >> 1
        rot_re, rot_im = rotate(d_re, d_im, np.arange(span) << stage)

        a_re = np.stack((sum_re, rot_re), axis=-2).reshape(outer + (POINTS,))
        a_im = np.stack((sum_im, rot_im), axis=-2).reshape(outer + (POINTS,))
        check_width((a_re, a_im), width, f"transform stage {stage}")

    return a_re[..., BITREV5], a_im[..., BITREV5]


def transform_2d(stacks, width):
    """Row pass, then column pass; G indexed [stack, qy, qx]."""
    x_re = np.asarray(stacks, dtype=np.int64) << (width - 14)
    x_im = np.zeros_like(x_re)
    r_re, r_im = transform(x_re, x_im, width)
    g_re, g_im = transform(r_re.swapaxes(-1, -2), r_im.swapaxes(-1, -2), width)
    return g_re.swapaxes(-1, -2), g_im.swapaxes(-1, -2)


def signed_frequency():
    n = np.arange(POINTS, dtype=np.int64)
    return np.where(n >= 16, n - POINTS, n)


def geometry(config, px, py):
    """k per stack and Q per frequency, shaped to broadcast to [stack, qy, qx]."""
    kx = (32 * (2 * np.asarray(px, dtype=np.int64) - config.center_x))[:, None, None]
    ky = (32 * (2 * np.asarray(py, dtype=np.int64) - config.center_y))[:, None, None]
    n = signed_frequency()
    qx = (n * config.q_step)[None, None, :]
    qy = (n * config.q_step)[None, :, None]
    return kx, ky, qx, qy


def lune_mask(config, px, py):
    """Plus and minus lune membership, [stack, qy, qx]."""
    kx, ky, qx, qy = geometry(config, px, py)
    a0 = kx * kx + ky * ky
    am = (kx - qx) ** 2 + (ky - qy) ** 2
    ap = (kx + qx) ** 2 + (ky + qy) ** 2
    radius = config.radius_sq
    inside = a0 < radius
    plus = inside & (am < radius) & (ap >= radius)
    minus = inside & (ap < radius) & (am >= radius)
    return np.broadcast_to(plus, am.shape), np.broadcast_to(minus, am.shape)


def chi(config, vx, vy):
    p = config.defocus + config.astig_re
    t = 2 * config.astig_im
    v = config.defocus - config.astig_re
    return (p * vx * vx + t * vx * vy + v * vy * vy) & MASK32


def phase_index(config, px, py):
    """Angle index theta[31:22] of the plus and the minus lune, [stack, qy, qx]."""
    kx, ky, qx, qy = geometry(config, px, py)
    centre = chi(config, kx, ky)
    plus = ((centre - chi(config, kx - qx, ky - qy)) & MASK32) >> 22
    minus = ((centre - chi(config, kx + qx, ky + qy)) & MASK32) >> 22
    return plus, minus


def weight(g_re, g_im, index):
    c = WEIGHT_C[index]
    s = WEIGHT_S[index]
    p_re = (g_re * c - g_im * s + ROUND) >> 15
    p_im = (g_re * s + g_im * c + ROUND) >> 15
    return p_re, p_im


def weighted_samples(config, stacks, pixel_index, width):
    """p for every sample of the given stacks, [stack, qy, qx]."""
    px = pixel_index % config.rx
    py = pixel_index // config.rx
    g_re, g_im = transform_2d(stacks, width)
    plus, minus = lune_mask(config, px, py)
    plus_index, minus_index = phase_index(config, px, py)
    index = np.where(plus, plus_index, minus_index)
    p_re, p_im = weight(g_re, g_im, index)
    keep = plus | minus
    p_re = np.where(keep, p_re, 0)
    p_im = np.where(keep, p_im, 0)
    check_width((p_re, p_im), width, "weighted sample")
    return p_re, p_im, int(keep.sum())


def tile_spectrum(config, stacks, width):
    """Partial spectra [partition, part, word] and the spectrum [part, word], 32-bit unsigned."""
    if stacks.shape != (config.pixels, POINTS, POINTS):
        raise ValueError("stack array does not match the region")
    partials = np.zeros((PARTITIONS, 2, SCAN_POSITIONS), dtype=np.int64)
    in_lune = 0
    chunk = 256
    for start in range(0, config.pixels, chunk):
        pixel_index = np.arange(start, min(start + chunk, config.pixels))
        p_re, p_im, count = weighted_samples(config, stacks[pixel_index], pixel_index, width)
        in_lune += count
        for partition in range(PARTITIONS):
            select = pixel_index % PARTITIONS == partition
            partials[partition, 0] += p_re[select].reshape(-1, SCAN_POSITIONS).sum(axis=0)
            partials[partition, 1] += p_im[select].reshape(-1, SCAN_POSITIONS).sum(axis=0)

    # Each partition wraps on its own, then the four-way sum wraps again
    partials &= MASK32
    spectrum = partials.sum(axis=0) & MASK32
    return partials, spectrum, in_lune


def run_tile(config, seed, width=None):
    if width is None:
        width = package_width()
    if not 14 <= width <= 16:
        raise ValueError("FFT_WIDTH must be 14 to 16")
    stacks = stacks_from_frames(xorshift_counts(seed, config.pixels))
    return tile_spectrum(config, stacks, width)


def to_signed(values):
    values = np.asarray(values, dtype=np.int64)
    return np.where(values >= 1 << 31, values - (1 << 32), values)


def main():
    parser = argparse.ArgumentParser(description="Compute the spectrum of one tile")
    parser.add_argument("--region", default="32x32", help="rx x ry, for example 32x32")
    parser.add_argument("--center", default="31,31", help="center_x,center_y in half pixels")
    parser.add_argument("--q-step", type=int, default=40)
    parser.add_argument("--radius-sq", type=int, default=1100000)
    parser.add_argument("--aberrations", default="6000,-1500,900", help="defocus,astig_re,astig_im")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=1)
    parser.add_argument("--width", type=int, default=None, help="FFT_WIDTH, default from rtl/ssb_pkg.sv")
    args = parser.parse_args()

    rx, ry = (int(v) for v in args.region.split("x"))
    center_x, center_y = (int(v) for v in args.center.split(","))
    defocus, astig_re, astig_im = (int(v) for v in args.aberrations.split(","))
    config = TileConfig(rx, ry, center_x, center_y, args.q_step, args.radius_sq, defocus, astig_re, astig_im)
    width = args.width or package_width()

    started = time.monotonic()
    _, spectrum, in_lune = run_tile(config, args.seed, width)
    elapsed = time.monotonic() - started
    print(f"FFT_WIDTH {width}, {config.pixels} stacks, {in_lune} samples in a lune, {elapsed:.2f} s")
    real = to_signed(spectrum[0])
    imag = to_signed(spectrum[1])
    for index in range(0, SCAN_POSITIONS, 128):
        print(f"word {index:4d}: {real[index]:+d} {imag[index]:+d}")
    print(f"largest part {max(np.abs(real).max(), np.abs(imag).max())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
