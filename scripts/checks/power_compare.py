# Virus against sustained standard-cell power

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import Check, CannotRun, existing, limits

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# Read one run's standard-cell power from its report and its instance table
def standard_cell_power(check, workload, folder):
    report_path = existing(os.path.join(folder, "report.json"))
    table_path = existing(os.path.join(folder, "power", "instances.tsv"))
    check.progress(f"{workload}: reading {report_path} and {table_path}")
    with open(report_path) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw", "pad_power_mw") if name not in figures]
    if missing:
        raise CannotRun(f"{report_path} has no {', '.join(missing)}, so its power check did not pass")
    from_report = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]

    # Sum the table's standard cells, and every line must parse
    cells, macros, from_table = 0, 0, 0.0
    with open(table_path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CannotRun(f"{table_path} does not start with the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            watts = [float(value) for value in fields[2:]]
            if not all(math.isfinite(value) for value in watts):
                raise ValueError
        except ValueError:
            raise CannotRun(f"{table_path} line {number} does not parse: {line[:80]!r}")
        if STANDARD_CELL.search(fields[1]):
            cells += 1
            from_table += watts[3] * 1e3
        else:
            macros += 1
    if cells == 0:
        raise CannotRun(f"{table_path} lists no standard cell")
    check.figure(f"{workload}_design", report.get("top", "unknown"), f"(run {report.get('name', 'unknown')}, verdict {report.get('verdict', 'unknown')})")
    check.figure(f"{workload}_power_mw", f"{figures['power_mw']:.3f}", f"(macros {figures['macro_power_mw']:.3f})")
    check.figure(f"{workload}_standard_cell_mw", f"{from_report:.3f}", f"(report), {from_table:.3f} (table, {cells} cells, {macros} macros)")
    agreement = limits("power")["agreement_pct"]
    if abs(from_report - from_table) > agreement / 100 * max(abs(from_report), 1e-9):
        raise CannotRun(f"{workload}: the report's {from_report:.3f} mW and the table's {from_table:.3f} mW differ by more than {agreement}%")
    return report.get("top"), from_report


def main(check):
    parser = argparse.ArgumentParser(description="Standard-cell power of the virus run against the sustained run")
    parser.add_argument("--virus", required=True, help="run folder of the virus workload (report.json, power/)")
    parser.add_argument("--sustained", required=True, help="run folder of the sustained workload")
    args = parser.parse_args()
    virus_name, virus = standard_cell_power(check, "virus", args.virus)
    sustained_name, sustained = standard_cell_power(check, "sustained", args.sustained)
    if virus_name != sustained_name:
        raise CannotRun(f"the runs are of different designs ({virus_name}, {sustained_name})")
    check.figure("virus_over_sustained", f"{virus / sustained:.3f}" if sustained > 0 else "inf")
    check.expect(virus > sustained, f"virus {virus:.3f} mW is not above sustained {sustained:.3f} mW")


if __name__ == "__main__":
    Check("power_compare").run(main)
