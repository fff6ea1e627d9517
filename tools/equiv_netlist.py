"""Copy a flat placed netlist for the equivalence check, without scan outputs and spare cells."""

import argparse
import re
import sys

SPARE = re.compile(r"spare_\d+_(\d+|tielo|tiehi)$")
SCAN_DATA = "SCD"
STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])*;")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def pin_directions(liberty_files):
    directions = {}
    for path in liberty_files:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                directions.setdefault(cell, {})
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(2)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--keep-spares", action="store_true")
    parser.add_argument("--used", help="mapping of a metal-only change: the spares that its connect lines name stay as logic")
    parser.add_argument("--registers", help="spare flop and the RTL register that it serves, one a line")
    parser.add_argument("--names", help="synthesized netlist whose register instance names the spare flops take")
    args = parser.parse_args()
    if bool(args.registers) != bool(args.names) or (args.registers and not args.used):
        sys.exit("equiv_netlist: --registers needs --names and --used")

    text = open(args.source).read()
    directions = pin_directions(args.lib)

    # PORTS
    for port in args.remove_port:
        text, declared = re.subn(rf"\boutput\s+((?:\[[^\]]*\]\s*)?){port}\s*;", rf"wire \1{port};", text)
        if not declared:
            sys.exit(f"{args.source}: no output port {port}")
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    # INSTANCES
    statements = []
    instances = {}
    for match in STATEMENT.finditer(text):
        statement = match.group(0)
        statements.append(statement)
        found = INSTANCE.match(statement)
        if not found or found.group(1) in KEYWORDS:
            continue
        cell, name, body = found.group(1), found.group(2).strip(), found.group(3)
        if cell not in directions:
            sys.exit(f"{args.source}: cell {cell} of {name} is in no library")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins, len(statements) - 1)
    body_text = "".join(statements)
    tail = text[len(body_text):]
    if not text.startswith(body_text) or tail.split() != ["endmodule"]:
        sys.exit(f"{args.source}: the netlist is not one flat module of cell instances")

    spares = set() if args.keep_spares else {name for name in instances if SPARE.match(name.lstrip("\\"))}

    # SPARES IN USE
    # A metal-only change puts some spares to work: they stay, and so do the tie cells of
    # their sets that now hold one of their inputs.
    renames = {}
    if args.used:
        used = set()
        for line in open(args.used):
            words = line.rstrip("\n").split("\t")
            if words[0] == "connect" and SPARE.match(words[1]):
                used.add(words[1])
        missing = sorted(name for name in used if name not in instances)
        if missing:
            sys.exit(f"{args.source}: used spares not in the netlist: {' '.join(missing[:5])}")
        spares -= used
        tie_driver = {}
        for name, (cell, pins, _) in instances.items():
            if name in spares and re.search(r"_(tielo|tiehi)$", name):
                for pin, net in pins.items():
                    if net and directions[cell].get(pin) == "output":
                        tie_driver[net] = name
        for name in used:
            for net in instances[name][1].values():
                if net in tie_driver:
                    spares.discard(tie_driver[net])
    if args.registers:
        synth_names = {}
        for found in re.finditer(r"^\s*sg13g2_\w+\s+\\(\S+)\s", open(args.names).read(), re.M):
            synth_names.setdefault(found.group(1).split("$_")[0], "\\" + found.group(1) + " ")
        for line in open(args.registers):
            if line.startswith("#") or not line.strip():
                continue
            spare, register = line.split()
            if spare not in instances or spare in spares:
                sys.exit(f"{args.source}: spare flop {spare} of {register} is not in use")
            if register not in synth_names:
                sys.exit(f"{args.names}: no register {register}")
            renames[spare] = synth_names[register]

    # LOADS OF THE SPARES
    drivers = {}
    readers = {}
    for name, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if directions[cell].get(pin) == "output":
                drivers.setdefault(net, []).append(name)
            else:
                readers.setdefault(net, []).append((name, pin))
    # Hold repair may put buffers on the scan path out of a spare flop. A buffer whose input
    # comes from a spare and whose loads are all scan data pins or spares goes with the spares,
    # and its output is joined to its input.
    buffer_cell = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
    carried = {}

    def scan_only(net, seen):
        loads = readers.get(net, [])
        if not loads or net in seen:
            return False
        seen.add(net)
        for reader, reader_pin in loads:
            if reader in spares or reader_pin == SCAN_DATA:
                continue
            cell, pins, _ = instances[reader]
            outputs = [out for pin, out in pins.items() if out and directions[cell].get(pin) == "output"]
            if not buffer_cell.match(cell) or len(outputs) != 1 or not scan_only(outputs[0], seen):
                return False
        return True

    grown = True
    while grown and spares:
        grown = False
        for name, (cell, pins, _) in instances.items():
            if name in spares or not buffer_cell.match(cell):
                continue
            inputs = [net for pin, net in pins.items() if net and directions[cell].get(pin) != "output"]
            outputs = [net for pin, net in pins.items() if net and directions[cell].get(pin) == "output"]
            if len(inputs) != 1 or len(outputs) != 1:
                continue
            if not any(driver in spares for driver in drivers.get(inputs[0], [])):
                continue
            if scan_only(outputs[0], set()):
                spares.add(name)
                carried[outputs[0]] = inputs[0]
                grown = True

    port_names = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", text, re.M))
    # A spare may feed other spares and scan data pins alone. Each scan data pin that a spare
    # flop fed takes the scan data net of that flop, so every chain stays whole.
    bypass = {}
    for name in sorted(spares):
        cell, pins, _ = instances[name]
        for pin, net in pins.items():
            if not net or directions[cell].get(pin) != "output":
                continue
            if net in carried:
                bypass[net] = carried[net]
                continue
            base = re.sub(r"\s*\[\d+\]$", "", net.lstrip("\\"))
            if base in port_names or net in port_names:
                sys.exit(f"{args.source}: spare {name} drives the port {net}")
            for reader, reader_pin in readers.get(net, []):
                if reader in spares:
                    continue
                if reader_pin != SCAN_DATA:
                    sys.exit(f"{args.source}: spare {name} drives {reader}/{reader_pin}")
                if SCAN_DATA not in pins or pin != "Q":
                    sys.exit(f"{args.source}: spare {name} drives {reader}/{reader_pin} from {pin}")
                bypass[net] = pins[SCAN_DATA]
            if pin == "Q" and net in drivers and len(drivers[net]) == 1:
                bypass.setdefault(net, pins.get(SCAN_DATA))

    # A chain can pass several spare flops in a row, so each joined net is followed back to a
    # kept source.
    def source_of(net):
        seen = set()
        while net in bypass and net not in seen:
            seen.add(net)
            net = bypass[net]
        return net

    kept_nets = set()
    for name, (cell, pins, _) in instances.items():
        if name not in spares:
            kept_nets.update(net for net in pins.values() if net)
    assigns = []
    for net in sorted(bypass):
        if net in kept_nets:
            source = source_of(net)
            if source is None:
                sys.exit(f"{args.source}: spare flop on {net} has no scan data net")
            assigns.append(f" assign {net} = {source} ;\n")

    # WRITE
    dropped = {instances[name][2] for name in spares}
    renamed = {instances[name][2]: (name, target) for name, target in renames.items()}
    spare_nets = set()
    for name in spares:
        spare_nets.update(net for net in instances[name][1].values() if net)
    unused = {net for net in spare_nets - kept_nets if net not in port_names}
    with open(args.target, "w") as out:
        for index, statement in enumerate(statements):
            if index in dropped:
                continue
            if index in renamed:
                name, target = renamed[index]
                statement = re.sub(rf"(\s){re.escape(name)}(\s*\()", lambda m: m.group(1) + target + m.group(2), statement, count=1)
            declared = re.match(r"\s*wire\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*;\s*$", statement)
            if declared and declared.group(1).strip() in unused:
                continue
            out.write(statement)
        out.write("\n")
        out.writelines(assigns)
        out.write(tail.lstrip(" "))
    flops = sum(1 for name in spares if instances[name][0].startswith("sg13g2_sdf"))
    print(f"{args.target}: {len(spares)} spare cells left out ({flops} flops), "
          f"{len(assigns)} scan data nets joined past them, {len(renames)} spare flops renamed, "
          f"ports removed: {' '.join(args.remove_port) or 'none'}")


main()
