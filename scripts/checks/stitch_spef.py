# Join the parasitics of the nets that cross a partition's edge
#
# Flat timing reads the top's parasitics and each partition copy's with
# read_spef -path. A net that crosses an edge is then two pieces, the top's
# up to the partition's pin and the partition's from its port, and the timer
# annotates neither, so the driver sees no wire and the loads across the
# edge no resistance. This writes one network for every top net that reaches
# a partition pin, joining the top's piece to each partition's piece at that
# pin, with the partition's names under the copy's instance. Coupling
# capacitance is kept as capacitance to ground, as the timer takes it.

import argparse
import re
import sys

UNITS = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "NF": 1e3, "UF": 1e6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


# One SPEF file: its name map, delimiter, units and nets
class Spef:
    def __init__(self, path):
        self.path = path
        self.names = {}
        self.divider = "/"
        self.delimiter = ":"
        self.cap_scale = None
        self.res_scale = None
        self.nets = {}
        self.read()

    def name(self, token):
        if token.startswith("*"):
            index, _, pin = token.partition(self.delimiter)
            if index not in self.names:
                raise SpefError(f"{self.path}: {index} is not in the name map")
            return self.names[index] + (self.delimiter + pin if pin else "")
        return token

    def read(self):
        net = None
        section = None
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if key == "*DIVIDER":
                    self.divider = words[1]
                elif key == "*DELIMITER":
                    self.delimiter = words[1]
                elif key in ("*C_UNIT", "*R_UNIT"):
                    scale = float(words[1]) * UNITS[words[2].upper()]
                    if key == "*C_UNIT":
                        self.cap_scale = scale
                    else:
                        self.res_scale = scale
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    if self.cap_scale is None or self.res_scale is None:
                        raise SpefError(f"{self.path}: no units before the first net")
                    net = {"name": self.name(words[1]), "conn": [], "cap": [], "res": [], "pins": set(),
                           "delimiter": self.delimiter}
                    self.nets[net["name"]] = net
                    section = None
                elif key == "*CONN":
                    section = "conn"
                elif key == "*CAP":
                    section = "cap"
                elif key == "*RES":
                    section = "res"
                elif key == "*END":
                    net = None
                    section = None
                elif section == "map" and re.fullmatch(r"\*\d+", key) and len(words) == 2:
                    self.names[key] = words[1]
                elif section == "ports" or (key.startswith("*") and section not in ("conn", "cap", "res")):
                    continue
                elif net is None:
                    raise SpefError(f"{self.path}:{number}: line outside a net: {line.strip()}")
                elif section == "conn" and key in ("*P", "*I"):
                    net["conn"].append((key, self.name(words[1]), words[2], words[3:]))
                    net["pins"].add(self.name(words[1]))
                elif section == "cap" and len(words) == 3:
                    net["cap"].append((self.name(words[1]), None, float(words[2]) * self.cap_scale))
                elif section == "cap" and len(words) == 4:
                    net["cap"].append((self.name(words[1]), self.name(words[2]), float(words[3]) * self.cap_scale))
                elif section == "res" and len(words) == 4:
                    net["res"].append((self.name(words[1]), self.name(words[2]), float(words[3]) * self.res_scale))
                else:
                    raise SpefError(f"{self.path}:{number}: unparsed line: {line.strip()}")


# Whether a node is a net's own: one of its pins or ports, or one of its
# internal nodes
def owned(net, node):
    if node in net["pins"]:
        return True
    base, _, suffix = node.rpartition(net["delimiter"])
    return base == net["name"] and suffix.isdigit()


# Join every top net with a pin on a partition copy to that copy's port net
def stitch(top, parts, out):
    ports = {}
    for instance, spef in parts.items():
        if any(top.divider in name for name in spef.names.values()):
            raise SpefError(f"{spef.path}: a name holds the top's divider {top.divider}")
        for net in spef.nets.values():
            net_ports = [name for kind, name, _, _ in net["conn"] if kind == "*P"]
            if len(net_ports) > 1:
                raise SpefError(f"{spef.path}: net {net['name']} has {len(net_ports)} ports")
            if net_ports:
                ports[(instance, net_ports[0])] = net
    joined = 0
    pins = 0
    missing = []
    delimiter = top.delimiter
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "ssb_top"', '*DATE "0"', '*VENDOR "Kiowa-SSB"',
             '*PROGRAM "stitch_spef.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             f"*DIVIDER {top.divider}", f"*DELIMITER {delimiter}", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net in top.nets.values():
        edge = [(name, kind) for kind, name, _, _ in net["conn"]
                if kind == "*I" and name.partition(delimiter)[0] in parts]
        if not edge:
            continue
        top_name = net["name"]
        node = {}
        conn = [entry for entry in net["conn"] if (entry[1], entry[0]) not in edge]
        pieces = [(net, None, None)]
        for offset, (pin, _) in enumerate(edge, 1):
            instance, _, port = pin.partition(delimiter)
            inner = ports.get((instance, port))
            if inner is None:
                missing.append(f"{top_name} at {pin}")
                continue
            junction = f"{top_name}{delimiter}{900000000 + offset}"
            node[pin] = junction
            spef = parts[instance]
            prefix = instance + top.divider
            inner_name = inner["name"]

            def rename(name, spef=spef, prefix=prefix, inner_name=inner_name, offset=offset, junction=junction, port=port):
                if name == port:
                    return junction
                base, _, suffix = name.rpartition(spef.delimiter)
                if base == inner_name and suffix.isdigit():
                    return f"{top_name}{delimiter}{offset * 1000000 + int(suffix)}"
                return prefix + name

            pieces.append((inner, rename, junction))
            conn += [("*I", rename(name), direction, rest) for kind, name, direction, rest in inner["conn"] if kind == "*I"]
            pins += 1
        if len(pieces) == 1:
            continue

        def top_rename(name):
            return node.get(name, name)

        caps = {}
        resistors = []
        for piece, rename, _ in pieces:
            rename = top_rename if piece is net else rename
            for first, second, value in piece["cap"]:
                own = first if second is None or owned(piece, first) else second
                if not owned(piece, own):
                    raise SpefError(f"net {piece['name']}: capacitance between {first} and {second}, neither its own")
                caps[rename(own)] = caps.get(rename(own), 0.0) + value
            resistors += [(rename(a), rename(b), value) for a, b, value in piece["res"]]
        lines.append(f"*D_NET {top_name} {sum(caps.values()):.6g}")
        lines.append("*CONN")
        for kind, name, direction, rest in conn:
            lines.append(" ".join([kind, top_rename(name) if kind == "*P" else name, direction] + rest))
        lines.append("*CAP")
        lines += [f"{index} {name} {value:.6g}" for index, (name, value) in enumerate(caps.items(), 1)]
        lines.append("*RES")
        lines += [f"{index} {a} {b} {value:.6g}" for index, (a, b, value) in enumerate(resistors, 1)]
        lines += ["*END", ""]
        joined += 1
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return joined, pins, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's parasitics")
    parser.add_argument("--part", required=True, help="the partition's parasitics")
    parser.add_argument("--instances", nargs="+", required=True, help="the partition's copies in the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        top = Spef(args.top)
        part = Spef(args.part)
        joined, pins, missing = stitch(top, {instance: part for instance in args.instances}, args.out)
    except (OSError, SpefError, KeyError, ValueError, IndexError) as error:
        print(f"stitch: FAIL: {error}")
        return 1
    print(f"stitch: {joined} nets joined over {pins} partition pins")
    for entry in missing:
        print(f"stitch: no partition net for {entry}")
    print(f"stitch: {len(missing)} partition pins without a net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
