# Resets used as data

import argparse
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import ROOT, Check, CannotRun

SYNCHRONIZER = "reset_sync"
SYNCHRONIZER_OUTPUT = "rst_n_out"
SYNCHRONIZER_CLOCK = "clk"
LIBERTY = ["asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "fakeram_256x64.lib", "fakeram_256x128.lib"]
BAD_CASE = "tests/cases/checks/reset_data_bad.sv"
GOOD_CASE = "tests/cases/checks/reset_data_good.sv"
BAD_CASE_FLOPS = ["busy", "ingest_seen", "tap_count"]

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
IGNORED = {"$scopeinfo", "$meminit", "$meminit_v2", "$print", "$check", "$assert", "$assume", "$cover"}
STORAGE = {"$memwr", "$memwr_v2", "$mem", "$mem_v2"}
BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor", "$bwmux"}


def number(text):
    return int(text, 2) if isinstance(text, str) else int(text)


# Read the RTL into one flat module as synthesis reads it
# Each reset synchronizer stays an instance of its own, so that its output is
# a pin.
def read_design(check, files, include, top, out):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    script = []
    for name in LIBERTY:
        path = os.path.join(platform, name)
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing (is FLOW_HOME set?)")
        script.append(f"read_liberty -lib {path}")
    for path in files:
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise CannotRun(f"{path} is missing")
    includes = " ".join(f"-I {path}" for path in include)
    script.append(f"read_slang --keep-hierarchy --top {top} --no-implicit-memories {includes} -D SYNTHESIS "
                  f"--ignore-assertions {' '.join(files)}")
    script.append(f"hierarchy -check -top {top}")
    script.append(f"setattr -mod -set keep_hierarchy 1 {SYNCHRONIZER} {SYNCHRONIZER}$*")
    script.append("proc")
    script.append("flatten")
    script.append("opt_clean")
    netlist = os.path.join(out, "design.json")
    script.append(f"write_json {netlist}")
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "read.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = os.path.join(out, "yosys.log")
    check.progress(f"reading {len(files)} RTL files with top {top} (log {os.path.relpath(log, ROOT)})")
    result = subprocess.run(["yosys", "-q", "-l", log, os.path.join(out, "read.ys")], cwd=ROOT,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        raise CannotRun(f"yosys stopped with exit {result.returncode}; see {log}")
    with open(netlist) as handle:
        return json.load(handle)["modules"][top]


class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.readers = {}
        self.names = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            if cell["type"] in IGNORED:
                continue
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port, "input")
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.readers.setdefault(bit, []).append((name, port, index))
        # Name each bit after a wire of the RTL where there is one
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if bit not in self.names:
                    self.names[bit] = name if width == 1 else f"{name}[{index}]"

    def name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def kind(self, cell_name):
        cell_type = self.cells[cell_name]["type"]
        if cell_type in FLOPS:
            return "flop"
        if cell_type in STORAGE:
            return "memory"
        if cell_type.startswith("$memrd"):
            return "memory" if number(self.cells[cell_name]["parameters"]["CLK_ENABLE"]) else "logic"
        if cell_type.startswith("$"):
            return "logic"
        if cell_type.split("$")[0] == SYNCHRONIZER:
            return "synchronizer"
        return "macro"

    # Name a flop after the register that it holds
    # The front end names each flop $driver$REGISTER, and flatten puts the
    # instance path in front.
    def register(self, cell_name):
        if "$driver$" in cell_name:
            path, register = cell_name.rsplit("$driver$", 1)
            path = path.replace("$flatten", "").replace("\\", "").strip("$")
            return path + register
        bits = self.cells[cell_name]["connections"]["Q"]
        name = self.name(bits[0])
        return name.rsplit("[", 1)[0] if len(bits) > 1 else name

    # Give the output bits that one input bit of a logic cell can change
    def fanout(self, cell_name, port, index):
        cell = self.cells[cell_name]
        outputs = [bit for out, bits in cell["connections"].items()
                   if cell["port_directions"][out] == "output" for bit in bits]
        cell_type = cell["type"]
        result = cell["connections"].get("Y", [])
        same_width = len(cell["connections"].get(port, [])) == len(result)
        if cell_type in BITWISE and same_width:
            return [result[index]]
        if cell_type == "$mux" and port in ("A", "B"):
            return [result[index]]
        if cell_type == "$pmux" and port in ("A", "B"):
            return [result[index % len(result)]]
        return outputs

    # Follow a clock back through clock gates to where it enters
    def clock_root(self, bit):
        while bit in self.driver:
            cell_name, port, _ = self.driver[bit]
            if cell_name == "port":
                break
            cell = self.cells[cell_name]
            if cell["type"].startswith("ICG") and port == "GCLK":
                bit = cell["connections"]["CLK"][0]
            elif cell["type"] in ("$pos", "$not") and len(cell["connections"]["A"]) == 1:
                bit = cell["connections"]["A"][0]
            else:
                break
        return bit


# Values with one reset asserted and every other signal unknown
class Values:
    def __init__(self, design, asserted):
        self.design = design
        self.known = dict(asserted)
        self.busy = set()

    def bit(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        if isinstance(bit, str):
            return None
        if bit in self.known:
            return self.known[bit]
        driver = self.design.driver.get(bit)
        if driver is None or driver[0] == "port" or self.design.kind(driver[0]) != "logic" or bit in self.busy:
            return None
        self.busy.add(bit)
        value = self.output(self.design.cells[driver[0]], driver[2])
        self.busy.discard(bit)
        self.known[bit] = value
        return value

    # Read input bit i of a port, extended to the output's width
    def input(self, cell, port, index):
        bits = cell["connections"][port]
        if index < len(bits):
            return self.bit(bits[index])
        if bits and number(cell["parameters"].get(f"{port}_SIGNED", "0")):
            return self.bit(bits[-1])
        return 0

    def any_one(self, cell, port):
        unknown = False
        for bit in cell["connections"][port]:
            value = self.bit(bit)
            if value == 1:
                return 1
            unknown |= value is None
        return None if unknown else 0

    def all_ones(self, cell, port):
        unknown = False
        for bit in cell["connections"][port]:
            value = self.bit(bit)
            if value == 0:
                return 0
            unknown |= value is None
        return None if unknown else 1

    def equal(self, cell):
        width = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
        unknown = False
        for index in range(width):
            a = self.input(cell, "A", index)
            b = self.input(cell, "B", index)
            if a is not None and b is not None and a != b:
                return 0
            unknown |= a is None or b is None
        return None if unknown else 1

    # Pick between inputs, known only where every candidate agrees
    @staticmethod
    def agree(values):
        return values[0] if values and values[0] is not None and all(value == values[0] for value in values) else None

    def output(self, cell, index):
        kind = cell["type"]
        if kind in ("$not", "$pos"):
            value = self.input(cell, "A", index)
            return None if value is None else (1 - value if kind == "$not" else value)
        if kind in ("$and", "$or"):
            stop = 0 if kind == "$and" else 1
            a = self.input(cell, "A", index)
            if a == stop:
                return stop
            b = self.input(cell, "B", index)
            if b == stop:
                return stop
            return None if a is None or b is None else 1 - stop
        if kind in ("$xor", "$xnor"):
            a = self.input(cell, "A", index)
            b = self.input(cell, "B", index)
            return None if a is None or b is None else (a ^ b) ^ (kind == "$xnor")
        if kind in ("$reduce_or", "$reduce_bool", "$logic_not", "$reduce_and", "$eq", "$ne", "$logic_and", "$logic_or") and index > 0:
            return 0
        if kind in ("$reduce_or", "$reduce_bool"):
            return self.any_one(cell, "A")
        if kind == "$reduce_and":
            return self.all_ones(cell, "A")
        if kind == "$logic_not":
            value = self.any_one(cell, "A")
            return None if value is None else 1 - value
        if kind in ("$logic_and", "$logic_or"):
            stop = 0 if kind == "$logic_and" else 1
            a = self.any_one(cell, "A")
            if a == stop:
                return stop
            b = self.any_one(cell, "B")
            if b == stop:
                return stop
            return None if a is None or b is None else 1 - stop
        if kind in ("$eq", "$ne"):
            value = self.equal(cell)
            return None if value is None else (value if kind == "$eq" else 1 - value)
        if kind == "$mux":
            select = self.bit(cell["connections"]["S"][0])
            if select is not None:
                return self.input(cell, "B" if select else "A", index)
            return self.agree([self.input(cell, "A", index), self.input(cell, "B", index)])
        if kind == "$bwmux":
            select = self.bit(cell["connections"]["S"][index])
            if select is not None:
                return self.input(cell, "B" if select else "A", index)
            return self.agree([self.input(cell, "A", index), self.input(cell, "B", index)])
        if kind == "$pmux":
            width = len(cell["connections"]["Y"])
            selects = [self.bit(bit) for bit in cell["connections"]["S"]]
            chosen = [case for case, value in enumerate(selects) if value == 1]
            if len(chosen) == 1 and all(value is not None for value in selects):
                return self.bit(cell["connections"]["B"][chosen[0] * width + index])
            candidates = [case for case, value in enumerate(selects) if value != 0]
            values = [self.bit(cell["connections"]["B"][case * width + index]) for case in candidates]
            if not chosen:
                values.append(self.input(cell, "A", index))
            return self.agree(values)
        return None

    def active(self, cell, port, index=0):
        polarity = number(cell["parameters"].get(f"{port}_POLARITY", "1"))
        return self.bit(cell["connections"][port][index]) == polarity

    # Tell whether a flop's bit is forced to a constant at the next edge
    def forced(self, cell, index):
        kind = cell["type"]
        ports = cell["connections"]
        if "ARST" in ports and self.active(cell, "ARST"):
            return True
        if "ALOAD" in ports and self.active(cell, "ALOAD"):
            return self.bit(ports["AD"][index]) is not None
        if "SET" in ports and (self.active(cell, "SET", index) or self.active(cell, "CLR", index)):
            return True
        if "SRST" in ports and self.active(cell, "SRST") and (kind != "$sdffce" or self.active(cell, "EN")):
            return True
        if "EN" in ports and not self.active(cell, "EN"):
            return False
        return self.bit(ports["D"][index]) is not None


# Find every bit that a reset reaches through logic, with the bit before it
def cone(design, sources):
    previous = {bit: None for bit in sources}
    hits = {}
    queue = list(sources)
    while queue:
        bit = queue.pop()
        for cell_name, port, index in design.readers.get(bit, []):
            kind = design.kind(cell_name)
            if kind == "logic":
                for out in design.fanout(cell_name, port, index):
                    if out not in previous:
                        previous[out] = bit
                        queue.append(out)
            elif kind != "synchronizer":
                hits.setdefault(cell_name, []).append((port, index, bit))
    return previous, hits


def path_text(design, previous, bit, limit=4):
    names = []
    while bit is not None:
        name = design.name(bit)
        if not name.startswith("$") and (not names or names[-1] != name):
            names.append(name)
        bit = previous[bit]
    names.reverse()
    if len(names) > limit + 1:
        names = names[:1] + ["..."] + names[-limit:]
    return " > ".join(names)


# Collect the resets: each synchronizer's output, and each asynchronous reset
# of a flop outside them, followed back through inverters
def resets(design):
    found = []
    for name, cell in sorted(design.cells.items()):
        if design.kind(name) == "synchronizer":
            bits = cell["connections"][SYNCHRONIZER_OUTPUT]
            clock = design.clock_root(cell["connections"][SYNCHRONIZER_CLOCK][0])
            found.append((f"{name}.{SYNCHRONIZER_OUTPUT}", {bit: 0 for bit in bits}, clock))
    roots = {}
    for name, cell in design.cells.items():
        for port in ("ARST", "ALOAD"):
            if cell["type"] not in FLOPS or port not in cell["connections"]:
                continue
            bit = cell["connections"][port][0]
            if isinstance(bit, str):
                continue
            level = number(cell["parameters"][f"{port}_POLARITY"])
            while bit in design.driver and design.driver[bit][0] != "port":
                driver = design.cells[design.driver[bit][0]]
                if driver["type"] not in ("$not", "$logic_not", "$pos") or len(driver["connections"]["A"]) != 1:
                    break
                level ^= driver["type"] != "$pos"
                bit = driver["connections"]["A"][0]
            roots[bit] = level
    synchronized = {bit for _, asserted, _ in found for bit in asserted}
    for bit, level in sorted(roots.items(), key=lambda item: design.name(item[0])):
        if bit in synchronized:
            continue
        found.append((f"asynchronous reset {design.name(bit)}", {bit: level}, None))
    return found


def judge(check, design):
    sources = resets(design)
    synchronizers = sum(1 for _, _, clock in sources if clock is not None)
    check.figure("reset_synchronizers", synchronizers)
    check.figure("asynchronous_resets", len(sources) - synchronizers)
    if synchronizers == 0:
        raise CannotRun(f"no {SYNCHRONIZER} instance was found")
    offending = []
    for label, asserted, clock in sources:
        bits = list(asserted)
        net = design.name(bits[0])
        previous, hits = cone(design, bits)
        values = Values(design, asserted)
        reset_by = 0
        flagged = []
        for cell_name, inputs in sorted(hits.items()):
            cell = design.cells[cell_name]
            if design.kind(cell_name) != "flop":
                port, _, bit = inputs[0]
                flagged.append(f"{cell_name} ({cell['type']}) pin {port}, through {path_text(design, previous, bit)}")
                continue
            width = len(cell["connections"]["Q"])
            judged = set()
            for port, index, _ in inputs:
                judged |= {index} if port in ("D", "AD") else set(range(width))
            register = design.register(cell_name)
            if not all(values.forced(cell, index) for index in sorted(judged)):
                ports = sorted({port for port, _, _ in inputs})
                port, _, bit = inputs[0]
                flagged.append(f"{register} ({', '.join(ports)}) is not reset by it, through {path_text(design, previous, bit)}")
                continue
            reset_by += 1
            if clock is not None and design.clock_root(cell["connections"]["CLK"][0]) != clock:
                flagged.append(f"{register} is reset by it on clock {design.name(design.clock_root(cell['connections']['CLK'][0]))}, "
                               f"not on the synchronizer's {design.name(clock)}")
        check.progress(f"{label} ({net}) reaches {len(hits)} flops or macros, {reset_by} of them reset by it, "
                       f"{len(flagged)} offending")
        for text in flagged:
            print(f"  offending: {text}", flush=True)
        offending += flagged
    check.figure("offending", len(offending))
    check.expect(not offending, f"{len(offending)} flops or macros take a reset as data")
    return offending


def self_test(check, out):
    script = os.path.abspath(sys.argv[0])
    for case, wanted in ((BAD_CASE, "FAIL"), (GOOD_CASE, "PASS")):
        name = os.path.splitext(os.path.basename(case))[0]
        check.progress(f"running the check on {case}, expecting {wanted}")
        command = [sys.executable, script, "--top", name, "--out", os.path.join(out, name), "rtl/reset_sync.sv", case]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        print(result.stdout, end="", flush=True)
        verdict = [line for line in result.stdout.splitlines() if line.startswith("check reset_data: ")]
        got = "PASS" if verdict and ": PASS" in verdict[-1] and result.returncode == 0 else "FAIL"
        check.expect(verdict and got == wanted, f"{case} gave {got}, expected {wanted}")
        if wanted == "FAIL":
            for flop in BAD_CASE_FLOPS:
                check.expect(f"offending: {flop} " in result.stdout, f"{case} did not name {flop}")


def main(check):
    parser = argparse.ArgumentParser(description="Find reset synchronizer outputs and asynchronous resets that reach "
                                                 "flops, macros or clock gates that they do not reset")
    parser.add_argument("files", nargs="*", help="RTL files in dependency order (default: design.json)")
    parser.add_argument("--top", help="top module (default: design.json)")
    parser.add_argument("--include", action="append", default=[], help="include folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/reset_data"), help="folder for the netlist and log")
    parser.add_argument("--self-test", action="store_true", help="run on the bad and the good case under tests/cases/checks")
    args = parser.parse_args()
    if args.self_test:
        self_test(check, args.out)
        return
    files, include, top = args.files, args.include, args.top
    if not files:
        with open(ROOT / "design.json") as handle:
            design_file = json.load(handle)
        files, include, top = design_file["files"], design_file["inc"], top or design_file["top"]
    if not top:
        raise CannotRun("no top module given")
    design = Design(read_design(check, files, include, top, os.path.abspath(args.out)))
    check.progress(f"{len(design.cells)} cells in the flattened design")
    judge(check, design)


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    Check("reset_data_self_test" if "--self-test" in sys.argv else "reset_data").run(main)
