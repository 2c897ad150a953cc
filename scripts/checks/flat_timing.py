# Flat timing across the hierarchy

import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import ROOT, Check, CannotRun, existing, limits
from stitch_spef import Spef, SpefError, stitch

SESSION = ROOT / "scripts/checks/flat_timing.tcl"
TIMEOUT_S = 3600
TAGS = {"slow": "SS", "fast": "FF", "typical": "TT"}


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--top-netlist", required=True, help="the top's final netlist (OUT/layout/final.v)")
    parser.add_argument("--part-netlist", required=True, help="the partition's final netlist")
    parser.add_argument("--top-spef", help="the top's parasitics, with {tag} for SS, FF or TT (or {corner} for slow, fast, typical)")
    parser.add_argument("--part-spef", help="the partition's parasitics, named as --top-spef")
    parser.add_argument("--no-parasitics", action="store_true", help="time without parasitics (no sign-off result)")
    parser.add_argument("--sdc", default="constraints/ssb_top.sdc",
                        help="the top's constraints in the func mode, with {tag} or {corner} as for --top-spef; "
                             "sign-off's timing/func/{tag}/effective.sdc gives the port budgets the registers that "
                             "sign-off counted them from")
    parser.add_argument("--sdc-units", default="", help="set_cmd_units arguments for the constraints, "
                                                        "'-time ns -capacitance fF' for sign-off's")
    parser.add_argument("--macro-lib", nargs="+", default=["build/kit/fakeram_256x64.lib", "build/kit/fakeram_256x128.lib"])
    parser.add_argument("--log-dir", default="build/checks/flat")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


# Join the nets that cross the partitions' edges into one network each
# A top net at a partition pin whose port has no net inside means that the
# two levels' parasitics don't belong together.
def edge_parasitics(check, args, corner, top_spef, part_spef):
    out = pathlib.Path(args.log_dir) / f"edge_{corner}.spef"
    out.parent.mkdir(parents=True, exist_ok=True)
    check.progress(f"joining the nets across the partitions' edges at {corner} into {out}")
    try:
        part = Spef(part_spef)
        joined, pins, missing = stitch(Spef(top_spef), {f"u_part{index}": part for index in range(4)}, out)
    except SpefError as error:
        raise CannotRun(f"parasitics at {corner}: {error}")
    if missing:
        raise CannotRun(f"{len(missing)} partition pins at {corner} have no net in the partition's parasitics, "
                        f"the first {missing[0]}")
    if not joined:
        raise CannotRun(f"no net at {corner} crosses a partition's edge")
    check.figure(f"edge_nets_{corner}", joined)
    check.figure(f"edge_pins_{corner}", pins)
    return out.resolve()


# The constraints for the flat netlist
# The top's constraints derate the partition's views, which the flat
# netlist replaces with the partition's own cells; sign-off's written copy
# names the views' library cell, so those lines are left out and counted.
PARTITION_DERATE = re.compile(r"^set_timing_derate\b.*\[get_lib_cells \{?[^\s\]}]*/ssb_part\}?\]\s*$", re.M)


def flat_constraints(check, args, corner):
    path = existing(args.sdc.format(corner=corner, tag=TAGS[corner])).resolve()
    text = path.read_text()
    dropped = len(PARTITION_DERATE.findall(text))
    check.figure(f"partition_derates_left_out_{corner}", dropped)
    if not dropped:
        return path
    out = pathlib.Path(args.log_dir) / f"constraints_{corner}.sdc"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(PARTITION_DERATE.sub("", text))
    return out.resolve()


# Run one corner in its own sta session and collect its figures
def session(check, args, corner, timing, skew):
    absolute = lambda path: str(existing(path).resolve())
    env = dict(os.environ, CHECK_CORNER=corner, SIGNOFF_MODE="func",
               CHECK_TOP_NETLIST=absolute(args.top_netlist), CHECK_PART_NETLIST=absolute(args.part_netlist),
               CHECK_SDC=str(flat_constraints(check, args, corner)), CHECK_SDC_UNITS=args.sdc_units,
               CHECK_MACRO_LIBS=" ".join(absolute(path) for path in args.macro_lib),
               CHECK_TIMING=str(int(timing)), CHECK_SKEW=str(int(skew)), CHECK_TOP_SPEF="", CHECK_PART_SPEF="")
    if not args.no_parasitics:
        if not args.top_spef or not args.part_spef:
            raise CannotRun("no parasitics named; give --top-spef and --part-spef, or --no-parasitics")
        env["CHECK_TOP_SPEF"] = absolute(args.top_spef.format(corner=corner, tag=TAGS[corner]))
        env["CHECK_PART_SPEF"] = absolute(args.part_spef.format(corner=corner, tag=TAGS[corner]))
        env["CHECK_EDGE_SPEF"] = str(edge_parasitics(check, args, corner, env["CHECK_TOP_SPEF"], env["CHECK_PART_SPEF"]))
    if "FLOW_HOME" not in env:
        raise CannotRun("FLOW_HOME is not set, so the kit's Liberty can't be found")
    log = pathlib.Path(args.log_dir) / f"{check.name}_{corner}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    check.progress(f"timing {corner} in sta, log {log}")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SESSION)],
                                    cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except FileNotFoundError:
        raise CannotRun("sta is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"sta at {corner} ran past {TIMEOUT_S} s")
    text = log.read_text()
    errors = re.findall(r"^(?:Error|\[ERROR).*$", text, re.M)
    if result.returncode or errors or not re.search(r"^flat: done$", text, re.M):
        raise CannotRun(f"sta at {corner} stopped ({errors[0] if errors else 'exit ' + str(result.returncode)}); see {log}")
    figures = {name: (float(value), rest) for name, value, rest in re.findall(r"^figure (\S+) (\S+) ?(.*)$", text, re.M)}
    wanted = ["cells", "sdc_unmatched", "spef_unmatched", "unclocked"] + ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps"] * timing \
        + ["clock_pins", "sram_clock_pins", "sram_clock_pins_missing", "earliest_ps", "latest_ps", "skew_ps"] * skew
    if missing := [name for name in wanted if name not in figures]:
        raise CannotRun(f"sta at {corner} printed no {', '.join(missing)}; see {log}")
    if figures["sdc_unmatched"][0]:
        check.expect(False, f"{int(figures['sdc_unmatched'][0])} constraints match nothing at {corner}; see {log}")
    if figures["spef_unmatched"][0]:
        check.expect(False, f"{int(figures['spef_unmatched'][0])} parasitic nets or pins are not in the netlist at {corner}; see {log}")
    if figures["unclocked"][0]:
        check.expect(False, f"{int(figures['unclocked'][0])} register clock pins have no clock at {corner}; see {log}")
    if timing and max(abs(figures[name][0]) for name in ("setup_wns_ps", "hold_wns_ps")) > 1e20:
        raise CannotRun(f"sta at {corner} found no timed path; see {log}")
    return figures


def main(check):
    args = arguments("Setup and hold slack of the top and its four partitions, timed flat")
    design = limits("design")
    if args.no_parasitics:
        check.note("no parasitics were read, so these figures are no sign-off result")
    for corner in dict.fromkeys(design["setup_corners"] + design["hold_corners"]):
        figures = session(check, args, corner, timing=True, skew=False)
        check.figure(f"cells_{corner}", int(figures["cells"][0]))
        if "unannotated_drivers" in figures:
            check.figure(f"unannotated_drivers_{corner}", int(figures["unannotated_drivers"][0]))
        if corner in design["setup_corners"]:
            wns, tns = figures["setup_wns_ps"][0], figures["setup_tns_ps"][0]
            check.figure(f"setup_wns_ps_{corner}", wns)
            check.figure(f"setup_tns_ps_{corner}", tns)
            check.expect(wns >= design["min_setup_slack_ps"], f"setup WNS {wns} ps at {corner}")
        if corner in design["hold_corners"]:
            wns = figures["hold_wns_ps"][0]
            check.figure(f"hold_wns_ps_{corner}", wns)
            check.expect(wns >= design["min_hold_slack_ps"], f"hold WNS {wns} ps at {corner}")


if __name__ == "__main__":
    Check("flat_timing").run(main)
