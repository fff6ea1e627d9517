#!/usr/bin/env python3

import argparse
import difflib
import itertools
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
YOSYS = os.environ.get("YOSYS", "/usr/local/bin/yosys")
FLOPS = ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
         "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr")
ASYNC_RESET = {"$aldff": ("ALOAD", "ALOAD_POLARITY"), "$adff": ("ARST", "ARST_POLARITY"),
               "$adffe": ("ARST", "ARST_POLARITY")}

# MACRO INTERFACES
# The RTL reaches the kit only through these, which stay black boxes here.
STUBS = """
(* blackbox *) module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, input [8:0] A_ADDR, input [63:0] A_DIN, input A_DLY,
  output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
  input A_BIST_REN, input [8:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, A_BIST_BM);
endmodule
(* blackbox *) module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, input [7:0] A_ADDR, input [31:0] A_DIN, input A_DLY,
  output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
  input A_BIST_REN, input [7:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, A_BIST_BM);
endmodule
(* blackbox *) module sg13g2_slgcp_1 (output GCLK, input GATE, CLK, SCE);
endmodule
"""
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
CLOCK_GATE = "sg13g2_slgcp_1"

# TABLE AND NETLIST NAMES
COLUMNS = ["register", "width", "flops", "reset", "value", "clock", "netlist", "reason"]
UNUSED = "unused, reaches no output and no other register"
SRAM_DATA = "SRAM read data register"
GATED = "datapath register on a gated clock, loaded before use"
PIPELINE = "datapath pipeline register"
# Registers that no reset may change, so that a fabric reset leaves the code of a start that is
# still crossing to the core.
CODE_COPY = "copy of CODE for the core, loaded when RUN rises; a reset must not change it"
START_DECODE = "start decode of the copy of CODE, loaded every hclk cycle; a reset must not change it"
HELD = {"u_ahb_regs.code_r_run_q": CODE_COPY, "u_ahb_regs.code_m_run_q": CODE_COPY,
        "u_ahb_regs.start_write_q": START_DECODE, "u_ahb_regs.start_ready_q": START_DECODE}
NETLIST_FLOP = re.compile(r"^\s*(sg13g2_\w*df\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLOP_SUFFIX = re.compile(r"^_(?P<kind>S?DFFE?)_(?P<clock>[PN])(?P<reset>[PN]?)(?P<value>[01]?)[PN]?_$")


def fail(message):
    sys.exit(f"reset_registers: {message}")


def run_yosys(script, log):
    result = subprocess.run([YOSYS, "-q", "-l", log, "-p", script], stdout=subprocess.PIPE,
                            stderr=subprocess.DEVNULL, text=True)
    return result.returncode, result.stdout


def ranges(indices):
    parts = []
    for index in sorted(indices):
        if parts and parts[-1][1] == index - 1:
            parts[-1][1] = index
        else:
            parts.append([index, index])
    return ",".join(str(low) if low == high else f"{low}-{high}" for low, high in parts)


def parse_ranges(text):
    indices = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        indices.extend(range(int(low), int(high or low) + 1))
    return indices


def split_indices(text):
    match = re.match(r"^(.*?)((?:\[[0-9:]+\])*)$", text)
    return match.group(1), re.findall(r"\[([0-9:]+)\]", match.group(2))


def bit_name(register, width, index):
    return f"{register}[{index}]" if width > 1 else register


def register_of(cell_name):
    return split_indices(cell_name[len("$driver$"):])[0]


# ELABORATION
# The flattened word-level design, and from the syntax tree the number of unpacked dimensions
# and the packed width of each variable name. An element of an unpacked array is a register
# of its own, in the RTL and in the netlists alike.
def elaborate(rtl_dir, work):
    os.makedirs(work, exist_ok=True)
    stubs = os.path.join(work, "macros.v")
    with open(stubs, "w") as handle:
        handle.write(STUBS)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = [os.path.join(rtl_dir, os.path.relpath(name, "rtl")) for name in design["files"]]
    for source in sources:
        if not os.path.isfile(source):
            fail(f"missing RTL file {source}")
    flat = os.path.join(work, "flat.json")
    log = os.path.join(work, "elaborate.log")
    status, tree = run_yosys(f"read_slang --ignore-assertions --dump-ast {stubs} {' '.join(sources)} "
                             f"--top {design['top']}; hierarchy -top {design['top']}; proc; flatten; "
                             f"write_json {flat}", log)
    if status != 0:
        fail(f"elaboration failed, see {log}")
    try:
        tree = json.loads(tree)
    except json.JSONDecodeError:
        fail(f"unreadable syntax tree, see {log}")
    variables = []
    enums = set()

    def walk(node):
        if node.get("kind") == "Variable":
            variables.append((node["name"], node["type"]))
        elif node.get("kind") == "EnumType":
            enums.add(node["name"])
        for child in node.get("members", []):
            walk(child)
        if "body" in node:
            walk(node["body"])

    walk(tree)
    shapes = {}
    for name, kind in variables:
        packed, _, unpacked = kind.partition("$")
        named = re.match(r"^\d+ \S*?([A-Za-z_]\w*)$", packed)
        enum = packed.startswith("enum") or bool(named and named.group(1) in enums)
        width = 1
        for high, low in re.findall(r"\[(\d+):(\d+)\]", packed):
            width *= abs(int(high) - int(low)) + 1
        shape = (unpacked.count("["), width, enum)
        if shape[0] and named:
            fail(f"unpacked array {name} of a named type")
        if (shape[0] or enum) and shapes.get(name, shape) != shape:
            fail(f"variable name {name} has two shapes")
        if shape[0] or enum or name not in shapes:
            shapes[name] = shape
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    return Design(json.load(open(flat))["modules"][design["top"]]), shapes, resets, flat


class Design:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.driver = {}
        self.readers = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                for index, bit in enumerate(cell["connections"][port]):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = name
                    else:
                        self.readers.setdefault(bit, []).append((name, port, index))
        self.ports = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    self.ports[bit] = (name, port["direction"])
        self.top_bit = max(list(self.driver) + list(self.readers) + list(self.ports))

    def combinational(self, name):
        kind = self.cells[name]["type"]
        return kind.startswith("$") and kind not in FLOPS

    def pins(self, name, output):
        cell = self.cells[name]
        return [bit for port, direction in cell["port_directions"].items()
                if (direction == "output") == output for bit in cell["connections"][port]]

    # Back from a bit through logic to ports, flops and macro pins. With through_resets, the
    # walk goes on through the reset pin of each flop that it meets, as in a reset synchronizer.
    def sources(self, bit, through_resets=False):
        seen = set()
        found = []
        stack = [bit]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in self.ports:
                found.append(("port", self.ports[bit][0]))
            if bit not in self.driver:
                continue
            name = self.driver[bit]
            cell = self.cells[name]
            if self.combinational(name):
                stack.extend(self.pins(name, False))
            elif cell["type"] in ASYNC_RESET and through_resets:
                found.append(("flop", name))
                stack.extend(cell["connections"][ASYNC_RESET[cell["type"]][0]])
            else:
                found.append(("cell", name))
        return found


# REGISTERS
class Register:
    def __init__(self, name, width):
        self.name = name
        self.width = width
        self.flops = {}               # bit: (cell, Q position, Q bit, variable, net position)
        self.value = {}
        self.reset = None
        self.clocks = set()
        self.netlist = {}             # bit: (instance, complement)
        self.missing = {}             # bit: reason
        self.reason = "-"

    def has_reset(self):
        return self.reset is not None


def find_registers(design, shapes, reset_ports):
    found = {}
    problems = []
    for cell_name, cell in design.cells.items():
        if cell["type"] not in FLOPS:
            continue
        if not cell_name.startswith("$driver$"):
            fail(f"flop {cell_name} has no RTL name")
        variable, indices = split_indices(cell_name[len("$driver$"):])
        net = design.module["netnames"].get(variable)
        if net is None or net.get("offset", 0) or net.get("upto", 0):
            fail(f"flop {cell_name}: variable {variable} missing or not numbered from 0")
        dims, element, _ = shapes.get(variable.rsplit(".", 1)[-1], (0, 0, False))
        low = 0
        if dims:
            rest = indices[dims:]
            if len(indices) < dims or len(rest) > 1 or any(":" in index for index in indices[:dims]):
                fail(f"flop {cell_name}: unexpected select")
            name = variable + "".join(f"[{index}]" for index in indices[:dims])
            width = element
            if rest:
                low = int(rest[0].split(":")[-1])
        else:
            name = variable
            width = len(net["bits"])
        register = found.setdefault(name, Register(name, width))
        for position, bit in enumerate(cell["connections"]["Q"]):
            index = low + position if dims else net["bits"].index(bit)
            if index in register.flops or index >= width:
                fail(f"{name}[{index}]: two flops or out of range")
            register.flops[index] = (cell_name, position, bit, variable, net["bits"].index(bit))

    for register in found.values():
        if len({design.cells[flop[0]]["type"] in ASYNC_RESET for flop in register.flops.values()}) != 1:
            problems.append(f"{register.name} mixes flops with and without reset")
            continue
        for index, (cell_name, position, _, _, _) in register.flops.items():
            cell = design.cells[cell_name]
            if "CLK" not in cell["connections"]:
                fail(f"{register.name}: latch or other unclocked storage")
            for kind, name in design.sources(cell["connections"]["CLK"][0]):
                if kind == "port":
                    register.clocks.add(name)
                elif design.cells[name]["type"] == CLOCK_GATE:
                    register.clocks.add("gate " + name.rsplit(".u_cell", 1)[0])
                else:
                    fail(f"{register.name}: clock from {name}")
            if cell["type"] not in ASYNC_RESET:
                continue
            pin, polarity = ASYNC_RESET[cell["type"]]
            if int(cell["parameters"][polarity], 2) != 0:
                problems.append(f"{register.name}: reset active high")
            if cell["type"] == "$aldff":
                value = cell["connections"]["AD"][position]
            else:
                value = cell["parameters"]["ARST_VALUE"][::-1][position]
            if value not in ("0", "1"):
                problems.append(f"{register.name}[{index}]: reset value is not a constant")
                continue
            register.value[index] = int(value)
            origins = design.sources(cell["connections"][pin][0], through_resets=True)
            ports = sorted({name for kind, name in origins if kind == "port" and name in reset_ports})
            others = sorted({name for kind, name in origins if kind == "cell"})
            if len(ports) != 1 or others:
                problems.append(f"{register.name}: reset from {ports + others}, not from one reset pin")
                continue
            stages = sorted({register_of(name).rsplit(".", 1)[0] for kind, name in origins if kind == "flop"})
            reset = ports[0] + (f" ({', '.join(stages)})" if stages else "")
            if register.reset not in (None, reset):
                problems.append(f"{register.name}: bits on different resets")
            register.reset = reset
        if not register.has_reset():
            register.reason = no_reset_reason(design, register)
    return found, problems


# The D pins of an SRAM data register come straight from a macro. The held registers of CODE
# have their own reason, and any other register without reset is named for its clock.
def no_reset_reason(design, register):
    if register.name in HELD:
        return HELD[register.name]
    macro = True
    for cell_name, position, _, _, _ in register.flops.values():
        bit = design.cells[cell_name]["connections"]["D"][position]
        while bit in design.driver and design.cells[design.driver[bit]]["type"] in ("$buf", "$pos"):
            driver = design.cells[design.driver[bit]]
            bit = driver["connections"]["A"][driver["connections"]["Y"].index(bit)]
        if bit not in design.driver or design.cells[design.driver[bit]]["type"] not in SRAMS:
            macro = False
    if macro:
        return SRAM_DATA
    if all(clock.startswith("gate ") for clock in register.clocks):
        return GATED
    return PIPELINE


# NETLIST FLOPS
def netlist_flops(path, spares):
    text = open(path).read()
    flops = {}
    plain = set()
    for _, instance in NETLIST_FLOP.findall(text):
        name = instance[1:] if instance.startswith("\\") else instance
        base, dollar, suffix = name.partition("$")
        if not dollar:
            plain.add(name)
            continue
        if base in flops:
            fail(f"{path}: two flops for {base}")
        flops[base] = (instance, suffix)
    served = {}
    if spares:
        for line in open(spares):
            if line.startswith("#") or not line.strip():
                continue
            spare, register = line.split()
            if spare not in plain:
                fail(f"{path}: no spare flop {spare}")
            served[register] = spare
    if not flops:
        fail(f"{path}: no flops found")
    return flops, served


def map_bit(flops, served, name, value):
    if name in served:
        if value:
            fail(f"{name}: its spare flop resets to 0, and the RTL resets it to 1")
        return served[name], False
    if name not in flops:
        return None
    instance, suffix = flops[name]
    match = FLOP_SUFFIX.match(suffix)
    if match is None or match.group("kind") not in ("DFF", "DFFE") or not match.group("value"):
        fail(f"{instance}: flop of {name} has no asynchronous reset")
    if match.group("value") != str(value):
        fail(f"{instance}: reset value differs from the RTL's {value}")
    # The kit's flops reset to 0 only, so a bit that resets to 1 is held in its complement.
    return instance, value == 1


# Every flop of a netlist but the spares must be a bit of an RTL register.
def check_coverage(names, flops, path):
    strangers = sorted(set(flops) - set(names))
    if strangers:
        fail(f"{path}: {len(strangers)} flops match no RTL register, first {strangers[0]}")


# UNUSED FLOPS
# Two copies of the logic that the missing flops feed, the same but for those flops' values,
# must give every other register and every output the same value. Then nothing can observe
# them, whatever the state of the rest.
def prove_unused(design, missing, work, label):
    missing = set(missing)
    consumers = set()
    seen = set()
    stack = list(missing)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if design.ports.get(bit, ("", ""))[1] == "output":
            consumers.add(bit)
        for name, port, index in design.readers.get(bit, []):
            cell = design.cells[name]
            if design.combinational(name):
                stack.extend(b for b in design.pins(name, True) if isinstance(b, int))
            elif cell["type"] in FLOPS:
                q = cell["connections"]["Q"]
                own = q[index] in missing if port == "D" else all(b in missing for b in q)
                if not own:
                    consumers.add(bit)
            else:
                consumers.add(bit)
    if not consumers:
        return True

    cone = set()
    seen = set()
    stack = list(consumers)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        name = design.driver.get(bit)
        if name is not None and design.combinational(name) and name not in cone:
            cone.add(name)
            stack.extend(b for b in design.pins(name, False) if isinstance(b, int))

    # MITER
    fresh = itertools.count(design.top_bit + 1)
    second = {bit: next(fresh) for name in cone for bit in design.pins(name, True) if isinstance(bit, int)}
    second.update({bit: next(fresh) for bit in missing})
    cells = {}
    for name in sorted(cone):
        cell = design.cells[name]
        sides = ({}, {})
        for port, bits in cell["connections"].items():
            sides[0][port] = []
            sides[1][port] = []
            for bit in bits:
                # An undriven bit is one free value, the same in both copies.
                if bit in ("x", "z"):
                    bit = next(fresh)
                    sides[0][port].append(bit)
                    sides[1][port].append(bit)
                else:
                    sides[0][port].append(bit)
                    sides[1][port].append(second.get(bit, bit) if isinstance(bit, int) else bit)
        for side in sides:
            cells[f"copy_{len(cells)}"] = {"hide_name": 1, "type": cell["type"], "attributes": {},
                                           "parameters": cell["parameters"],
                                           "port_directions": cell["port_directions"], "connections": side}
    consumers = sorted(consumers)
    trigger = next(fresh)
    width = f"{len(consumers):032b}"
    cells["compare"] = {"hide_name": 0, "type": "$ne", "attributes": {},
                        "parameters": {"A_SIGNED": f"{0:032b}", "B_SIGNED": f"{0:032b}",
                                       "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": f"{1:032b}"},
                        "port_directions": {"A": "input", "B": "input", "Y": "output"},
                        "connections": {"A": consumers, "B": [second.get(bit, bit) for bit in consumers],
                                        "Y": [trigger]}}
    driven = set()
    used = set()
    for cell in cells.values():
        for port, direction in cell["port_directions"].items():
            bits = {bit for bit in cell["connections"][port] if isinstance(bit, int)}
            (driven if direction == "output" else used).update(bits)
    miter = {"modules": {"miter": {"attributes": {}, "cells": cells,
                                   "ports": {"free": {"direction": "input", "bits": sorted(used - driven)},
                                             "trigger": {"direction": "output", "bits": [trigger]}},
                                   "netnames": {"trigger": {"hide_name": 0, "bits": [trigger],
                                                            "attributes": {}}}}}}
    path = os.path.join(work, f"unused_{label}.json")
    with open(path, "w") as handle:
        json.dump(miter, handle)
    status, _ = run_yosys(f"read_json {path}; sat -prove trigger 0 -verify",
                          os.path.join(work, f"unused_{label}.log"))
    return status == 0


# MISSING FLOPS
# A reset flop that a netlist lacks must be explained: unused, alone or together with the
# other missing flops of its register or of the netlist, a constant, or merged into an equal
# register that the netlist keeps.
def explain(design, registers, flat, work):
    groups = {}
    for register in registers.values():
        for index in register.missing:
            groups.setdefault(register.name, {})[register.flops[index][2]] = (register, index)
    everything = {bit: place for group in groups.values() for bit, place in group.items()}
    if not everything:
        return
    if prove_unused(design, everything, work, "all"):
        rest = {}
    else:
        rest = {name: group for number, (name, group) in enumerate(sorted(groups.items()))
                if not prove_unused(design, group, work, f"register_{number}")}
    for name, group in groups.items():
        if name not in rest:
            for register, index in group.values():
                register.missing[index] = UNUSED
    if not rest:
        return

    optimized = os.path.join(work, "optimized.json")
    log = os.path.join(work, "optimize.log")
    status, _ = run_yosys(f"read_json {flat}; opt -full; opt_dff -sat; opt -full; write_json {optimized}",
                          log)
    if status != 0:
        fail(f"optimization failed, see {log}")
    top = json.load(open(os.path.join(ROOT, "design.json")))["top"]
    nets = json.load(open(optimized))["modules"][top]["netnames"]

    def optimized_bit(register, index):
        _, _, _, variable, position = register.flops[index]
        bits = nets.get(variable, {}).get("bits", [])
        return bits[position] if position < len(bits) else None

    kept = {}
    for register in registers.values():
        for index in register.netlist:
            kept.setdefault(optimized_bit(register, index), bit_name(register.name, register.width, index))
    unexplained = []
    for group in rest.values():
        for register, index in group.values():
            equal = optimized_bit(register, index)
            if equal in ("0", "1") and int(equal) == register.value[index]:
                register.missing[index] = f"constant {equal}"
            elif equal in kept:
                register.missing[index] = f"merged into the equal {kept[equal]}"
            else:
                unexplained.append(bit_name(register.name, register.width, index))
    if unexplained:
        fail(f"{len(unexplained)} reset flops neither found in the netlist nor explained: "
             f"{', '.join(sorted(unexplained)[:8])}")


# TABLE ROWS
def literal(width, value):
    return f"{width}'h{sum(bit << index for index, bit in value.items()):x}"


def rows_of(registers, served=None):
    rows = []
    spares = set((served or {}).values())
    for register in sorted(registers.values(), key=lambda item: (not item.has_reset(), item.name)):
        stored = sorted(register.flops)
        row = {"register": register.name, "width": str(register.width),
               "flops": "all" if stored == list(range(register.width)) else ranges(stored),
               "reset": register.reset or "none", "value": "-",
               "clock": ", ".join(sorted(register.clocks)), "netlist": "-", "reason": register.reason}
        if register.has_reset():
            row["value"] = literal(register.width, register.value)
            segments = []
            used = sorted({instance for instance, _ in register.netlist.values() if instance in spares})
            if used:
                segments.append("spare " + ",".join(used))
            if any(inverted for _, inverted in register.netlist.values()):
                segments.append("ones inverted")
            if register.missing:
                segments.append("missing " + ranges(register.missing))
            row["netlist"] = "; ".join(segments) or "all"
            reasons = {}
            for index, reason in register.missing.items():
                reasons.setdefault(reason, []).append(index)
            if len(reasons) == 1:
                row["reason"] = next(iter(reasons))
            elif reasons:
                row["reason"] = "; ".join(f"{ranges(bits)} {reason}"
                                          for reason, bits in sorted(reasons.items()))
        rows.append(row)
    return rows


def format_table(rows, rtl_dir, netlist):
    lines = [f"# Generated by scripts/reset_registers.py (make reset-registers) from the RTL in {rtl_dir}"
             f" and the netlist {netlist}. Do not edit.",
             "# Registers with an asynchronous reset come first, then those without and why.",
             "\t".join(COLUMNS)]
    lines += ["\t".join(row[column] for column in COLUMNS) for row in rows]
    return "\n".join(lines) + "\n"


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no table {path}")
    lines = [line.rstrip("\n") for line in open(path) if not line.startswith("#") and line.strip()]
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: no column header")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}: unreadable row {line[:60]}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def stored_bits(row):
    return list(range(int(row["width"]))) if row["flops"] == "all" else parse_ranges(row["flops"])


def netlist_segments(row):
    segments = {}
    if row["netlist"] not in ("all", "-"):
        for segment in row["netlist"].split("; "):
            key, _, value = segment.partition(" ")
            segments[key] = value
    return segments


def reset_value(row):
    width, _, digits = row["value"].partition("'h")
    return int(digits, 16)


# QUALIFIED REGISTERS
def read_qualified(path, rows):
    qualified = {}
    if not path:
        return qualified
    by_name = {row["register"]: row for row in rows}
    for line in open(path):
        if line.startswith("#") or line.startswith("register\t") or not line.strip():
            continue
        register, qualifier, _ = line.rstrip("\n").split("\t")
        for name in (register, qualifier):
            if by_name.get(name, {}).get("reset", "none") == "none":
                fail(f"{path}: {name} is no reset register of the table")
        if by_name[qualifier]["width"] != "1" or \
                by_name[qualifier]["netlist"] not in ("all", "ones inverted"):
            fail(f"{path}: qualifier {qualifier} must be one flop present in the netlist")
        qualified[register] = qualifier
    return qualified


# SIMULATION CHECKER
# One function per reset checks every flop bit of its registers, and one task per reset makes
# them unknown just before that reset is asserted. RTL registers are forced and released at
# once, which leaves the unknown value in the variable. A cell's flop goes unknown when its
# timing-check notifier changes, and the notifier is otherwise idle with timing checks off.
def write_include(rows, table, target, out, flops=None, served=None, enums=(), qualified_path=None):
    reset_rows = [row for row in rows if row["reset"] != "none"]
    qualified = read_qualified(qualified_path, rows)
    qualifiers = {}
    if flops is not None:
        check_coverage([bit_name(row["register"], int(row["width"]), index) for row in rows
                        for index in stored_bits(row)], flops, target)
    groups = {}
    widest = max(int(row["width"]) for row in reset_rows)
    # The stages of a reset synchronizer are not made unknown: an unknown reset would run the
    # RTL's clocked branches at a non-edge. They hold 1 when their reset comes, so a missing
    # reset there shows as a wrong value all the same.
    stages = {stage for row in reset_rows for stage in re.findall(r"\(([^)]*)\)", row["reset"])}
    stages = {name.strip() for text in stages for name in text.split(",")}
    for row in reset_rows:
        stage = any(row["register"].startswith(name + ".") for name in stages)
        port = row["reset"].split()[0]
        width = int(row["width"])
        value = reset_value(row)
        segments = netlist_segments(row)
        bits = stored_bits(row)
        if flops is None:
            checked = bits
            expression = f"u_rmdec.{row['register']}"
            qualifiers[row["register"]] = expression
            unknown = "'x"
            if split_indices(row["register"])[0].rsplit(".", 1)[-1] in enums:
                unknown = f"type(u_rmdec.{row['register']})'('x)"
            inject = [f"force u_rmdec.{row['register']} = {unknown};", f"release u_rmdec.{row['register']};"]
            expected = value
        else:
            missing = set(parse_ranges(segments["missing"])) if "missing" in segments else set()
            checked = [index for index in bits if index not in missing]
            found = {}
            complement = set()
            for index in bits:
                name = bit_name(row["register"], width, index)
                mapped = map_bit(flops, served, name, (value >> index) & 1)
                if (mapped is None) != (index in missing):
                    fail(f"{target}: {name} is {'absent' if mapped is None else 'present'}, "
                         f"the table {table} says otherwise")
                if mapped is not None:
                    found[index] = mapped[0]
                    if mapped[1]:
                        complement.add(index)
            if bool(complement) != ("ones" in segments):
                fail(f"{target}: {row['register']} polarity differs from the table {table}")
            refs = {index: f"u_rmdec.{instance}{' ' if instance.startswith(chr(92)) else ''}"
                    for index, instance in found.items()}
            expression = "{" + ", ".join(f"{refs[index]}.Q" if index in refs else "1'b0"
                                         for index in reversed(range(width))) + "}"
            inject = [f"{refs[index]}.notifier = ({refs[index]}.notifier !== 1'b1);" for index in checked]
            expected = value ^ sum(1 << index for index in complement)
            if width == 1 and found:
                qualifiers[row["register"]] = f"{'~' if complement else ''}{refs[0]}.Q"
        mask = sum(1 << index for index in checked)
        group = groups.setdefault(port, {"checks": [], "inject": [], "registers": 0, "flops": 0})
        text = (f'    wrong += check_register("{row["register"]}", phase, mode, {expression},\n'
                f"                            {width}'h{expected:x}, {width}'h{mask:x}")
        if stage:
            text = "    if (mode != UNKNOWN)\n    " + text.replace("\n", "\n    ")
        else:
            group["inject"] += [f"    {line}" for line in inject]
        group["checks"].append((row["register"], text))
        group["registers"] += 1
        group["flops"] += len(checked)
    if sorted(groups) != ["hresetn", "rst_n"]:
        fail(f"{table}: resets {sorted(groups)}, expected rst_n and hresetn")
    lines = [f"// Generated by scripts/reset_registers.py from {table} for {target}.",
             f"localparam int REGISTER_WIDTH = {widest};"]
    for port, group in sorted(groups.items()):
        # A qualified register may be unknown after a release while its qualifier is 0.
        checks = [f"{text},\n                            {qualifiers[qualified[name]]});" if name in qualified
                  else f"{text});" for name, text in group["checks"]]
        lines += [f"localparam int {port.upper()}_REGISTERS = {group['registers']};",
                  f"localparam int {port.upper()}_FLOPS = {group['flops']};",
                  "",
                  f"task automatic make_unknown_{port}();"] + group["inject"] + [
                  "endtask",
                  "",
                  f"function automatic int check_{port}(input string phase, input int mode);",
                  "    int wrong = 0;"] + checks + [
                  "    return wrong;",
                  "endfunction"]
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# COMMANDS
def build_table(args):
    design, shapes, resets, flat = elaborate(args.rtl, args.work)
    registers, problems = find_registers(design, shapes, resets)
    if problems:
        fail("; ".join(problems[:5]))
    flops, served = netlist_flops(args.netlist, args.spares)
    check_coverage([bit_name(register.name, register.width, index) for register in registers.values()
                    for index in register.flops], flops, args.netlist)
    for register in registers.values():
        if not register.has_reset():
            continue
        for index in sorted(register.flops):
            name = bit_name(register.name, register.width, index)
            mapped = map_bit(flops, served, name, register.value[index])
            if mapped is None:
                register.missing[index] = None
            else:
                register.netlist[index] = mapped
    unserved = sorted(set(served) - {bit_name(register.name, register.width, index)
                                     for register in registers.values() for index in register.netlist})
    if unserved:
        fail(f"{args.spares}: spares serve {unserved}, which are no reset register bits")
    explain(design, registers, flat, args.work)
    text = format_table(rows_of(registers, served), args.rtl, args.netlist)
    with open(args.out, "w") as handle:
        handle.write(text)
    reset = [register for register in registers.values() if register.has_reset()]
    print(f"{len(reset)} reset registers ({sum(len(r.flops) for r in reset)} flops), "
          f"{len(registers) - len(reset)} without reset, "
          f"{sum(len(r.missing) for r in reset)} reset flops not in the netlist, all explained: {args.out}")
    if args.check:
        committed = open(args.check).read() if os.path.isfile(args.check) else ""
        if committed != text:
            sys.stdout.writelines(list(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                            args.check, args.out))[:40])
            fail(f"{args.check} differs from the design, regenerate it with make reset-registers")
        print(f"{args.check} matches")


def check_rtl(args):
    design, shapes, resets, _ = elaborate(args.rtl, args.work)
    registers, problems = find_registers(design, shapes, resets)
    rows = read_table(args.table)
    enums = {name for name, (_, _, enum) in shapes.items() if enum}
    write_include(rows, args.table, f"the RTL in {args.rtl}", args.include, enums=enums,
                  qualified_path=args.qualified)
    fresh = {row["register"]: row for row in rows_of(registers)}
    table = {row["register"]: row for row in rows}
    differences = list(problems)
    for name in sorted(set(fresh) | set(table)):
        if name not in fresh or name not in table:
            differences.append(f"{name}: only in {'the RTL' if name in fresh else args.table}")
            continue
        columns = ["width", "flops", "reset", "value", "clock"]
        if fresh[name]["reset"] == "none":
            columns.append("reason")
        for column in columns:
            if fresh[name][column] != table[name][column]:
                differences.append(f"{name}: {column} {fresh[name][column]} in the RTL, "
                                   f"{table[name][column]} in the table")
    for line in differences[:20]:
        print(line)
    if differences:
        fail(f"{len(differences)} differences between the RTL in {args.rtl} and {args.table}")
    print(f"the RTL in {args.rtl} matches {args.table} ({len(fresh)} registers)")


def make_include(args):
    flops, served = netlist_flops(args.netlist, args.spares)
    write_include(read_table(args.table), args.table, args.netlist, args.out, flops, served,
                  qualified_path=args.qualified)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table")
    table.add_argument("--rtl", required=True)
    table.add_argument("--netlist", required=True)
    table.add_argument("--spares")
    table.add_argument("--work", required=True)
    table.add_argument("--out", required=True)
    table.add_argument("--check")
    rtl = commands.add_parser("rtl")
    rtl.add_argument("--rtl", required=True)
    rtl.add_argument("--table", required=True)
    rtl.add_argument("--work", required=True)
    rtl.add_argument("--include", required=True)
    rtl.add_argument("--qualified")
    include = commands.add_parser("include")
    include.add_argument("--table", required=True)
    include.add_argument("--netlist", required=True)
    include.add_argument("--spares")
    include.add_argument("--qualified")
    include.add_argument("--out", required=True)
    args = parser.parse_args()
    {"table": build_table, "rtl": check_rtl, "include": make_include}[args.command](args)


if __name__ == "__main__":
    main()
