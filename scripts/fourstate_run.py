#!/usr/bin/env python3
# Four-state run after reset
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = "tb/fourstate_tb.sv"
HARNESS_INCLUDE = "tb/ssb_top_dut.svh"
MODELS = ["sim/fakeram_model.v", "sim/fakeram_256x64.v", "sim/fakeram_256x128.v"]
BAD_CASE = "tests/cases/fourstate_status_count.patch"
BAD_OUTPUT = "sts_tvalid"
CELL_MODELS = "platforms/asap7/verilog/stdcell"
CELL_MODEL = f"{CELL_MODELS}/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def fail(message):
    print(f"fourstate: {message}")
    print("FOURSTATE FAIL")
    sys.exit(1)


def run(command, log, env=None):
    print("fourstate: running " + " ".join(command[:3]) + " ...", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


# Write the kit's cell models for every threshold voltage
# The kit ships Verilog for its RVT cells alone. The LVT and SLVT cells have
# the same functions, so they get copies of the RVT modules under their own
# names, and each primitive is kept once.
def cell_library(work):
    files = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], CELL_MODELS, "asap7sc7p5t_*_RVT_TT_*.v")))
    files.append(os.path.join(os.environ["FLOW_HOME"], CELL_MODELS, "empty.v"))
    if len(files) < 6 or not all(os.path.isfile(path) for path in files):
        fail(f"the kit's cell models are missing from {CELL_MODELS}")
    primitives = {}
    modules = []
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for block in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(block[1], block[0])
        modules += [block[0] for block in re.finditer(r"^module\s+\S+.*?^endmodule", text, re.M | re.S)]
    library = os.path.join(work, "cells.v")
    with open(library, "w") as handle:
        handle.write("// Kit cell models for every threshold voltage, written by scripts/fourstate_run.py\n")
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(primitives.values()) + "\n")
        for suffix in ["_R", "_L", "_SL"]:
            for module in modules:
                handle.write("`celldefine\n" + module.replace("_ASAP7_75t_R", "_ASAP7_75t" + suffix) + "\n`endcelldefine\n")
    print(f"fourstate: {len(modules)} cell models for each threshold voltage in {library}")
    return library


# Build the netlist, compile it with the harness and simulate it
def simulate(work, rtl_dir, cycles, idle, part_netlist=None, top_netlist=None):
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = [os.path.join(rtl_dir, os.path.relpath(path, "rtl")) for path in design["files"]]
    for path in sources + MODELS + [HARNESS, HARNESS_INCLUDE]:
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"missing file {path}")

    # Icarus 13 cannot parse the RTL's unpacked array parameters and named
    # assignment patterns, so it runs on yosys's word-level netlist of the RTL.
    if top_netlist:
        netlist = top_netlist
        if not os.path.isfile(netlist):
            fail(f"missing top netlist {netlist}")
    else:
        netlist = os.path.join(work, "ssb_top_rtl.v")
        env = dict(os.environ, RTL_DIR=rtl_dir, NETLIST=netlist, RTL_FILES=" ".join(sources),
                   MODEL_FILES=" ".join(MODELS), BLACKBOXES="ssb_part" if part_netlist else "")
        log = os.path.join(work, "yosys.log")
        if run(["yosys", "-q", "-l", log, "-c", "scripts/fourstate_netlist.tcl"], log + ".out", env) != 0:
            fail(f"yosys failed, see {log}")
    print(f"fourstate: netlist {netlist}")

    # Compile with the kit's clock gate model, read in place, or with every
    # cell model of the kit when the partition's gate netlist stands in
    if part_netlist:
        if not os.path.isfile(part_netlist):
            fail(f"missing partition netlist {part_netlist}")
        print(f"fourstate: partitions from {part_netlist}")
        cell_model = cell_library(work)
    else:
        cell_model = os.path.join(os.environ["FLOW_HOME"], CELL_MODEL)
    if not os.path.isfile(cell_model):
        fail(f"missing cell model {cell_model}")
    image = os.path.join(work, "sim.vvp")
    log = os.path.join(work, "iverilog.log")
    command = ["iverilog", "-g2012", "-I", os.path.dirname(HARNESS_INCLUDE), "-o", image, "-s", "fourstate_tb", HARNESS, netlist]
    command += ([os.path.abspath(part_netlist)] if part_netlist else []) + MODELS + ["-l", cell_model]
    if run(command, log) != 0:
        fail(f"iverilog failed, see {log}")

    # Simulate and keep the harness's report
    log = os.path.join(work, "vvp.log")
    status = run(["vvp", "-n", image, f"+cycles={cycles}"] + (["+idle"] if idle else []), log)
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    report = [line for line in lines if line.startswith("fourstate:") or line.startswith("FOURSTATE")]
    for line in report:
        if not line.startswith("FOURSTATE"):
            print(line)
    verdicts = [line for line in report if line.startswith("FOURSTATE")]
    if status != 0 or len(verdicts) != 1:
        fail(f"the simulation ended without one verdict (status {status}), see {log}")
    return verdicts[0], report


def main():
    parser = argparse.ArgumentParser(description="Icarus four-state run of ssb_top after reset")
    parser.add_argument("--self-test", action="store_true",
                        help=f"run on a copy of the RTL with {BAD_CASE} applied, or with --part-netlist on a copy "
                             "of that netlist with its rst_n connections tied high, which must fail")
    parser.add_argument("--cycles", type=int, default=2000, help="core cycles to run after the resets")
    parser.add_argument("--part-netlist", help="gate netlist of ssb_part to simulate in place of the partitions' RTL, "
                                               "for example build/ssb_part/final.v")
    parser.add_argument("--top-netlist", help="gate netlist of ssb_top to simulate in place of the top's RTL, "
                                              "with --part-netlist, for example build/ssb_top/final.v")
    options = parser.parse_args()
    if options.top_netlist and not options.part_netlist:
        fail("--top-netlist needs --part-netlist, since the top's netlist holds the partitions as blackboxes")
    if options.top_netlist and options.self_test:
        fail("the self-test patches the top's RTL, so it takes no --top-netlist")

    for tool in ["yosys", "iverilog", "vvp", "patch"]:
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    build = os.path.join(ROOT, "build", "fourstate")
    part_netlist = os.path.abspath(options.part_netlist) if options.part_netlist else None
    top_netlist = os.path.abspath(options.top_netlist) if options.top_netlist else None

    # Check the RTL as it stands
    if not options.self_test:
        work = os.path.join(build, "netlists" if top_netlist else "part_netlist" if part_netlist else "rtl")
        verdict, report = simulate(work, "rtl", options.cycles, False, part_netlist, top_netlist)
        print(verdict)
        sys.exit(0 if verdict == "FOURSTATE PASS" else 1)

    # Check that the partition's registers left without their reset make the run fail
    if part_netlist:
        work = os.path.join(build, "self_test_netlist")
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        cut = os.path.join(work, os.path.basename(part_netlist))
        with open(part_netlist) as handle:
            text, count = re.subn(r"\(\s*rst_n\s*\)", "(1'b1)", handle.read())
        if count == 0:
            fail(f"{part_netlist} connects rst_n to nothing")
        with open(cut, "w") as handle:
            handle.write(text)
        print(f"fourstate: self-test on {cut}, with its {count} connections of rst_n tied high")
        # The top reads the partitions' outputs only while it deals a tile,
        # so the run goes on through the tile.
        verdict, report = simulate(work, "rtl", options.cycles, False, cut)
        print(verdict)
        unknown = [found[1] for found in map(re.compile(r"fourstate: FAIL (\w+)\s+(control|data)").match, report) if found]
        if verdict.startswith("FOURSTATE FAIL") and unknown:
            print(f"fourstate: self-test PASS, the run fails on {', '.join(unknown)} as it must")
            sys.exit(0)
        print("fourstate: self-test FAIL, every output was known")
        sys.exit(1)

    # Check that a register left without its reset makes the run fail
    work = os.path.join(build, "self_test")
    copy = os.path.join(work, "rtl")
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    log = os.path.join(work, "patch.log")
    if run(["patch", "-p1", "-d", work, "-i", os.path.join(ROOT, BAD_CASE)], log) != 0:
        fail(f"{BAD_CASE} does not apply, see {log}")
    print(f"fourstate: self-test on the RTL with {BAD_CASE} applied")
    # The run stops after the idle phase, because the status queue it breaks also ends the tile
    verdict, report = simulate(work, os.path.relpath(copy, ROOT), options.cycles, True)
    print(verdict)
    caught = any(line.startswith(f"fourstate: FAIL {BAD_OUTPUT} ") for line in report)
    if verdict.startswith("FOURSTATE FAIL") and caught:
        print(f"fourstate: self-test PASS, the run fails on {BAD_OUTPUT} as it must")
        sys.exit(0)
    print(f"fourstate: self-test FAIL, the run did not fail on {BAD_OUTPUT}")
    sys.exit(1)


if __name__ == "__main__":
    main()
