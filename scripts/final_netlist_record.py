#!/usr/bin/env python3
# BIST and TAP runs on the final netlist

import argparse
import json
import os
import pathlib
import re
import shlex
import sys

RUNS = [
    ("tap", ["+test=tap"]),
    ("mbist", ["+test=mbist"]),
    ("mbist, stuck bit in u_part2, retention fault in every macro",
     ["+test=mbist", "+sram_fault=u_part2.", "+sram_leak=u_mem"]),
    ("mbist, stuck bit in every macro", ["+test=mbist", "+sram_fault=u_mem"]),
]
NOTE = re.compile(r"^\d+ \[\d+\] ")
MODEL_FAULT = re.compile(r"\.u_model: (bit \d+ of word \d+ (?:stuck at [01]|loses a 1 after \d+ edges without a write))$")
PAUSE = re.compile(r"BIST run with pause (\d+) took (\d+) cycles$")
# The bench marks each copy of the final netlist: a partition instance below
# dut, or dut itself when the whole top is the netlist
PLACE = re.compile(r"SIGNOFF place \S+?\.(dut(?:\.\S+)?)\.signoff_place$")
TAP_MAP = re.compile(r"MBIST_STATUS through the TAP after the run with pause (\d+): fail map ([0-9a-f]{8})")


def say(text):
    print(f"record: {text}", flush=True)


class CannotRun(Exception):
    pass


# Find each gate run of the final netlist by the plusargs in the command beside its log
def final_logs(folder):
    gatesim = folder / "gatesim"
    if not gatesim.is_dir():
        raise CannotRun(f"{gatesim} is missing")
    logs = {}
    for command_file in sorted(gatesim.rglob("*.log.cmd")):
        log = command_file.with_suffix("")
        relative = log.relative_to(gatesim)
        if "final" not in str(relative):
            continue
        if not log.is_file():
            raise CannotRun(f"{command_file} has no log beside it")
        words = shlex.split(command_file.read_text())
        plusargs = tuple(word for word in words if word.startswith("+") and not word.startswith(("+verilator+", "+period_ns=")))
        logs.setdefault(plusargs, []).append(log)
    if not logs:
        raise CannotRun(f"{gatesim} holds no run of the final netlist")
    return logs


# Print the bench's notes and verdict of one log, and give what the record needs
def read_log(log):
    lines = log.read_text(errors="replace").splitlines()
    notes = [line for line in lines if NOTE.match(line)]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    faults = {}
    for found in map(MODEL_FAULT.search, lines):
        if found:
            faults[found[1]] = faults.get(found[1], 0) + 1
    marked = [lines[index + 1:index + 4] for index, line in enumerate(lines) if line == "SIGNOFF netlist"]
    places = [found[1] for block in marked for found in map(PLACE.match, block) if found]
    copies = [place.removeprefix("dut.") if place != "dut" else "dut (the whole top)" for place in places]
    print(f"   (netlist in {', '.join(copies) if copies else 'no instance'})")
    for fault, count in faults.items():
        print(f"   ({count} macro models: {fault})")
    for line in notes:
        print(f"   {line}")
    for line in verdicts:
        print(f"   {line}")
    passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and not any("FAIL" in line for line in verdicts)
    pauses = [(int(found[1]), int(found[2])) for found in map(PAUSE.search, notes) if found]
    tap_maps = [(int(found[1]), found[2]) for found in map(TAP_MAP.search, notes) if found]
    return passed and bool(copies), pauses, tap_maps


def gatesim_status(folder):
    report = folder / "report.json"
    if not report.is_file():
        raise CannotRun(f"{report} is missing")
    with open(report) as stream:
        data = json.load(stream)
    check = data.get("checks", {}).get("gatesim")
    if check is None:
        raise CannotRun(f"{report} has no gatesim check")
    return data.get("verdict"), check


def main():
    parser = argparse.ArgumentParser(description="Print the TAP and BIST runs of a signoff folder's final netlist")
    parser.add_argument("folder", help="a signoff run folder, for example build/signoff/ssb_part")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    try:
        verdict, check = gatesim_status(folder)
        say(f"{folder}: verdict {verdict}, gatesim {check.get('status')}")
        logs = final_logs(folder)
        failures = []
        for title, plusargs in RUNS:
            found = logs.get(tuple(plusargs), [])
            print(f"== {title} ({' '.join(plusargs)}), final netlist, {len(found)} starts")
            if not found:
                failures.append(f"no final-netlist log of {' '.join(plusargs)}")
                continue
            passes = 0
            for log in sorted(found):
                print(f"-- {log}")
                passed, pauses, tap_maps = read_log(log)
                passes += passed
                if plusargs[0] == "+test=mbist" and [pause for pause, _ in pauses] != [64, 2064]:
                    failures.append(f"{log} does not show the runs with pauses of 64 and 2064 cycles")
                if pauses:
                    say("retention pauses programmed: " + ", ".join(f"{pause} cycles (run of {cycles} cycles)"
                                                                   for pause, cycles in pauses))
                if tap_maps:
                    say("fail maps read through the TAP: " + ", ".join(f"{value} after the pause of {pause}"
                                                                       for pause, value in tap_maps))
                elif pauses:
                    say("this bench prints no MBIST_STATUS line, and fails on a map read through the TAP that "
                        "differs from the expected one")
            say(f"{title}: {passes} of {len(found)} starts pass")
            if passes != len(found):
                failures.append(f"{title} fails from {len(found) - passes} of {len(found)} starts")
        items = [item for item in check.get("items", []) if "final" in item.get("name", "")]
        failed_items = [item["name"] for item in items if item.get("status") != "pass"]
        say(f"gatesim items of the final netlist: {len(items) - len(failed_items)} of {len(items)} pass")
        if not items:
            failures.append("report.json lists no gatesim item of the final netlist")
        failures += [f"gatesim item {name} did not pass" for name in failed_items]
    except (CannotRun, OSError, ValueError) as error:
        print(f"record: {error}")
        print(f"FAIL final-netlist runs {folder}: the logs could not be read")
        return 1
    for failure in failures:
        print(f"record: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} final-netlist runs {folder}: {len(RUNS)} runs", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
