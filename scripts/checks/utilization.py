# Partition utilization

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import Check, CannotRun, kind_of, limits, odb_module, points_um, polygon_area, read_odb


def main(check):
    parser = argparse.ArgumentParser(description="Cells and macros over the core area of the routed partition")
    parser.add_argument("database", help="the partition's routed database (.odb)")
    args = parser.parse_args()
    settings = limits("ssb_part")
    odb = odb_module(check.name)

    # Sum the area of each kind
    check.progress(f"reading {args.database}")
    _, block = read_odb(odb, args.database)
    dbu = block.getDbUnitsPerMicron()
    areas = dict.fromkeys(["cell", "macro", "tap", "decap", "fill"], 0.0)
    counts = dict.fromkeys(areas, 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kind_of(master)
        areas[kind] += master.getWidth() * master.getHeight() / dbu / dbu
        counts[kind] += 1
    core = polygon_area(points_um(block.getCoreAreaPolygon(), dbu))
    if core <= 0:
        raise CannotRun("the database has no core area")
    for kind in areas:
        check.figure(f"{kind}_area_um2", f"{areas[kind]:.1f}", f"({counts[kind]} instances)")
    check.figure("core_area_um2", f"{core:.1f}")

    # Judge cells and macros, and show taps and decaps added
    measured = 100 * (areas["cell"] + areas["macro"]) / core
    with_taps = 100 * (areas["cell"] + areas["tap"] + areas["macro"]) / core
    with_decaps = 100 * (areas["cell"] + areas["tap"] + areas["decap"] + areas["macro"]) / core
    check.figure("utilization_pct", f"{measured:.2f}", "(cells and macros)")
    check.figure("utilization_with_taps_pct", f"{with_taps:.2f}")
    check.figure("utilization_with_taps_decaps_pct", f"{with_decaps:.2f}")
    if counts["cell"] == 0:
        raise CannotRun("the database holds no standard cells")
    target, band = settings["utilization_pct"], settings["utilization_band_points"]
    check.expect(abs(measured - target) <= band, f"{measured:.2f}% is outside {target}% +- {band} points")


if __name__ == "__main__":
    Check("utilization").run(main)
