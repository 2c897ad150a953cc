#!/usr/bin/env python3
# Synthesized cells by unit
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPEC = "doc/specification.rst"
BEGIN = ".. unit cells begin"
END = ".. unit cells end"

# Level, make target, first estimate and table title
LEVELS = [
    ("ssb_part", "part-synth", 26000, "Partition (``ssb_part``)"),
    ("ssb_top", "top-synth", 14000, "Top (``ssb_top``, partitions excluded)"),
]

# Wrappers are counted together, and an SRAM wrapper with its collar
WRAPPERS = {"clock_gate", "sync_2ff", "reset_sync"}
WRAPPER_ROW = "Clock gates and synchronizers"
COLLAR_ROW = "``bist_collar``"
OWN_LOGIC = {"ssb_part": " (port registers, tile configuration, constant engine)"}


def fail(message):
    print(f"unit_cells: {message}")
    print("UNIT CELLS FAIL")
    sys.exit(1)


def is_logic(cell):
    return "_ASAP7_75t_" in cell and not re.match(r"(BUF|HB|TIE)", cell)


def is_flop(cell):
    return re.match(r"(DFF|SDF|ASYNC|DHL|DLL)", cell) is not None


def read_stat(path):
    # Collect each module's own cells, by module type and instance path
    with open(path) as handle:
        text = handle.read()
    modules = []
    for match in re.finditer(r"^=== (\S+) ===$(.*?)(?=^=== |\Z)", text, re.M | re.S):
        name = match.group(1).lstrip("\\")
        if name == "design":
            continue
        kind, _, path = name.partition("$")
        logic = flops = 0
        for number, cell in re.findall(r"^\s+(\d+)\s+\S+\s+([A-Za-z0-9_]+)$", match.group(2), re.M):
            if is_logic(cell):
                logic += int(number)
                if is_flop(cell):
                    flops += int(number)
        modules.append((kind, path or kind, logic, flops))
    return modules


def read_flow_count(path):
    with open(path) as handle:
        fields = dict(line.split(None, 1) for line in handle if line.strip())
    return int(fields["logic_cells"]), fields["fft_width"].strip()


def unit_of(kind, level):
    if kind in WRAPPERS:
        return WRAPPER_ROW
    if kind.startswith("sram_") or kind == "bist_collar":
        return COLLAR_ROW
    if kind == level:
        return f"``{level}`` itself{OWN_LOGIC.get(level, '')}"
    return f"``{kind}``"


def tabulate(level, modules):
    rows = {}
    for kind, path, logic, flops in modules:
        unit = unit_of(kind, level)
        row = rows.setdefault(unit, {"instances": set(), "logic": 0, "flops": 0})
        if not kind.startswith("sram_"):
            row["instances"].add(path)
        row["logic"] += logic
        row["flops"] += flops
    return sorted(rows.items(), key=lambda item: -item[1]["logic"])


def table_lines(title, rows, total, estimate):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "",
             "   * - Unit", "     - Instances", "     - Logic cells", "     - Flops", "     - Share"]
    for unit, row in rows:
        instances = len(row["instances"])
        share = 100.0 * row["logic"] / total
        lines += [f"   * - {unit}", f"     - {instances}", f"     - {row['logic']:,}",
                  f"     - {row['flops']:,}", f"     - {share:.1f}%"]
    flops = sum(row["flops"] for _, row in rows)
    lines += ["   * - Total", "     -", f"     - {total:,}", f"     - {flops:,}", "     - 100%",
              "   * - First estimate", "     -", f"     - {estimate:,}", "     -", "     -"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count each level's synthesized cells by unit")
    parser.add_argument("--no-write", action="store_true", help=f"print the tables without rewriting {SPEC}")
    args = parser.parse_args()
    os.chdir(ROOT)

    # Synthesize each level with the flow, which keeps every RTL module
    blocks = []
    summary = []
    fft_width = None
    for level, target, estimate, title in LEVELS:
        print(f"unit_cells: make {target}", flush=True)
        if subprocess.run(["make", target], stdout=subprocess.DEVNULL).returncode != 0:
            fail(f"make {target} failed")
        stat = f"build/{level}/synth_stat.txt"
        modules = read_stat(stat)
        if not modules:
            fail(f"no module found in {stat}")
        rows = tabulate(level, modules)

        # Check the units against the flow's own count
        total = sum(row["logic"] for _, row in rows)
        flow_total, fft_width = read_flow_count(f"build/{level}/synth_cells.txt")
        print(f"unit_cells: {level} units {total} logic cells, flow {flow_total}")
        if total != flow_total:
            fail(f"{level}: the units add up to {total}, the flow counts {flow_total}")
        for unit, row in rows:
            print(f"unit_cells: {level} {unit.replace('``', ''):32s} {row['logic']:7d} {row['flops']:7d}")
        blocks.append(table_lines(title, rows, total, estimate))
        summary.append((level, total, estimate))

    # Name the sources that the counts come from
    sources = ["rtl", "flow/synth.tcl", "flow/ssb_part.cfg", "flow/ssb_top.cfg"]
    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--"] + sources,
                            capture_output=True, text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--"] + sources,
                             capture_output=True, text=True).stdout.strip()
    state = f"commit {commit}" + (" with uncommitted changes" if changed else "")
    lines = [BEGIN, "",
             "Written by ``python3 scripts/unit_cells.py`` from the synthesis of the RTL",
             f"and the flow's synthesis settings as of {state}, at ``FFT_WIDTH`` {fft_width}.", ""]
    for block in blocks:
        lines += block + [""]
    ratios = [total / estimate for _, total, estimate in summary]
    lines += [f"The partition's total is {ratios[0]:.2f} times its first estimate, and the top's",
              f"{ratios[1]:.2f} times.", "", END]
    text = "\n".join(lines) + "\n"
    if args.no_write:
        print(text)
        return

    # Replace the tables in the specification
    with open(SPEC) as handle:
        spec = handle.read()
    start = spec.find(BEGIN)
    stop = spec.find(END)
    if start < 0 or stop < start:
        fail(f"{SPEC} has no '{BEGIN}' and '{END}' lines")
    spec = spec[:start] + text + spec[stop + len(END) + 1:]
    with open(SPEC, "w") as handle:
        handle.write(spec)
    for level, total, estimate in summary:
        print(f"unit_cells: {level} {total:,} logic cells, {total / estimate:.2f} times the first estimate")
    print(f"unit_cells: wrote {SPEC}")


if __name__ == "__main__":
    main()
