# Static IR drop maps

import argparse
import csv
import gzip
import math
import os
import pathlib
import re
import struct
import sys
import tomllib
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import ROOT, Check, CannotRun, existing, limits

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SUPPLY_LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
BINS = 160
PIXELS = 640


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Colour drops from blue at zero through green and yellow to red at the limit
# Bins above the limit are magenta, bins without a pin light grey, and the
# worst pin's bin is black.
def colour(drops, limit):
    stops = numpy.array([[40, 40, 160], [40, 170, 80], [240, 220, 40], [210, 30, 30]], dtype=float)
    share = numpy.clip(numpy.nan_to_num(drops / limit), 0, 1) * (len(stops) - 1)
    low = numpy.minimum(share.astype(int), len(stops) - 2)
    fraction = (share - low)[..., None]
    rgb = stops[low] * (1 - fraction) + stops[low + 1] * fraction
    rgb[drops > limit] = [200, 40, 200]
    rgb[numpy.isnan(drops)] = [225, 225, 225]
    return rgb.astype(numpy.uint8)


def read_voltages(path):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise CannotRun(f"{path} does not start with the header {','.join(COLUMNS)}")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                values = [float(row[3]), float(row[4]), float(row[5])]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CannotRun(f"{path} line {number} does not parse: {','.join(row)[:80]!r}")
            rows.append((row[0].replace("\\", ""), *values))
    if not rows:
        raise CannotRun(f"{path} holds no pin")
    return rows


def level_limit(level):
    with open(existing(ROOT / limits(level)["ir_limits"]), "rb") as stream:
        return tomllib.load(stream)["limits"]["ir_drop_pct"]


def kit_supply():
    if "FLOW_HOME" not in os.environ:
        raise CannotRun("FLOW_HOME is not set, so the kit's supply can't be read")
    with gzip.open(existing(os.path.join(os.environ["FLOW_HOME"], SUPPLY_LIBERTY)), "rt") as stream:
        found = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", stream.read(200000), re.M)
    if not found:
        raise CannotRun("the typical Liberty states no nom_voltage")
    return float(found[1])


def rail_of(path, net, supply):
    if re.match(r"VDD", net):
        return supply
    if re.match(r"VSS|GND", net):
        return 0.0
    raise CannotRun(f"{path}: {net} is neither a VDD nor a VSS net")


# Map one net of one run, and give its worst drop
def map_net(check, path, net, supply, limit_pct, picture):
    rail = rail_of(path, net, supply)
    rows = read_voltages(path)
    x = numpy.array([row[1] for row in rows])
    y = numpy.array([row[2] for row in rows])
    drop = numpy.abs(numpy.array([row[3] for row in rows]) - rail)
    worst = int(numpy.argmax(drop))
    drop_pct = 100 * drop[worst] / supply

    # Bin the pins, keeping the worst drop of each bin, and enlarge the bins to pixels
    span = max(x.max() - x.min(), y.max() - y.min(), 1e-3)
    step = span / (BINS - 1)
    columns = ((x - x.min()) / step).astype(int)
    lines = ((y.max() - y) / step).astype(int)
    grid = numpy.full((lines.max() + 1, columns.max() + 1), numpy.nan)
    numpy.fmax.at(grid, (lines, columns), drop)
    rgb = colour(grid, limit_pct / 100 * supply)
    rgb[lines[worst], columns[worst]] = 0
    size = PIXELS // BINS
    write_png(picture, rgb.repeat(size, axis=0).repeat(size, axis=1))
    check.figure(f"{picture.stem}_pins", len(rows))
    check.figure(f"{picture.stem}_drop_mv", f"{1e3 * drop[worst]:.3f}",
                 f"({drop_pct:.3f}% of {supply} V) at {rows[worst][0]} ({x[worst]:.2f}, {y[worst]:.2f}) um")
    check.progress(f"wrote {picture}, colours from 0 to {limit_pct * supply * 10:.2f} mV")
    return drop_pct


def main(check):
    parser = argparse.ArgumentParser(description="Maps and worst static drop of each supply net of each workload")
    parser.add_argument("--level", required=True, choices=["ssb_top", "ssb_part"])
    parser.add_argument("--run", required=True, action="append", metavar="WORKLOAD=FOLDER",
                        help="a signoff run folder holding ir/NET.voltage.csv, for example virus=build/signoff/ssb_top")
    parser.add_argument("--out-dir", default="build/checks/ir")
    args = parser.parse_args()

    # Take the level's locked limit and the typical supply
    limit_pct = level_limit(args.level)
    supply = kit_supply()
    check.figure("limit_pct", limit_pct, f"of {supply} V, {limit_pct * supply * 10:.2f} mV")

    # Map every net of every workload
    out_dir = pathlib.Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    for entry in args.run:
        workload, _, folder = entry.partition("=")
        if not workload or not folder:
            raise CannotRun(f"--run {entry} is not WORKLOAD=FOLDER")
        files = sorted(pathlib.Path(folder, "ir").glob("*.voltage.csv"))
        if not files:
            raise CannotRun(f"{folder}/ir holds no NET.voltage.csv")
        for path in files:
            net = path.name.removesuffix(".voltage.csv")
            check.progress(f"{workload}: reading {path}")
            drop_pct = map_net(check, path, net, supply, limit_pct, out_dir / f"{args.level}_{workload}_{net}.png")
            check.expect(drop_pct <= limit_pct, f"{workload} {net} drops {drop_pct:.3f}%, above {limit_pct}%")


if __name__ == "__main__":
    Check("ir_map").run(main)
