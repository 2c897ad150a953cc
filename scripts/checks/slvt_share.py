# SLVT share of the cells

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import Check, CannotRun, kind_of, limits, odb_module, read_odb


# Count the logic cells of a level by threshold voltage
# ASAP7 masters end in _R, _L or _SL. Fill, taps and decaps are left out.
def count_level(odb, check, path):
    check.progress(f"reading {path}")
    _, block = read_odb(odb, path)
    counts = {"R": 0, "L": 0, "SL": 0}
    blocks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kind_of(master)
        if kind == "macro":
            blocks[master.getName()] = blocks.get(master.getName(), 0) + 1
        if kind != "cell":
            continue
        vt = master.getName().rsplit("_", 1)[-1]
        if vt not in counts:
            raise CannotRun(f"{master.getName()} in {path} has no ASAP7 Vt suffix")
        counts[vt] += 1
    return counts, blocks


def share(counts):
    return 100.0 * counts["SL"] / max(sum(counts.values()), 1)


def main(check):
    parser = argparse.ArgumentParser(description="Share of SLVT cells at each level and over the whole design")
    parser.add_argument("--top", help="the top's routed database")
    parser.add_argument("--part", help="the partition's routed database")
    args = parser.parse_args()
    if not args.top and not args.part:
        raise CannotRun("no database named; give --top, --part or both")
    limit = limits("design")["max_slvt_pct"]
    odb = odb_module(check.name)

    # Count each level
    levels = {}
    copies = 0
    if args.part:
        levels["ssb_part"], _ = count_level(odb, check, args.part)
    if args.top:
        levels["ssb_top"], blocks = count_level(odb, check, args.top)
        copies = blocks.get("ssb_part", 0)
        check.figure("partition_copies", copies)
        if args.part and copies != 4:
            raise CannotRun(f"the top holds {copies} partitions, not 4")
    for level, counts in levels.items():
        check.figure(f"{level}_cells", sum(counts.values()), f"(RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']})")
        check.figure(f"{level}_slvt_pct", f"{share(counts):.2f}")
        if sum(counts.values()) == 0:
            raise CannotRun(f"{level} holds no standard cells")

    # Judge the whole design, or the one level given
    if args.top and args.part:
        whole = {vt: levels["ssb_top"][vt] + copies * levels["ssb_part"][vt] for vt in levels["ssb_top"]}
        check.figure("design_cells", sum(whole.values()), f"(the top and {copies} partitions)")
    else:
        whole = next(iter(levels.values()))
        check.note(f"{next(iter(levels))} alone, not the whole design")
    check.figure("design_slvt_pct", f"{share(whole):.2f}")
    check.expect(share(whole) <= limit, f"SLVT {share(whole):.2f}% of the cells, above {limit}%")


if __name__ == "__main__":
    Check("slvt_share").run(main)
