#!/usr/bin/env python3
"""Compare a level's last flow check with sign-off on the same database.

Reads the flow's check reports build/LEVEL/CHECK_check_MODE_CORNER.rpt (one
corner in a session, as the Makefile's check_modes writes them) and
sign-off's build/signoff/LEVEL/report.json, and prints an RST table of
setup and hold slack per mode and corner, and clock slew at TT, with the
difference. Exits with 1 when a figure is missing or unparsed, or when a
difference exceeds the tolerance (2 ps by default).

    python3 scripts/flow_vs_signoff.py --level ssb_part --check eco
    python3 scripts/flow_vs_signoff.py --level ssb_top --check hold
    python3 scripts/flow_vs_signoff.py --level ssb_part --check eco --self-test

--self-test moves one of the flow's figures by the tolerance plus 0.5 ps in
memory and exits with 0 only if the comparison then fails.
"""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "capture", "bist", "shift")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))


def read_flow(build, level, check):
    """Give {(mode, corner): (setup_ps, hold_ps, slew_ps)} from the check reports."""
    figures = {}
    for mode in MODES:
        for corner, tag in CORNERS:
            path = build / level / f"{check}_check_{mode}_{corner}.rpt"
            if not path.is_file():
                raise ValueError(f"{path}: missing")
            rows = [line.split() for line in path.read_text().splitlines()[1:] if line.strip()]
            if len(rows) != 1 or len(rows[0]) < 6 or rows[0][:2] != [mode, corner]:
                raise ValueError(f"{path}: expected one row for {mode} {corner}")
            row = rows[0]
            figures[(mode, tag)] = (float(row[2]), float(row[4]), float(row[5]))
    return figures


def read_signoff(build, level):
    """Give {(mode, corner): (setup_ps, hold_ps, slew_ps or None)} from sign-off's report."""
    path = build / "signoff" / level / "report.json"
    if not path.is_file():
        raise ValueError(f"{path}: missing")
    report = json.loads(path.read_text())
    values = report.get("figures", {})
    slews = {}
    for item in report.get("checks", {}).get("clocks", {}).get("items", []):
        match = re.fullmatch(r"slew/(\w+)/TT", item.get("name", ""))
        if match:
            number = re.match(r"([\d.]+) ps", item.get("text", ""))
            if not number:
                raise ValueError(f"{path}: unparsed clock slew item {item}")
            slews[match.group(1)] = float(number.group(1))
    figures = {}
    for mode in MODES:
        for _, tag in CORNERS:
            setup = values.get(f"setup_slack_{mode}_{tag}_ns")
            hold = values.get(f"hold_slack_{mode}_{tag}_ns")
            if setup is None or hold is None:
                raise ValueError(f"{path}: no slack figures for {mode} {tag}")
            if tag == "TT" and mode not in slews:
                raise ValueError(f"{path}: no clock slew item for {mode} at TT")
            figures[(mode, tag)] = (setup * 1000, hold * 1000, slews.get(mode) if tag == "TT" else None)
    return figures


def compare(flow, signoff, tolerance):
    """Give the table's rows and the number of differences over the tolerance."""
    rows = []
    over = 0
    for mode in MODES:
        for _, tag in CORNERS:
            flow_setup, flow_hold, flow_slew = flow[(mode, tag)]
            sign_setup, sign_hold, sign_slew = signoff[(mode, tag)]
            pairs = [(flow_setup, sign_setup), (flow_hold, sign_hold)]
            if sign_slew is not None:
                pairs.append((flow_slew, sign_slew))
            differences = [a - b for a, b in pairs]
            over += sum(abs(d) > tolerance for d in differences)
            slew = (f"{flow_slew:.1f}", f"{sign_slew:.1f}") if sign_slew is not None else ("", "")
            rows.append([mode, tag, f"{flow_setup:+.1f}", f"{sign_setup:+.1f}",
                         f"{flow_hold:+.1f}", f"{sign_hold:+.1f}", *slew,
                         f"{max(abs(d) for d in differences):.2f}"])
    return rows, over


def table(rows):
    """Give an RST list-table."""
    header = ["Mode", "Corner", "Setup, flow", "Setup, sign-off", "Hold, flow",
              "Hold, sign-off", "Clock slew, flow", "Clock slew, sign-off",
              "Largest difference"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=("ssb_part", "ssb_top"))
    parser.add_argument("--check", required=True, help="the check's input stage, eco or hold")
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--tolerance", default=2.0, type=float, help="ps")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        flow = read_flow(args.build, args.level, args.check)
        signoff = read_signoff(args.build, args.level)
    except (ValueError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL {error}")
        return 1
    if args.self_test:
        setup, hold, slew = flow[("func", "FF")]
        flow[("func", "FF")] = (setup, hold + args.tolerance + 0.5, slew)
        _, over = compare(flow, signoff, args.tolerance)
        print(f"{'PASS' if over else 'FAIL'} self-test: hold at FF moved by "
              f"{args.tolerance + 0.5:.1f} ps, {over} differences over {args.tolerance} ps")
        return 0 if over else 1
    rows, over = compare(flow, signoff, args.tolerance)
    print(f"Slack and clock slew in ps: {args.level}, flow's check of the {args.check} stage "
          f"against sign-off, on the same database (written by scripts/flow_vs_signoff.py).\n")
    print(table(rows))
    print(f"\n{'PASS' if over == 0 else 'FAIL'} {over} differences over {args.tolerance} ps")
    return 0 if over == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
