# Top channel widths

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import Check, CannotRun, limits, odb_module, points_um, read_odb

SIDES = ("west", "east", "south", "north")


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


# Drop repeated and collinear points of an outline
def corners(points):
    points = [point for i, point in enumerate(points) if point != points[i - 1]]
    kept = []
    for i, (x, y) in enumerate(points):
        (px, py), (nx, ny) = points[i - 1], points[(i + 1) % len(points)]
        if (px == x == nx) or (py == y == ny):
            continue
        kept.append((x, y))
    return kept


# Measure the gap from one side of a box to a wall in front of it
# A wall is a box, or an outline edge as a box of no width. It faces the side
# where the two overlap along the side, and the gap is never negative for a
# wall in front.
def gap_to(box, side, wall):
    xl, yl, xh, yh = box
    wxl, wyl, wxh, wyh = wall
    if side in ("west", "east"):
        if min(yh, wyh) - max(yl, wyl) <= 1e-6:
            return None
        distance = xl - wxh if side == "west" else wxl - xh
    else:
        if min(xh, wxh) - max(xl, wxl) <= 1e-6:
            return None
        distance = yl - wyh if side == "south" else wyl - yh
    return distance if distance > -1e-6 else None


def strip(box, side, depth):
    xl, yl, xh, yh = box
    return {"west": (xl - depth, yl, xl, yh), "east": (xh, yl, xh + depth, yh),
            "south": (xl, yl - depth, xh, yl), "north": (xl, yh, xh, yh + depth)}[side]


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def main(check):
    parser = argparse.ArgumentParser(description="Widths of the channels around the partitions at the top")
    parser.add_argument("database", help="the top's routed database (.odb)")
    args = parser.parse_args()
    settings = limits("ssb_top")
    odb = odb_module(check.name)

    # Find the outline, its notch and the lower-left quarter
    check.progress(f"reading {args.database}")
    _, block = read_odb(odb, args.database)
    dbu = block.getDbUnitsPerMicron()
    outline = corners(points_um(block.getDieAreaPolygon(), dbu))
    xs, ys = [x for x, _ in outline], [y for _, y in outline]
    inner = [(x, y) for x, y in outline if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(outline) != 6 or len(inner) != 1:
        raise CannotRun(f"the outline is no L: {outline}")
    notch_x, notch_y = inner[0]
    quarter = (min(xs), min(ys), notch_x, notch_y)
    check.figure("outline", f"L of {max(xs) - min(xs):.2f} x {max(ys) - min(ys):.2f} um", f"notch corner ({notch_x:.2f}, {notch_y:.2f})")

    # Collect the partitions, the banks and the outline edges as walls
    partitions, banks = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "ssb_part":
            partitions[inst.getName()] = box_um(inst.getBBox(), dbu)
        elif master.startswith("fakeram"):
            banks[inst.getName()] = box_um(inst.getBBox(), dbu)
    if sorted(partitions) != ["u_part0", "u_part1", "u_part2", "u_part3"]:
        raise CannotRun(f"expected u_part0 to u_part3, found {sorted(partitions) or 'none'}")
    check.progress(f"{len(partitions)} partitions, {len(banks)} SRAM banks")
    walls = [(name, "partition", box) for name, box in partitions.items()]
    walls += [(name, "bank", box) for name, box in banks.items()]
    for i, (ax, ay) in enumerate(outline):
        bx, by = outline[(i + 1) % len(outline)]
        on_notch = (ax == bx == notch_x) or (ay == by == notch_y)
        walls.append(("notch" if on_notch else "outline", "band" if on_notch else "outline",
                      (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))))

    # Keep the partitions apart from each other and from the banks
    for name, box in sorted(partitions.items()):
        for other, kind, other_box in walls:
            if (kind == "bank" or (kind == "partition" and other > name)) and overlaps(box, other_box):
                check.expect(False, f"{name} overlaps {other}")

    # Measure the channel on every side of each partition
    # A side that opens into the lower-left quarter faces the top's logic and
    # has no channel. The band lies along the notch, so a channel to it ends
    # band_um short of the notch edge.
    widest = 0.0
    for name, box in sorted(partitions.items()):
        for side in SIDES:
            found = [(gap, wall, kind) for wall, kind, other in walls
                     if wall != name and (gap := gap_to(box, side, other)) is not None]
            if not found:
                raise CannotRun(f"nothing faces the {side} side of {name}")
            gap, wall, kind = min(found)
            if overlaps(strip(box, side, gap), quarter):
                check.progress(f"{name} {side} faces the top's logic, {gap:.2f} um to {wall}")
                continue
            width = gap - settings["band_um"] if kind == "band" else gap
            text = f"{name} {side} to {wall if kind in ('partition', 'bank') else 'the ' + kind}"
            if kind == "band":
                text += f" ({gap:.2f} um to the notch)"
            check.figure("channel_um", f"{width:.2f}", text)
            widest = max(widest, width)
            check.expect(width >= -1e-6, f"{text} is {width:.2f} um, inside it")
            check.expect(width <= settings["max_channel_um"] + 1e-6, f"{text} is {width:.2f} um wide")
    check.figure("widest_channel_um", f"{widest:.2f}", f"limit {settings['max_channel_um']}")

    # List the gaps between the corner-turn banks
    for name, box in sorted(banks.items()):
        for side in ("east", "north"):
            found = [(gap, other) for other, other_box in banks.items()
                     if other != name and (gap := gap_to(box, side, other_box)) is not None]
            if found:
                gap, other = min(found)
                check.figure("bank_gap_um", f"{gap:.2f}", f"{name} {side} to {other}")


if __name__ == "__main__":
    Check("channels").run(main)
