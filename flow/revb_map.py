"""Map the revision B gate lists onto the spare cells of a placed or routed DEF."""

import argparse
import math
import re
import sys

# CELLS
# Each function can be served by the cell of that name or by another spare with
# some inputs tied; the first choice that is free nearby wins.
CHOICES = {
    "inv": [("sg13g2_inv_2", {"A": "A"}, {}),
            ("sg13g2_nand2_1", {"A": "A"}, {"B": "hi"}),
            ("sg13g2_nor2_1", {"A": "A"}, {"B": "lo"}),
            ("sg13g2_xor2_1", {"A": "A"}, {"B": "hi"})],
    "nand2": [("sg13g2_nand2_1", {"A": "A", "B": "B"}, {})],
    "nor2": [("sg13g2_nor2_1", {"A": "A", "B": "B"}, {}),
             ("sg13g2_a21oi_1", {"A": "A1", "B": "B1"}, {"A2": "hi"})],
    "xor2": [("sg13g2_xor2_1", {"A": "A", "B": "B"}, {})],
    "mux2": [("sg13g2_mux2_1", {"A0": "A0", "A1": "A1", "S": "S"}, {})],
    "a21oi": [("sg13g2_a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1"}, {})],
    "flop": [("sg13g2_sdfrbp_1", {"D": "D", "RESET_B": "RESET_B"}, {})],
    # A port's first stage: an inverter cell, never a gate with a tied input.
    "port_inv": [("sg13g2_inv_2", {"A": "A"}, {})],
}
OUTPUT = {"sg13g2_inv_2": "Y", "sg13g2_nand2_1": "Y", "sg13g2_nor2_1": "Y", "sg13g2_xor2_1": "X",
          "sg13g2_mux2_1": "X", "sg13g2_a21oi_1": "Y", "sg13g2_sdfrbp_1": "Q"}
SPARE = re.compile(r"(spare_(\d+))_(\d+)$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv)_")
# Spares farther than this from a gate's anchor are not considered.
REACH_UM = 400.0
# Liberty's fanout limit; a spare flop joins a reset leaf only below it.
MAX_FANOUT = 8
# Synthesis keeps a register whose reset value is 1 in a flop that resets to 0, with its data
# inverted on both sides, so that flop holds the register's complement.
INVERTED = re.compile(r"\$_S?DFFE?_[PN][PN]1[PN]?_$")
# Cells on a port net that are neither its buffer nor logic.
PASSIVE = re.compile(r"sg13g2_(antennanp|fill|decap)")


def plain(name):
    return name.replace("\\", "")


def register_of(name):
    return plain(name).split("$_")[0]


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "units": 1000}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    units = design["units"]
                    design["components"][plain(match.group(1))] = {
                        "master": match.group(2), "x": int(match.group(3)) / units, "y": int(match.group(4)) / units,
                        "pins": {}}
            elif section == "PINS":
                match = re.match(r"- (\S+) \+ NET (\S+)", text)
                place = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", text)
                if match and place:
                    units = design["units"]
                    design["pins"][plain(match.group(1))] = {
                        "net": plain(match.group(2)), "x": int(place.group(1)) / units, "y": int(place.group(2)) / units}
            elif section == "NETS":
                head = re.match(r"- (\S+)", text)
                if not head:
                    continue
                net = plain(head.group(1))
                body = text.split("+")[0]
                members = re.findall(r"\( (\S+) (\S+) \)", body)
                design["nets"][net] = [(plain(inst), pin) for inst, pin in members]
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst in design["components"]:
                design["components"][inst]["pins"][pin] = net
    return design


class Design:
    def __init__(self, design):
        self.components = design["components"]
        self.pins = design["pins"]
        self.nets = design["nets"]
        self.registers = {}
        for name, component in self.components.items():
            if "$_" in name and component["master"].startswith("sg13g2_sdf"):
                self.registers.setdefault(register_of(name), name)

    def register(self, name, inverted=False):
        """The flop of an RTL register; inverted names a register that synthesis keeps as its
        complement, which the gate list must then read as qbar: (and the other way round)."""
        if name not in self.registers:
            raise SystemExit(f"revb_map: no register {name} in the layout")
        inst = self.registers[name]
        if bool(INVERTED.search(inst)) != inverted:
            how = "holds its complement (reset value 1): read it as qbar:" if not inverted else \
                "holds its own value: qbar: serves only a register kept as its complement"
            raise SystemExit(f"revb_map: register {name} ({inst}) {how}")
        return inst

    def place(self, inst):
        component = self.components[inst]
        return component["x"], component["y"]

    def net(self, inst, pin):
        net = self.components[inst]["pins"].get(pin)
        if net is None:
            raise SystemExit(f"revb_map: {inst}/{pin} is not connected")
        return net

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if inst != "PIN" and pin not in OUTPUT.values()
                and pin not in ("X", "Y", "Q", "Q_N")]

    def port_net(self, port, raw=False):
        """The output of a port's input buffer (port:), or the port net itself for a port that
        revision A leaves unread (rawport:), whose first stage the gate list must give."""
        if port not in self.pins:
            raise SystemExit(f"revb_map: no port {port}")
        net = self.pins[port]["net"]
        loads = [load for load in self.loads(net) if not PASSIVE.match(self.components[load[0]]["master"])]
        if raw:
            if loads:
                raise SystemExit(f"revb_map: rawport:{port} has loads; read it as port:")
            return net, (self.pins[port]["x"], self.pins[port]["y"])
        if len(loads) == 1 and re.match(r"sg13g2_buf_", self.components[loads[0][0]]["master"]):
            inst = loads[0][0]
            return self.net(inst, "X"), self.place(inst)
        if not loads:
            raise SystemExit(f"revb_map: port {port} is unread in the layout: give it a first stage from rawport:")
        raise SystemExit(f"revb_map: port {port} has no single input buffer ({len(loads)} loads)")

    def tree(self, net, polarity=0, path=()):
        """Leaf loads of a net through buffers and inverters, with their polarity and whether
        the branch reaches a port."""
        leaves = []
        for inst, pin in self.loads(net):
            master = self.components[inst]["master"]
            if PASS_THROUGH.match(master) and not inst.startswith("spare_"):
                out = self.net(inst, "Y" if "_inv_" in master else "X")
                leaves += self.tree(out, polarity ^ ("_inv_" in master), path + (inst,))
            else:
                leaves.append((net, inst, pin, polarity))
        if any(member[0] == "PIN" for member in self.nets.get(net, [])):
            leaves.append((net, "PIN", net, polarity))
        return leaves


# GATE LISTS
def read_gates(paths):
    gates = []
    for path in paths:
        for number, line in enumerate(open(path), 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            sink = None
            if "->" in words:
                at = words.index("->")
                sink = words[at + 1]
                words = words[:at]
            function, _, domain = words[1].partition(":")
            if function not in CHOICES:
                raise SystemExit(f"{path}:{number}: unknown function {words[1]}")
            inputs = dict(word.split("=", 1) for word in words[2:])
            register = inputs.pop("register", None)
            if (register is None) != (function != "flop"):
                raise SystemExit(f"{path}:{number}: a flop, and only a flop, names its register=")
            if function == "port_inv" and not all(text.startswith("rawport:") for text in inputs.values()):
                raise SystemExit(f"{path}:{number}: port_inv serves only rawport: inputs")
            gates.append({"name": words[0], "function": function, "domain": domain, "inputs": inputs,
                          "sink": sink, "register": register, "where": f"{path}:{number}"})
    names = [gate["name"] for gate in gates]
    if len(names) != len(set(names)):
        raise SystemExit("revb_map: a gate name is used twice")
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gates", action="append", required=True)
    parser.add_argument("--out", required=True, help="mapping table for the ECO stage")
    parser.add_argument("--report", required=True, help="readable table of the mapping")
    parser.add_argument("--registers", required=True, help="each spare flop used and the RTL register it serves")
    args = parser.parse_args()

    design = Design(read_def(args.def_file))
    gates = read_gates(args.gates)
    by_name = {gate["name"]: gate for gate in gates}

    # FREE SPARES
    # A spare is free when none of its outputs drives a net and every input is on its
    # set's tie nets (a spare flop keeps its clock, scan and reset pins).
    spares = {}
    for inst, component in design.components.items():
        match = SPARE.match(inst)
        if not match or component["master"] not in OUTPUT:
            continue
        out = component["pins"].get(OUTPUT[component["master"]])
        if component["master"] == "sg13g2_sdfrbp_1":
            if component["pins"].get("Q_N") or not component["pins"].get("CLK"):
                continue
        elif out:
            continue
        spares[inst] = {"set": match.group(1), "master": component["master"], "x": component["x"],
                        "y": component["y"], "pins": component["pins"]}

    def clock_root(inst):
        net = design.net(inst, "CLK")
        for _ in range(40):
            if net in design.pins:
                return net
            driver = [member for member in design.nets.get(net, []) if member[1] in ("X", "Y", "GCLK")]
            if not driver:
                return net
            inst_d = driver[0][0]
            pin = "CLK" if design.components[inst_d]["master"].startswith("sg13g2_slgcp") else "A"
            net = design.net(inst_d, pin)
        return net

    # SOURCES
    # Each input becomes a net of revision A, a new gate's output, or a tie of the spare's set.
    def source(text):
        kind, _, name = text.partition(":")
        if kind in ("q", "qbar"):
            inst = design.register(name, inverted=(kind == "qbar"))
            return ("net", design.net(inst, "Q"), design.place(inst))
        if kind == "d":
            inst = design.register(name)
            return ("net", design.net(inst, "D"), design.place(inst))
        if kind == "reset":
            inst = design.register(name)
            return ("reset", design.net(inst, "RESET_B"), None)
        if kind in ("port", "rawport"):
            net, place = design.port_net(name, raw=(kind == "rawport"))
            return ("net", net, place)
        if kind in ("g", "qn"):
            if name not in by_name:
                raise SystemExit(f"revb_map: {text} names no gate")
            return (kind, name, None)
        if kind == "tap":
            return ("tap", name, None)
        raise SystemExit(f"revb_map: unknown source {text}")

    # MOVED LOADS
    # The loads of a register's output tree that take the new signal instead: every leaf of
    # the same polarity that is neither a port nor a scan data pin.
    moves = {}
    for gate in gates:
        if gate["sink"] and gate["sink"].startswith("move:"):
            inst = design.register(gate["sink"][5:])
            leaves = design.tree(design.net(inst, "Q"))
            moved = [leaf for leaf in leaves if leaf[1] != "PIN" and leaf[2] != "SCD"]
            if not moved:
                raise SystemExit(f"revb_map: {gate['sink']} has no loads to move")
            if any(leaf[3] for leaf in moved):
                raise SystemExit(f"revb_map: {gate['sink']} has inverted loads, which the gate list does not cover")
            moves[gate["name"]] = moved

    # ANCHORS
    # A gate goes near the mean of its fixed inputs, its sink and the gates already placed
    # that it reads or that read it.
    resolved = {gate["name"]: {pin: source(text) for pin, text in gate["inputs"].items()} for gate in gates}
    readers = {gate["name"]: [] for gate in gates}
    for gate in gates:
        for pin, src in resolved[gate["name"]].items():
            if src[0] in ("g", "qn"):
                readers[src[1]].append(gate["name"])
    sink_place = {}
    for gate in gates:
        sink = gate["sink"]
        if sink and sink.startswith("d:"):
            sink_place[gate["name"]] = [design.place(design.register(sink[2:]))]
        elif sink and sink.startswith("move:"):
            sink_place[gate["name"]] = [design.place(inst) for _, inst, _, _ in moves[gate["name"]]]

    assigned = {}

    def anchor(gate):
        points = []
        for pin, src in resolved[gate["name"]].items():
            if src[0] == "net":
                points.append(src[2])
            elif src[0] in ("g", "qn") and src[1] in assigned:
                points.append((assigned[src[1]]["x"], assigned[src[1]]["y"]))
        points += sink_place.get(gate["name"], [])
        points += [(assigned[r]["x"], assigned[r]["y"]) for r in readers[gate["name"]] if r in assigned]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Gates with fixed inputs first, then outwards along the lists, twice, so that the
    # second pass sees the places of both neighbours.
    used = set()
    for sweep in range(2):
        for gate in gates:
            if sweep == 1:
                used.discard(assigned[gate["name"]]["inst"])
            where = anchor(gate)
            if where is None:
                raise SystemExit(f"revb_map: {gate['name']} has no placed input or sink ({gate['where']})")
            best = None
            for rank, (master, pinmap, ties) in enumerate(CHOICES[gate["function"]]):
                for inst, spare in spares.items():
                    if inst in used or spare["master"] != master:
                        continue
                    if gate["function"] == "flop" and clock_root(inst) != gate["domain"]:
                        continue
                    distance = abs(spare["x"] - where[0]) + abs(spare["y"] - where[1])
                    # A substitute cell counts 30 um farther than the cell itself.
                    cost = distance + 30.0 * rank
                    if distance <= REACH_UM and (best is None or cost < best[0]):
                        best = (cost, inst, master, pinmap, ties, distance)
            if best is None:
                raise SystemExit(f"revb_map: no free spare for {gate['name']} ({gate['function']}) within {REACH_UM} um")
            _, inst, master, pinmap, ties, distance = best
            used.add(inst)
            assigned[gate["name"]] = {"inst": inst, "master": master, "pinmap": pinmap, "ties": ties,
                                      "x": spares[inst]["x"], "y": spares[inst]["y"], "distance": distance,
                                      "set": spares[inst]["set"]}

    # RESETS
    # A spare flop takes its reset from the nearest flop whose reset comes from the same
    # source as the named register's, so it joins the reset tree at a leaf.
    def reset_root(net):
        for _ in range(40):
            driver = [member for member in design.nets.get(net, []) if member[1] in ("X", "Y")]
            if not driver or not PASS_THROUGH.match(design.components[driver[0][0]]["master"]):
                return net, 0
            net = design.net(driver[0][0], "A")
        return net, 0

    # The leaf must have a free load under Liberty's fanout limit, counting the spares that
    # this mapping has already hung on it.
    leaf_resets = {}
    added = {}
    for gate in gates:
        for pin, src in resolved[gate["name"]].items():
            if src[0] != "reset":
                continue
            root = reset_root(src[1])
            entry = assigned[gate["name"]]
            best = None
            for inst in design.registers.values():
                net = design.components[inst]["pins"].get("RESET_B")
                if not net or reset_root(net) != root:
                    continue
                if len(design.loads(net)) + added.get(net, 0) + 1 > MAX_FANOUT:
                    continue
                x, y = design.place(inst)
                distance = abs(x - entry["x"]) + abs(y - entry["y"])
                if best is None or distance < best[0]:
                    best = (distance, net)
            if best is None:
                raise SystemExit(f"revb_map: no reset leaf of {src[1]} with a free load for {gate['name']}")
            added[best[1]] = added.get(best[1], 0) + 1
            leaf_resets[(gate["name"], pin)] = best[1]

    # NETS
    # A spare flop's output stays on its scan net, which the new loads join.
    out_nets = {}
    for gate in gates:
        entry = assigned[gate["name"]]
        scan_net = spares[entry["inst"]]["pins"].get("Q") if gate["function"] == "flop" else None
        out_nets[gate["name"]] = scan_net or f"revb_{gate['name']}"

    def net_of(gate_name, pin):
        src = resolved[gate_name][pin]
        if src[0] == "net":
            return src[1]
        if src[0] == "g":
            return out_nets[src[1]]
        if src[0] == "qn":
            return f"revb_{src[1]}_n"
        if src[0] == "reset":
            return leaf_resets[(gate_name, pin)]
        if src[0] == "tap":
            nets = {}
            for net, _, _, _ in moves[gate_name]:
                nets[net] = nets.get(net, 0) + 1
            return max(nets, key=nets.get)
        raise SystemExit("revb_map: unresolved source")

    rows = []
    new_nets = {}
    for gate in gates:
        name = gate["name"]
        entry = assigned[name]
        connections = []
        for pin in gate["inputs"]:
            connections.append((entry["pinmap"][pin], net_of(name, pin)))
        for pin, tie in entry["ties"].items():
            connections.append((pin, f"{entry['set']}_{tie}"))
        output = OUTPUT[entry["master"]]
        out_net = out_nets[name]
        connections.append((output, out_net))
        if any(resolved[g["name"]][p][0] == "qn" and resolved[g["name"]][p][1] == name
               for g in gates for p in resolved[g["name"]]):
            connections.append(("Q_N", f"revb_{name}_n"))
        for pin, net in connections:
            new_nets.setdefault(net, []).append((entry["inst"], pin))
        rows.append((name, gate, entry, connections, out_net))

    # Sinks: a register's D pin leaves its old net for the gate's output; moved loads too.
    sinks = []
    for name, gate, entry, connections, out_net in rows:
        sink = gate["sink"]
        if not sink:
            continue
        if sink.startswith("d:"):
            inst = design.register(sink[2:])
            sinks.append((inst, "D", out_net))
        elif sink.startswith("move:"):
            for _, inst, pin, _ in moves[name]:
                sinks.append((inst, pin, out_net))
    for inst, pin, net in sinks:
        new_nets.setdefault(net, []).append((inst, pin))

    # WIRE LENGTH
    # Half-perimeter of each new net, and of each old net that gains a spare input.
    def place_of(inst):
        return design.place(inst)

    def hpwl(members):
        points = [place_of(inst) for inst, _ in members if inst in design.components]
        points += [(design.pins[pin]["x"], design.pins[pin]["y"]) for inst, pin in members
                   if inst == "PIN" and pin in design.pins]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys)) if xs else 0.0

    lengths = {}
    for net, members in new_nets.items():
        everyone = list(members)
        if net in design.nets:
            everyone += design.nets[net]
        lengths[net] = hpwl(everyone)

    # OUTPUT
    with open(args.out, "w") as out:
        out.write("# generated by flow/revb_map.py from the gate lists in eco/ and the layout\n")
        for name, gate, entry, connections, out_net in rows:
            for pin, net in connections:
                out.write(f"connect\t{entry['inst']}\t{pin}\t{net}\n")
        for inst, pin, net in sinks:
            out.write(f"connect\t{inst}\t{pin}\t{net}\n")

    with open(args.report, "w") as out:
        out.write("# generated by flow/revb_map.py: each revision B gate, its spare and its output net\n")
        out.write("gate\tfunction\tspare\tcell\tx_um\ty_um\tfrom_anchor_um\toutput_net_um\n")
        for name, gate, entry, connections, out_net in rows:
            function = gate["function"] + (":" + gate["domain"] if gate["domain"] else "")
            out.write(f"{name}\t{function}\t{entry['inst']}\t{entry['master']}\t{entry['x']:.1f}\t{entry['y']:.1f}\t"
                      f"{entry['distance']:.0f}\t{lengths.get(out_net, 0.0):.0f}\n")
        out.write("\n# revision A nets that gain a spare input\nnet\thpwl_um\n")
        for net in sorted(n for n in lengths if n not in out_nets.values() and not n.startswith("revb_")):
            out.write(f"{net}\t{lengths[net]:.0f}\n")
    with open(args.registers, "w") as out:
        out.write("# generated by flow/revb_map.py: each spare flop of revision B and the RTL register it serves\n")
        for name, gate, entry, connections, out_net in rows:
            if gate["function"] == "flop":
                out.write(f"{entry['inst']}\t{gate['register']}\n")

    print(f"revb_map: {len(rows)} gates on {len(set(e['set'] for _, _, e, _, _ in rows))} spare sets, "
          f"{len(sinks)} pins rewired, longest new net {max(lengths[out_nets[g['name']]] for g in gates):.0f} um")


if __name__ == "__main__":
    sys.exit(main())
