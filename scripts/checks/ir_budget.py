# Static IR drop at the hot spots and across the levels

import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import ROOT, Check, CannotRun, existing, limits
from ir_map import kit_supply, level_limit, rail_of, read_voltages

LEVELS = {"part": "ssb_part", "top": "ssb_top"}
NETS = ["VDD", "VSS"]


def hierarchy(name):
    return [part for part in re.split(r"[./]", name.replace("\\", "")) if part]


def under(path, prefixes):
    return any(path[:len(prefix)] == prefix for prefix in prefixes)


def run_folders(entries, level):
    folders = {}
    for entry in entries:
        workload, _, folder = entry.partition("=")
        if not workload or not folder:
            raise CannotRun(f"{level} run {entry} is not WORKLOAD=FOLDER")
        folders[workload] = pathlib.Path(folder)
    if "virus" not in folders:
        raise CannotRun(f"no virus run of {level}, which the budget is taken on")
    return folders


# Read the outline of every placed macro under the prefixes from the layout
def macro_outlines(folder, settings, prefixes):
    lef = existing(ROOT / settings["ir_macro_lef"])
    found = re.search(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.M | re.S)
    if not found:
        raise CannotRun(f"{lef} gives no macro size")
    master, width, height = found[1], float(found[2]), float(found[3])
    path = existing(folder / "layout" / "final.def")
    units = None
    outlines = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("END COMPONENTS"):
                break
            if f" {master} " not in line:
                continue
            placed = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not placed or units is None:
                raise CannotRun(f"{path}: the component line {line.strip()[:100]!r} does not parse")
            name = placed[1]
            path_parts = hierarchy(name)
            if not under(path_parts, prefixes) or path_parts[-1] != settings["ir_macro_name"]:
                continue
            turned = placed[5] in ("E", "W", "FE", "FW")
            x, y = float(placed[3]) / units, float(placed[4]) / units
            outlines[name] = (x, y, x + (height if turned else width), y + (width if turned else height))
        else:
            raise CannotRun(f"{path} has no end of its components")
    return outlines


# Bound the region by the pins of its units and the outlines of its macros,
# widened by the margin
def region_box(folder, path, rows, settings):
    units = [hierarchy(prefix) for prefix in settings["ir_region_units"]]
    unit_pins = [(x, y) for name, x, y, _ in rows if under(hierarchy(name), units)]
    if units and not unit_pins:
        raise CannotRun(f"{path}: no pin of {', '.join(settings['ir_region_units'])}")
    outlines = macro_outlines(folder, settings, [hierarchy(prefix) for prefix in settings["ir_region_macros"]])
    if len(outlines) != settings["ir_region_macro_count"]:
        raise CannotRun(f"{folder}/layout/final.def: {len(outlines)} macros under "
                        f"{', '.join(settings['ir_region_macros'])}, expected {settings['ir_region_macro_count']}")
    xs = [x for x, _ in unit_pins] + [x for box in outlines.values() for x in (box[0], box[2])]
    ys = [y for _, y in unit_pins] + [y for box in outlines.values() for y in (box[1], box[3])]
    margin = settings["ir_region_margin_um"]
    box = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    return box, f"{len(unit_pins)} unit pins and {len(outlines)} macro outlines"


# Give the worst drop of the level and of its region on one net
def measure(check, level, workload, folder, net, supply):
    settings = limits(level)
    path = folder / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    check.progress(f"{level} {workload}: reading {path}")
    rail = rail_of(path, net, supply)
    rows = read_voltages(path)
    drops = [(abs(voltage - rail), name, x, y) for name, x, y, voltage in rows]
    worst = max(drops)
    box, members = region_box(folder, path, rows, settings)
    inside = [drop for drop in drops if box[0] <= drop[2] <= box[2] and box[1] <= drop[3] <= box[3]]
    region_worst = max(inside)
    region = settings["ir_region"]
    tag = f"{level}_{workload}_{net}"
    check.figure(f"{tag}_drop_mv", f"{1e3 * worst[0]:.3f}",
                 f"({100 * worst[0] / supply:.3f}%) at {worst[1]} ({worst[2]:.2f}, {worst[3]:.2f}) um")
    check.figure(f"{tag}_{region}_drop_mv", f"{1e3 * region_worst[0]:.3f}",
                 f"({100 * region_worst[0] / supply:.3f}%) at {region_worst[1]} "
                 f"({region_worst[2]:.2f}, {region_worst[3]:.2f}) um, {len(inside)} pins in "
                 f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um, "
                 f"bounded by {members}")
    return worst[0]


def main(check):
    parser = argparse.ArgumentParser(description="Worst static drop at each level's hot spot, and the two levels' "
                                                 "drops added against the total limit")
    parser.add_argument("--part", required=True, action="append", metavar="WORKLOAD=FOLDER",
                        help="a partition signoff run folder holding ir/NET.voltage.csv")
    parser.add_argument("--top", required=True, action="append", metavar="WORKLOAD=FOLDER",
                        help="a top signoff run folder holding ir/NET.voltage.csv")
    args = parser.parse_args()

    # Take the supply, the levels' shares and the total
    supply = kit_supply()
    total = limits("design")
    total_pct = total["ir_total_pct"]
    factor = total["ir_power_factor"]
    shares = {level: level_limit(level) for level in LEVELS.values()}
    check.figure("ir_total_pct", total_pct, f"at {factor} times the virus power, "
                 f"{total_pct / factor:.2f}% at the virus power, shared as "
                 + ", ".join(f"{share}% in {level}" for level, share in shares.items()))

    # Measure every net of every run, the partition first
    folders = {"part": run_folders(args.part, "ssb_part"), "top": run_folders(args.top, "ssb_top")}
    worst = {}
    for key in ["part", "top"]:
        for workload, folder in folders[key].items():
            for net in NETS:
                worst[key, workload, net] = measure(check, LEVELS[key], workload, folder, net, supply)

    # Add the levels' worst drops on each rail, scaled to the limit's power
    for workload in folders["part"]:
        if workload not in folders["top"]:
            check.note(f"no top run of {workload}, so its levels are not added")
            continue
        for net in NETS:
            part_mv = 1e3 * worst["part", workload, net]
            top_mv = 1e3 * worst["top", workload, net]
            scaled_mv = factor * (part_mv + top_mv)
            scaled_pct = scaled_mv / (10 * supply)
            verdict = "within" if scaled_pct <= total_pct else "above"
            print(f"ir budget {net} {workload}: top {top_mv:.3f} mV + partition {part_mv:.3f} mV = "
                  f"{part_mv + top_mv:.3f} mV, x {factor} = {scaled_mv:.3f} mV = {scaled_pct:.3f}% of {supply} V, "
                  f"{verdict} {total_pct}%", flush=True)
            check.expect(scaled_pct <= total_pct, f"{workload} {net} adds up to {scaled_pct:.3f}% at {factor} "
                         f"times its power, above {total_pct}%")


if __name__ == "__main__":
    Check("ir_budget").run(main)
