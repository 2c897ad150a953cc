#!/usr/bin/env python3
# Scan shift flush

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CUT_CASE = os.path.join(ROOT, "tests", "cases", "scan_cut.txt")
LIBERTY_GROUPS = ["AO_{vt}VT_TT_nldm_211120.lib.gz", "INVBUF_{vt}VT_TT_nldm_220122.lib.gz",
                  "OA_{vt}VT_TT_nldm_211120.lib.gz", "SIMPLE_{vt}VT_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}VT_TT_nldm_220123.lib"]
OWN_MODELS = [os.path.join(ROOT, "sim", "cells", "ICGx1_ASAP7_75t_R.v"),
              os.path.join(ROOT, "sim", "fakeram_256x64.v"),
              os.path.join(ROOT, "sim", "fakeram_256x128.v"),
              os.path.join(ROOT, "sim", "fakeram_model.v")]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def say(message):
    print(f"flush: {message}", flush=True)


class Module:
    def __init__(self):
        self.widths = {}
        self.instances = []
        self.aliases = []


def bits_of(tokens, widths):
    """Turn one connection expression into a list of bits, most significant first."""
    bits = []
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in "{},":
            i += 1
            continue
        if re.match(r"\d+'", token):
            size = int(token.split("'")[0])
            value = token.split("'")[1][1:]
            if token.split("'")[1][0] in "bB" and len(value) == size:
                bits.extend("1'b" + bit for bit in value)
            else:
                bits.extend(["1'bx"] * size)
            i += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if i + 1 < len(tokens) and tokens[i + 1] == "[":
            close = tokens.index("]", i)
            select = "".join(tokens[i + 2:close])
            i = close + 1
            if ":" in select:
                high, low = (int(part) for part in select.split(":"))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(f"{name}[{select}]")
            continue
        width = widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
        i += 1
    return bits


def parse_netlist(path):
    """Read a structural netlist as OpenROAD and Yosys write it."""
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    module = None
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token == "module":
            module = Module()
            modules[tokens[i + 1].lstrip("\\")] = module
            i = tokens.index(";", i) + 1
            continue
        if token == "endmodule":
            module = None
            i += 1
            continue
        end = tokens.index(";", i)
        statement = tokens[i:end]
        i = end + 1
        if module is None or not statement:
            continue
        if statement[0] in DECLARATIONS:
            width = None
            names = statement[1:]
            if names and names[0] == "[":
                close = names.index("]")
                high, low = "".join(names[1:close]).split(":")
                width = (int(high), int(low))
                names = names[close + 1:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    module.widths[name.lstrip("\\")] = width
            continue
        if statement[0] == "assign":
            equal = statement.index("=")
            left = bits_of(statement[1:equal], module.widths)
            right = bits_of(statement[equal + 1:], module.widths)
            module.aliases.extend(zip(left, right))
            continue
        cell = statement[0].lstrip("\\")
        j = 1
        if statement[j] == "#":
            depth = 0
            while True:
                if statement[j] == "(":
                    depth += 1
                elif statement[j] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                j += 1
            j += 1
        raw_name = statement[j]
        pins = {}
        j += 2
        while j < len(statement) - 1:
            if statement[j] == ".":
                pin = statement[j + 1].lstrip("\\")
                depth = 0
                k = j + 2
                start = k + 1
                while True:
                    if statement[k] == "(":
                        depth += 1
                    elif statement[k] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    k += 1
                pins[pin] = bits_of(statement[start:k], module.widths)
                j = k + 1
            else:
                j += 1
        module.instances.append((cell, raw_name.lstrip("\\"), raw_name, pins))
    return modules


def port_bits(module, name):
    width = module.widths.get(name)
    if not width:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def trace_module(module, blocks):
    """Follow every chain of a module from scan_in to scan_out through buffers and inverters.

    A chain at the top runs on through a partition (a module in blocks) from its
    scan_in pin to its scan_out pin, with the partition chain's length.
    """
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in module.aliases:
        a, b = root(left), root(right)
        if a != b:
            parent[a] = b

    loads = {}
    scan_flops = []
    for index, (cell, name, raw, pins) in enumerate(module.instances):
        if cell.startswith("SDF"):
            scan_flops.append(index)
            follow = [("SI", "QN", 1, 1)]
        elif cell.startswith(("BUF", "HB")):
            follow = [("A", "Y", 0, 0)]
        elif cell.startswith(("INV", "CKINV")):
            follow = [("A", "Y", 0, 1)]
        elif cell.startswith("AND2") and name.startswith("scan_out_gate_"):
            # The gate that holds scan_out low outside shift passes A while
            # scan_en is high
            follow = [("A", "Y", 0, 0)]
        elif cell in blocks:
            follow = [(f"scan_in[{j}]", f"scan_out[{j}]", chain["length"], chain["parity"])
                      for j, chain in blocks[cell].items() if "length" in chain]
        else:
            continue
        for into, out, length, parity in follow:
            into_bits = pins.get(into) or pins.get(into.split("[")[0])
            if not into_bits:
                continue
            if len(into_bits) > 1:
                position = int(into.split("[")[1].rstrip("]"))
                into_bits = [into_bits[len(into_bits) - 1 - position]]
                out_bits = pins.get(out.split("[")[0], [])
                out_bits = [out_bits[len(out_bits) - 1 - position]] if out_bits else []
            else:
                out_bits = pins.get(out, [])
            out_net = root(out_bits[0]) if out_bits else None
            loads.setdefault(root(into_bits[0]), []).append((index, into, out_net, length, parity))

    def reach(net):
        """Find the scan stages that a net reaches through buffers and inverters."""
        stages = []
        nets = [(net, 0)]
        seen = set()
        while nets:
            current, parity = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for index, into, out_net, length, stage_parity in loads.get(current, []):
                if length == 0:
                    if out_net:
                        nets.append((out_net, parity ^ stage_parity))
                else:
                    stages.append((index, into, out_net, length, parity ^ stage_parity))
        return stages, seen

    chains = {}
    on_chain = {}
    for k, scan_in in enumerate(reversed(port_bits(module, "scan_in"))):
        scan_out = root(f"scan_out[{k}]")
        net = root(scan_in)
        chain = {"flops": []}
        length = 0
        parity = 0
        while True:
            stages, nets = reach(net)
            if len(stages) > 1:
                chain["broken"] = f"forks after {length} stages"
                break
            if not stages:
                if scan_out in nets:
                    chain["length"] = length
                    chain["parity"] = parity ^ path_parity(net, scan_out, loads)
                else:
                    chain["broken"] = f"stops after {length} stages, reaching no further scan input or scan_out[{k}]"
                break
            index, into, out_net, stage_length, stage_parity = stages[0]
            if (index, into) in on_chain:
                chain["broken"] = f"meets chain {on_chain[(index, into)]} again after {length} stages"
                break
            on_chain[(index, into)] = k
            name = module.instances[index][1]
            if module.instances[index][0].startswith("SDF"):
                chain["flops"].append(name)
            length += stage_length
            parity ^= stage_parity
            if out_net is None:
                chain["broken"] = f"stops at the open output of {name}"
                break
            net = out_net
        chains[k] = chain
    loose = [module.instances[index][1] for index in scan_flops if (index, "SI") not in on_chain]
    return chains, loose


def path_parity(net, target, loads):
    """Count the inversions from a net through buffers and inverters to another net."""
    nets = [(net, 0)]
    seen = set()
    while nets:
        current, parity = nets.pop()
        if current == target:
            return parity
        if current in seen:
            continue
        seen.add(current)
        for index, into, out_net, length, stage_parity in loads.get(current, []):
            if length == 0 and out_net:
                nets.append((out_net, parity ^ stage_parity))
    return 0


def read_chain_list(path):
    """Read the lengths that the stitch script listed."""
    lengths = {}
    if not path or not os.path.exists(path):
        return lengths
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) (\S+) (\d+)$", line.strip())
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def build_cell_models(work):
    """Write Verilog models of every ASAP7 cell from the kit's Liberty, once."""
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    libraries = [os.path.join(lib_dir, "asap7sc7p5t_" + group.format(vt=vt))
                 for vt in ("R", "L", "SL") for group in LIBERTY_GROUPS]
    missing = [library for library in libraries if not os.path.exists(library)]
    if missing:
        raise RuntimeError(f"Liberty file {missing[0]} is missing")
    models = os.path.join(work, "cells.v")
    if os.path.exists(models) and all(os.path.getmtime(models) > os.path.getmtime(lib) for lib in libraries):
        return models
    say("writing cell models from the Liberty with yosys")
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    script += f"write_verilog -noattr {models}.part"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("yosys could not write the cell models:\n" + result.stderr[-2000:])
    os.replace(models + ".part", models)
    return models


def module_names(path):
    with open(path) as handle:
        return set(name.lstrip("\\") for name in re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", handle.read(), re.M))


def write_stubs(netlists, models, work):
    """Give physical cells without function an empty model, and fail on any other missing cell."""
    known = set()
    for path in models:
        known |= module_names(path)
    for modules in netlists:
        known |= set(modules)
    stubs = {}
    unknown = {}
    for modules in netlists:
        for module in modules.values():
            for cell, name, raw, pins in module.instances:
                if cell in known:
                    continue
                if pins:
                    unknown.setdefault(cell, name)
                else:
                    stubs[cell] = 1
    if unknown:
        cell, name = next(iter(unknown.items()))
        raise RuntimeError(f"{len(unknown)} cells have no model, first {cell} ({name})")
    path = os.path.join(work, "stubs.v")
    with open(path, "w") as handle:
        handle.write("// Empty models of physical cells, written by scripts/scan_flush.py\n")
        for cell in sorted(stubs):
            handle.write(f"module {cell};\nendmodule\n")
    return path


def run_flush(level, netlist, part_netlist, chain_list, part_chain_list, work, jobs, seed, expected=None):
    """Trace, build and shift one netlist. Returns the chains, their traced figures and the results."""
    started = time.time()
    os.makedirs(work, exist_ok=True)
    for path in [netlist] + ([part_netlist] if level == "ssb_top" else []):
        if not os.path.exists(path):
            raise RuntimeError(f"netlist {path} is missing")

    # Trace the chains in the netlists
    blocks = {}
    netlists = []
    if level == "ssb_top":
        say(f"reading {part_netlist}")
        part_modules = parse_netlist(part_netlist)
        netlists.append(part_modules)
        if "ssb_part" not in part_modules:
            raise RuntimeError(f"{part_netlist} holds no module ssb_part")
        part_chains, part_loose = trace_module(part_modules["ssb_part"], {})
        blocks["ssb_part"] = part_chains
        for j, chain in part_chains.items():
            if "broken" in chain:
                say(f"partition chain {j} {chain['broken']}")
        if part_loose:
            say(f"{len(part_loose)} partition scan flops on no chain, first {part_loose[0]}")
    say(f"reading {netlist}")
    modules = parse_netlist(netlist)
    netlists.append(modules)
    if level not in modules:
        raise RuntimeError(f"{netlist} holds no module {level}")
    chains, loose = trace_module(modules[level], blocks)
    problems = []
    if level == "ssb_top":
        if part_loose:
            problems.append(f"{len(part_loose)} partition scan flops on no chain")
        problems += [f"partition chain {j} {chain['broken']}" for j, chain in part_chains.items() if "broken" in chain]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    want = {"ssb_part": 8, "ssb_top": 40}[level]
    if len(chains) != want:
        problems.append(f"{len(chains)} chains for {want}")
    say(f"traced {len(chains)} chains in {time.time() - started:.0f} s")

    # Compare with the stitch script's lists
    listed = read_chain_list(chain_list)
    if level == "ssb_top":
        for j, length in read_chain_list(part_chain_list).items():
            for part in range(4):
                listed.setdefault(8 + 8 * part + j, length)
    if not listed:
        say("no chain list to compare with")
    for k, chain in chains.items():
        if k in listed and "length" in chain and chain["length"] != listed[k]:
            problems.append(f"chain {k} is {chain['length']} long in the netlist and {listed[k]} in the list")

    # Choose the length and inversion that each chain must show
    expected = expected or {}
    spec = []
    for k, chain in sorted(chains.items()):
        if "broken" in chain:
            problems.append(f"chain {k} {chain['broken']}")
        figures = expected.get(k) or ((chain["length"], chain["parity"]) if "length" in chain else None)
        if figures and figures[0] > 0:
            spec.append((k, figures[0], figures[1]))
        else:
            problems.append(f"chain {k} has no length to flush against")

    # Build the netlist with the cell models and the harness
    models = [build_cell_models(os.path.dirname(work.rstrip("/")))] + OWN_MODELS
    for path in OWN_MODELS:
        if not os.path.exists(path):
            raise RuntimeError(f"model {path} is missing")
    stubs = write_stubs(netlists, models, work)
    sources = models + [stubs] + ([part_netlist] if level == "ssb_top" else []) + [netlist]
    sources = [os.path.abspath(path) for path in sources]
    sources += [os.path.join(ROOT, "sim", name) for name in ("scan_flush.vlt", "scan_harness.sv", "scan_flush.cpp")]
    # Compile without optimization
    # The flush shifts about two thousand cycles, which take under a second
    # unoptimized, while -O1 triples the build of a partition.
    object_dir = os.path.join(work, "obj")
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(jobs), "--top-module", "scan_harness",
               "--Mdir", object_dir, "-o", "scan_flush", "--x-assign", "fast", "--x-initial", "fast",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-Wno-PINMISSING", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-TIMESCALEMOD", "-Wno-BLKANDNBLK",
               "--no-timing", "-CFLAGS", "-O0", "-CFLAGS", "-w", "+define+SYNTHESIS"]
    if level == "ssb_top":
        command.append("+define+SCAN_TOP")
    say(f"building with Verilator, {jobs} jobs")
    build_started = time.time()
    with open(os.path.join(work, "verilator.log"), "w") as log:
        result = subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0:
        with open(os.path.join(work, "verilator.log")) as log:
            tail = log.read()[-3000:]
        raise RuntimeError(f"Verilator failed, see {work}/verilator.log:\n{tail}")
    say(f"built in {time.time() - build_started:.0f} s")

    # Shift the stream and collect each chain's result
    spec_path = os.path.join(work, "chains.txt")
    with open(spec_path, "w") as handle:
        for k, length, parity in spec:
            handle.write(f"{k} {length} {parity}\n")
    results = {}
    summary = False
    run_started = time.time()
    if spec:
        process = subprocess.Popen([os.path.join(object_dir, "scan_flush"), spec_path, str(seed), "512"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            line = line.rstrip()
            print(line, flush=True)
            match = re.match(r"flush: chain (\d+) length (\d+) inversion (\d): (pass|fail)", line)
            if match:
                results[int(match.group(1))] = match.group(4)
            if re.match(r"flush: \d+ of \d+ chains failed$", line):
                summary = True
        process.wait()
        if process.returncode not in (0, 1) or not summary:
            problems.append(f"the simulation stopped with status {process.returncode} before its summary")
    for k, length, parity in spec:
        if k not in results:
            problems.append(f"chain {k} has no result from the simulation")
    say(f"shifted in {time.time() - run_started:.0f} s, {time.time() - started:.0f} s in all")
    return chains, results, problems


def report(level, chains, results, problems):
    print(f"{'chain':>5} {'length':>7} {'inversion':>9}  result")
    for k, chain in sorted(chains.items()):
        length = chain.get("length", "-")
        parity = chain.get("parity", "-")
        result = results.get(k, "fail")
        if "broken" in chain:
            result = "fail"
        print(f"{k:>5} {length:>7} {parity:>9}  {result}")
    for problem in problems:
        print(f"flush: {problem}")
    failed = bool(problems) or any(results.get(k) != "pass" for k in chains)
    passed = sum(1 for k in chains if results.get(k) == "pass" and "broken" not in chains[k])
    print(f"{'FAIL' if failed else 'PASS'} scan flush {level}: {passed} of {len(chains)} chains shift", flush=True)
    return not failed


def cut_netlist(source, target, flop_raw_name):
    """Copy a netlist with the scan input of one flop tied low."""
    with open(source) as handle:
        text = handle.read()
    found = re.search(r"(?<=\s)" + re.escape(flop_raw_name) + r"\s*\(", text)
    if not found:
        raise RuntimeError(f"flop {flop_raw_name} not found in {source}")
    start = found.start()
    end = text.index(";", start)
    statement = text[start:end]
    cut = re.sub(r"\.SI\((?:[^()]*)\)", ".SI(1'b0)", statement)
    if cut == statement:
        raise RuntimeError(f"flop {flop_raw_name} has no SI connection")
    with open(target, "w") as handle:
        handle.write(text[:start] + cut + text[end:])


def self_test(args, netlist, part_netlist, chain_list, part_chain_list):
    """Flush the netlist, then a copy with one scan input cut, which must fail on that chain alone."""
    case = {}
    with open(CUT_CASE) as handle:
        for line in handle:
            match = re.match(r"\s*(chain|position)\s+(\d+)\s*$", line)
            if match:
                case[match.group(1)] = int(match.group(2))
    if set(case) != {"chain", "position"}:
        raise RuntimeError(f"{CUT_CASE} names no chain and position")
    chain_index, position = case["chain"], case["position"]

    say("self-test: flushing the netlist as it is")
    chains, results, problems = run_flush(args.level, netlist, part_netlist, chain_list, part_chain_list,
                                          os.path.join(args.work, "good"), args.jobs, args.seed)
    good = report(args.level, chains, results, problems)
    chain = chains.get(chain_index, {})
    if "length" not in chain or len(chain["flops"]) < position:
        print(f"FAIL scan flush self-test: chain {chain_index} has no flop at position {position}")
        return False
    flop = chain["flops"][position - 1]
    modules = parse_netlist(netlist)
    raw = next(raw for cell, name, raw, pins in modules[args.level].instances if name == flop)
    expected = {k: (c["length"], c["parity"]) for k, c in chains.items() if "length" in c}

    cut_path = os.path.join(args.work, "cut", os.path.basename(netlist))
    os.makedirs(os.path.dirname(cut_path), exist_ok=True)
    cut_netlist(netlist, cut_path, raw)
    say(f"self-test: flushing {cut_path}, with the scan input of {flop} (chain {chain_index}, flop {position}) tied low")
    cut_chains, cut_results, cut_problems = run_flush(args.level, cut_path, part_netlist, None, None,
                                                      os.path.join(args.work, "cut"), args.jobs, args.seed,
                                                      expected)
    cut_passed = report(args.level, cut_chains, cut_results, cut_problems)
    others = all(cut_results.get(k) == "pass" for k in expected if k != chain_index)
    caught = (not cut_passed and cut_results.get(chain_index) == "fail"
              and "broken" in cut_chains.get(chain_index, {}) and others)
    print(f"{'PASS' if good and caught else 'FAIL'} scan flush self-test: the netlist "
          f"{'passes' if good else 'fails'}, and the cut of chain {chain_index} "
          f"{'is caught by both the trace and the simulation, with every other chain passing' if caught else 'is not caught as it must be'}",
          flush=True)
    return good and caught


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudorandom stream through every scan chain of a netlist.")
    parser.add_argument("level", choices=["ssb_part", "ssb_top"])
    parser.add_argument("--netlist", help="netlist to flush, default build/LEVEL/final.v")
    parser.add_argument("--part-netlist", help="partition netlist at the top, default build/ssb_part/final.v")
    parser.add_argument("--chains", help="chain list to compare with, default build/LEVEL/scan_chains.txt")
    parser.add_argument("--part-chains", help="partition chain list, default build/ssb_part/scan_chains.txt")
    parser.add_argument("--work", help="build folder, default build/scan_flush/LEVEL")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x5EED5CA9)
    parser.add_argument("--self-test", action="store_true", help="also flush a copy with one chain cut")
    args = parser.parse_args()
    os.chdir(ROOT)

    netlist = args.netlist or f"build/{args.level}/final.v"
    part_netlist = args.part_netlist or "build/ssb_part/final.v"
    chain_list = args.chains or f"build/{args.level}/scan_chains.txt"
    part_chain_list = args.part_chains or "build/ssb_part/scan_chains.txt"
    args.work = os.path.abspath(args.work or f"build/scan_flush/{args.level}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            print(f"FAIL scan flush {args.level}: {tool} is not installed")
            return 1

    try:
        if args.self_test:
            return 0 if self_test(args, netlist, part_netlist, chain_list, part_chain_list) else 1
        chains, results, problems = run_flush(args.level, netlist, part_netlist, chain_list, part_chain_list,
                                              args.work, args.jobs, args.seed)
        return 0 if report(args.level, chains, results, problems) else 1
    except (RuntimeError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"flush: {error}")
        print(f"FAIL scan flush {args.level}: the flush could not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
