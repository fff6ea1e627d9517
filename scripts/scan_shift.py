#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
]
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", name)
    for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
                 "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
]
BENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
SIMULATE = os.path.join(ROOT, "tools", "gatesim.sh")

# SCAN PLAN
CHAINS = 16
DOMAINS = ["clk"] * 15 + ["hclk"]
MARGIN = 64
SIM_TIMEOUT = 900

TRANSPARENT = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


# NETLIST
class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}


def tokens(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def read_expression(stream, word):
    if word == "{":
        bits = []
        word = next(stream)
        while word != "}":
            if word != ",":
                part, word = read_expression(stream, word)
                bits.extend(part)
            else:
                word = next(stream)
        return bits, next(stream)
    name = word
    word = next(stream)
    if word == "[":
        index = next(stream)
        close = next(stream)
        if close != "]":
            raise ValueError(f"part select on {name} is not read")
        name = f"{name}[{index}]"
        word = next(stream)
    return [name], word


def read_netlist(path):
    netlist = Netlist()
    stream = tokens(path)
    word = next(stream)
    while word != "module":
        word = next(stream)
    netlist.top = next(stream)
    while next(stream) != ";":
        pass
    for word in stream:
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            low = high = None
            name = next(stream)
            if name == "[":
                high = int(next(stream))
                next(stream)
                low = int(next(stream))
                next(stream)
                name = next(stream)
            names = [name]
            separator = next(stream)
            while separator == ",":
                names.append(next(stream))
                separator = next(stream)
            if word != "wire":
                for name in names:
                    if high is None:
                        netlist.ports[name] = word
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            netlist.ports[f"{name}[{bit}]"] = word
            continue
        if word == "assign":
            target, equals = read_expression(stream, next(stream))
            source, end = read_expression(stream, next(stream))
            if equals != "=" or end != ";" or len(target) != len(source):
                raise ValueError("assignment is not read")
            for left, right in zip(target, source):
                netlist.aliases[left] = right
            continue
        cell = word
        name = next(stream)
        if next(stream) != "(":
            raise ValueError(f"instance {name} is not read")
        pins = {}
        word = next(stream)
        while word != ")":
            if word == ",":
                word = next(stream)
                continue
            if word != ".":
                raise ValueError(f"instance {name} connects pins by order")
            pin = next(stream)
            if next(stream) != "(":
                raise ValueError(f"pin {name}/{pin} is not read")
            word = next(stream)
            if word == ")":
                bits = []
            else:
                bits, word = read_expression(stream, word)
            if word != ")":
                raise ValueError(f"pin {name}/{pin} is not read")
            pins[pin] = bits
            word = next(stream)
        if next(stream) != ";":
            raise ValueError(f"instance {name} is not closed")
        netlist.instances[name] = (cell, pins)
    return netlist


def read_outputs(paths):
    outputs = {}
    for path in paths:
        module = None
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", line)
            if match and module:
                outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in netlist.instances.items():
            driven = outputs.get(cell)
            if driven is None:
                raise ValueError(f"cell {cell} of {name} has no model")
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.root(bits[0])
                if pin in driven:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.scan_out = {}
        for chain in range(CHAINS):
            port = f"scan_out[{chain}]"
            if netlist.ports.get(port) != "output":
                raise ValueError(f"the netlist has no output {port}")
            self.scan_out[self.root(port)] = chain

    def root(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def reach(self, starts):
        endpoints = []
        stack = [(self.root(net), parity) for net, parity in starts]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_out:
                endpoints.append(("port", self.scan_out[net], parity))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.netlist.instances[name]
                if pin == "SCD" and "SCE" in pins:
                    endpoints.append(("flop", name, parity))
                elif pin == "A" and TRANSPARENT.match(cell):
                    output = pins.get("X") or pins.get("Y")
                    if output:
                        stack.append((self.root(output[0]), parity ^ ("_inv_" in cell)))
        return endpoints

    def clock_source(self, net, cache):
        path = []
        while True:
            net = self.root(net)
            if net in cache:
                source = cache[net]
                break
            path.append(net)
            if self.netlist.ports.get(net) == "input":
                source = net
                break
            driver = self.driver.get(net)
            if driver is None:
                source = "undriven"
                break
            cell, pins = self.netlist.instances[driver[0]]
            if TRANSPARENT.match(cell) and pins.get("A"):
                net = pins["A"][0]
            elif CLOCK_GATE.match(cell) and pins.get("CLK"):
                net = pins["CLK"][0]
            else:
                source = f"{driver[0]}/{driver[1]}"
                break
        for step in path:
            cache[step] = source
        return source


def net_of(pins, pin):
    bits = pins.get(pin)
    return bits[0] if bits else None


def trace_chains(graph):
    chains = {}
    placed = {}
    for chain in range(CHAINS):
        members = []
        error = None
        endpoints = graph.reach([(f"scan_in[{chain}]", 0)])
        where = f"scan_in[{chain}]"
        while True:
            if not endpoints:
                error = f"{where} reaches no scan input and no scan_out"
                break
            if len(endpoints) > 1:
                names = ", ".join(target if kind == "flop" else f"scan_out[{target}]" for kind, target, _ in endpoints[:4])
                error = f"{where} reaches {len(endpoints)} scan inputs or outputs ({names})"
                break
            kind, target, parity = endpoints[0]
            if kind == "port":
                if target != chain:
                    error = f"{where} ends at scan_out[{target}]"
                break
            if target in placed:
                other, position = placed[target]
                error = f"{where} feeds {target}, already position {position} of chain {other}"
                break
            placed[target] = (chain, len(members))
            members.append((target, parity))
            endpoints = [(kind, end, parity ^ flip) for kind, end, flip in next_flops(graph, target)]
            where = f"{target} (position {len(members) - 1})"
        chains[chain] = {"members": members, "error": error and f"trace: {error}", "parity": endpoints[0][2] if not error else None}
    return chains, placed


def next_flops(graph, name):
    pins = graph.netlist.instances[name][1]
    starts = [(net_of(pins, "Q"), 0), (net_of(pins, "Q_N"), 1)]
    return graph.reach([start for start in starts if start[0]])


def attribute_orphans(graph, chains, placed, orphans):
    owner = {}
    for start in orphans:
        path = []
        name = start
        while True:
            if name in owner or name in placed:
                chain = owner[name] if name in owner else placed[name][0]
                break
            if name in path:
                chain = None
                break
            path.append(name)
            endpoints = next_flops(graph, name)
            ports = [target for kind, target, _ in endpoints if kind == "port"]
            flops = [target for kind, target, _ in endpoints if kind == "flop"]
            if ports or not flops:
                chain = ports[0] if ports else None
                break
            name = flops[0]
        for name in path:
            owner[name] = chain
    for chain, record in chains.items():
        feeding = [name for name in orphans if owner[name] == chain]
        if feeding and not record["error"]:
            record["error"] = f"trace: {len(feeding)} scan flops feed it but are not reached from scan_in[{chain}] (first {feeding[0]})"
    return [name for name in orphans if owner[name] is None]


def check_clocks(graph, chains):
    cache = {}
    for chain, record in chains.items():
        for position, (name, _) in enumerate(record["members"]):
            source = graph.clock_source(net_of(graph.netlist.instances[name][1], "CLK") or "", cache)
            if source != DOMAINS[chain]:
                record["error"] = record["error"] or f"clock: {name} (position {position}) is clocked from {source}, not {DOMAINS[chain]}"
                break


# STITCHING RECORD
def read_record(path):
    record = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) == 6 and fields[0] == "chain" and fields[1].isdigit() and fields[3].isdigit():
            chain = int(fields[1])
            record[chain] = {"domain": fields[2], "count": int(fields[3]), "ends": fields[4:], "members": []}
        elif len(fields) == 3 and fields[0].isdigit() and int(fields[0]) in record:
            record[int(fields[0])]["members"].append(fields[2])
        elif fields:
            raise ValueError(f"{path} line {number} is not read")
    return record


def compare_record(chains, record):
    notes = []
    for chain in sorted(set(record) - set(chains)):
        notes.append(f"the stitching record has a chain {chain} that the netlist lacks")
    for chain, traced in chains.items():
        listed = record.get(chain)
        if listed is None:
            traced["error"] = traced["error"] or "record: the stitching record lacks this chain"
            continue
        names = [name for name, _ in traced["members"]]
        if listed["domain"] != DOMAINS[chain]:
            traced["error"] = traced["error"] or f"record: the stitching record puts it on {listed['domain']}"
        elif listed["ends"] != [f"scan_in[{chain}]", f"scan_out[{chain}]"]:
            traced["error"] = traced["error"] or f"record: the stitching record joins {' and '.join(listed['ends'])}"
        elif listed["count"] != len(listed["members"]):
            traced["error"] = traced["error"] or f"record: the stitching record counts {listed['count']} but lists {len(listed['members'])}"
        elif not traced["error"] and listed["members"] != names:
            if len(names) != len(listed["members"]):
                traced["error"] = f"record: traced {len(names)} flops, the stitching record lists {len(listed['members'])}"
            else:
                position = next(i for i, (a, b) in enumerate(zip(names, listed["members"])) if a != b)
                traced["error"] = f"record: position {position} is {names[position]}, the stitching record has {listed['members'][position]}"
    return notes


# SIMULATION
def write_inputs(out, netlist_path, chains, seed):
    table = os.path.join(out, "chains.mem")
    with open(table, "w") as handle:
        for chain in range(CHAINS):
            record = chains[chain]
            length = 0 if record["error"] else len(record["members"])
            invert = 1 if record["parity"] else 0
            handle.write(f"{invert << 20 | length:06x}\n")
    file_list = os.path.join(out, "scan_shift.f")
    with open(file_list, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        for path in CELL_MODELS + SRAM_MODELS + [os.path.abspath(netlist_path), BENCH]:
            handle.write(path + "\n")
        handle.write(f"+chain_table={table}\n+margin={MARGIN}\n+seed={seed}\n")
    return file_list


def read_results(log_text):
    results = {}
    for match in re.finditer(r"^chain (\d+) length (\d+) checked (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)\s*$", log_text, re.M):
        chain, length, checked, mismatches, unknown, first = map(int, match.groups())
        if chain in results:
            return None
        results[chain] = {"length": length, "checked": checked, "mismatches": mismatches, "unknown": unknown, "first": first}
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--out", default=os.path.join("build", "rmdec", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.time()

    # INPUTS
    missing = [path for path in [args.netlist, args.chains, BENCH, SIMULATE] + CELL_MODELS + SRAM_MODELS if path and not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"missing: {path}")
        print("scan shift FAIL (missing inputs)")
        return 1
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # TRACE
    try:
        netlist = read_netlist(args.netlist)
        if netlist.top != "rmdec":
            raise ValueError(f"the first module is {netlist.top}, not rmdec")
        graph = Graph(netlist, read_outputs(CELL_MODELS + SRAM_MODELS))
    except (ValueError, StopIteration) as error:
        print(f"netlist not read: {error or 'unexpected end'}")
        print("scan shift FAIL (netlist)")
        return 1
    chains, placed = trace_chains(graph)
    check_clocks(graph, chains)
    notes = []
    if args.chains:
        try:
            notes += compare_record(chains, read_record(args.chains))
        except ValueError as error:
            notes.append(str(error))
    flops = [name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins and "SCE" in pins]
    unplaced = attribute_orphans(graph, chains, placed, [name for name in flops if name not in placed])
    if unplaced:
        notes.append(f"{len(unplaced)} scan flops lead to no scan_out (first {unplaced[0]})")
    print(f"traced {len(placed)} of {len(flops)} scan flops in {time.time() - started:.0f} s")

    # SHIFT
    file_list = write_inputs(out, args.netlist, chains, args.seed)
    log = os.path.join(out, "scan_shift.log")
    status = 0
    with open(log, "w") as handle:
        try:
            status = subprocess.run([SIMULATE, file_list, "scan_shift_tb", str(args.seed)], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {SIM_TIMEOUT} s"
        except OSError as error:
            status = str(error)
    log_text = open(log, errors="replace").read()
    results = read_results(log_text)
    last = ([line.strip() for line in log_text.splitlines() if line.strip()] or [""])[-1]
    if status != 0 or results is None or last not in ("SCAN SHIFT PASS", "SCAN SHIFT FAIL"):
        print("\n".join(log_text.splitlines()[-25:]))
        notes.append(f"the simulation did not finish cleanly (exit {status}, {log})")
        results = results or {}

    # REPORT
    failed = []
    print(f"{'chain':>5}  {'clock':<5}  {'length':>6}  {'parity':<6}  result")
    for chain in range(CHAINS):
        record = chains[chain]
        length = len(record["members"])
        parity = "" if record["error"] else ("odd" if record["parity"] else "even")
        result = results.get(chain)
        if record["error"]:
            verdict = f"FAIL {record['error']}"
        elif result is None:
            verdict = "FAIL simulation: no result"
        elif result["length"] != length or result["checked"] < MARGIN:
            verdict = f"FAIL simulation: checked {result['checked']} bits at length {result['length']}"
        elif result["mismatches"] or result["unknown"]:
            verdict = (f"FAIL simulation: {result['mismatches']} of {result['checked']} bits wrong, "
                       f"{result['unknown']} unknown, first at cycle {result['first']}")
        else:
            verdict = f"pass ({result['checked']} bits)"
        if verdict.startswith("FAIL"):
            failed.append(chain)
        print(f"{chain:>5}  {DOMAINS[chain]:<5}  {length:>6}  {parity:<6}  {verdict}")
    for chain in failed:
        for line in re.findall(rf"^mismatch chain {chain} .*$", log_text, re.M):
            print(line)
    if not failed and not notes and last != "SCAN SHIFT PASS":
        notes.append(f"the testbench ended with '{last}'")
    for note in notes:
        print(f"FAIL {note}")

    elapsed = time.time() - started
    if failed or notes:
        named = f"chains {' '.join(map(str, failed))}" if failed else "see above"
        print(f"scan shift FAIL ({named}; {elapsed:.0f} s, {log})")
        return 1
    print(f"scan shift pass ({len(placed)} flops in {CHAINS} chains, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
