#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan of the plan."""

import argparse
import math
import os
import re
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]

# PLAN
UTILIZATION = 0.62
ASPECT = 1.5
HALO = 40.0
CHANNEL = 50.0
ROW = 3.78
CAPTURE_ROWS = 2
SPARE_SHARE = 0.02
SPARE_REACH = 100.0
CHAINS = 16
FLUSH = 0.5
SIDES = {
    "west": r"llr_(valid|data|ready)\b",
    "east": r"msg_(valid|data|last|ready)\b",
    "north": r"(h(clk|resetn|sel|addr|trans|write|size|burst|prot|wdata|ready|readyout|resp|rdata)|irq)\b",
    "south": r"(clk|rst_n|test_mode|scan_en|scan_in|scan_out)\b",
}
PIN_LAYERS = {"Metal2", "Metal3", "Metal4"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SPARE_SET = {
    "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_2": 2, "sg13g2_mux2_1": 1,
    "sg13g2_xor2_1": 1, "sg13g2_a21oi_1": 1, "sg13g2_sdfrbp_1": 1,
}
SCAN_MASTERS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
CLOCK_THROUGH = re.compile(r"sg13g2_(buf|inv|s?lgcp)")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1


# READERS
def read_settings(folder):
    values = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".tcl"):
            continue
        with open(os.path.join(folder, name)) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
                if match:
                    values[match.group(1)] = match.group(2).strip("{}").strip()
    return values


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[macro.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "block": "CLASS BLOCK" in body, "pins": pins,
            }
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = open(path).read()
    design = {"path": path}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((int(x) / dbu, int(y) / dbu, (int(x) + int(count) * int(step)) / dbu))
    design["tracks"] = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, _, step, layer = match.groups()
        design["tracks"][(layer, axis)] = (int(start), int(step))
    parts = sections(text)

    design["components"] = {}
    for entry in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not match:
            if re.search(r"-\s+\S+\s+\S+", entry):
                name = entry.split()[1]
                design["components"][name] = {"master": entry.split()[2], "x": None}
            continue
        name, master, status, x, y, orient = match.groups()
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        design["components"][name] = {
            "master": master, "status": status, "x": int(x) / dbu, "y": int(y) / dbu, "orient": orient,
            "halo": [int(v) / dbu for v in halo.groups()] if halo else None,
        }

    design["pins"] = {}
    for entry in parts.get("PINS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        direction = re.search(r"DIRECTION\s+(\w+)", entry)
        layers = re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][name] = {
            "net": match.group(2), "direction": direction.group(1) if direction else "INOUT",
            "special": "+ SPECIAL" in entry,
            "shapes": [(layer, [int(v) / dbu for v in box]) for layer, *box in layers],
            "at": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
        }

    design["blockages"] = []
    for entry in parts.get("BLOCKAGES", "").split(";"):
        match = re.search(r"-\s+PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match and "SOFT" not in match.group(1) and "PARTIAL" not in match.group(1):
            design["blockages"].append([int(v) / dbu for v in match.groups()[1:]])

    design["nets"] = {}
    for entry in parts.get("NETS", "").split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][match.group(1)] = connections
        design.setdefault("routed_layers", set()).update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))

    design["stripes"] = []
    for entry in parts.get("SPECIALNETS", "").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        for wire in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\w+\s+)?\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry):
            layer, width, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            design["stripes"].append((match.group(1), layer, int(width) / dbu, int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu))
    return design


# GEOMETRY
def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def covers(boxes, target):
    """True when the union of boxes covers the target box, checked on a 1 um raster."""
    xs = numpy.arange(target[0] + 0.5, target[2], 1.0)
    ys = numpy.arange(target[1] + 0.5, target[3], 1.0)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    covered = numpy.zeros(grid_x.shape, dtype=bool)
    for box in boxes:
        covered |= (grid_x >= box[0]) & (grid_x <= box[2]) & (grid_y >= box[1]) & (grid_y <= box[3])
    return bool(covered.all())


def order_by_index(names):
    numbers = {name: re.findall(r"\d+", name) for name in names}
    first = names[0]
    for position in range(len(numbers[first])):
        if any(len(numbers[n]) <= position or numbers[n][position] != numbers[first][position] for n in names):
            return sorted(names, key=lambda n: int(numbers[n][position]))
    return names


# CHECKS
def check_settings(report, settings):
    def number(name):
        return float(settings[name]) if name in settings else float("nan")

    report.item("settings:utilization", math.isclose(number("core_utilization"), UTILIZATION), settings.get("core_utilization", "missing"))
    report.item("settings:aspect", math.isclose(number("core_aspect"), ASPECT), settings.get("core_aspect", "missing"))
    report.item("settings:halo", number("macro_halo") >= HALO, settings.get("macro_halo", "missing"))
    report.item("settings:channels", number("channel_min") >= CHANNEL and number("column_channel") >= CHANNEL,
                f"{settings.get('channel_min')} {settings.get('column_channel')}")
    report.item("settings:signal_layers", settings.get("signal_layers") == "Metal1-Metal5", settings.get("signal_layers", "missing"))
    pin_layers = set(settings.get("pin_hor_layers", "").split()) | set(settings.get("pin_ver_layers", "").split())
    report.item("settings:pin_layers", bool(pin_layers) and pin_layers <= PIN_LAYERS, " ".join(sorted(pin_layers)))
    report.item("settings:spares", math.isclose(number("spare_share"), SPARE_SHARE) and number("spare_reach") <= SPARE_REACH,
                f"{settings.get('spare_share')} {settings.get('spare_reach')}")
    report.item("settings:chains", number("core_chains") == CHAINS - 1 and number("fabric_chain") == CHAINS - 1,
                f"{settings.get('core_chains')} {settings.get('fabric_chain')}")


def roles(design, masters, settings):
    found = {}
    banks, buffers, reencoders = [], [], []
    for name, component in design["components"].items():
        if not masters.get(component["master"], {}).get("block"):
            continue
        if re.search(settings["bank_pattern"], component["master"]):
            banks.append(name)
        elif re.search(settings["buffer_pattern"], component["master"]) and re.search(settings["frame_buffer_names"], name):
            buffers.append(name)
        elif re.search(settings["buffer_pattern"], component["master"]) and re.search(settings["reencoder_names"], name):
            reencoders.append(name)
    if len(banks) != 8 or len(buffers) != 2 or len(reencoders) != 2:
        return None
    for index, name in enumerate(order_by_index(banks)):
        found[f"S{index}"] = name
    for index, name in enumerate(order_by_index(buffers)):
        found[f"FB{index}"] = name
    for index, name in enumerate(order_by_index(reencoders)):
        found[f"RE{index}"] = name
    return found


def check_macros(report, design, masters, settings, core):
    role = roles(design, masters, settings)
    report.item("macros:found", role is not None, "8 banks, 2 frame buffers, 2 re-encoder SRAMs")
    if role is None:
        return None, {}
    boxes = {key: box_of(design["components"][name], masters) for key, name in role.items()}
    orient = {key: design["components"][name]["orient"] for key, name in role.items()}
    llx, lly, urx, ury = core

    def flush(value, edge):
        return abs(value - edge) <= FLUSH

    expected = {
        "S0": ("N", lambda b: flush(b[3], ury) and flush(b[0], llx)),
        "S1": ("N", lambda b: flush(b[3], ury)),
        "S2": ("N", lambda b: flush(b[3], ury) and flush(b[2], urx)),
        "S3": ("FS", lambda b: flush(b[1], lly) and flush(b[0], llx)),
        "S4": ("FS", lambda b: flush(b[1], lly)),
        "S5": ("FS", lambda b: flush(b[1], lly) and flush(b[2], urx)),
        "S6": ("W", lambda b: flush(b[0], llx)),
        "S7": ("E", lambda b: flush(b[2], urx)),
        "FB0": (None, lambda b: b[0] < llx + 0.2 * (urx - llx)),
        "FB1": (None, lambda b: b[0] < llx + 0.2 * (urx - llx)),
        "RE0": (None, lambda b: b[2] > urx - 0.2 * (urx - llx)),
        "RE1": (None, lambda b: b[2] > urx - 0.2 * (urx - llx)),
    }
    for key, (orientation, place) in expected.items():
        good = (orientation is None or orient[key] == orientation) and place(boxes[key])
        report.item(f"macros:{key}", good, f"{role[key]} {orient[key]} at {boxes[key][0]:.2f} {boxes[key][1]:.2f}")
    report.item("macros:north_order", boxes["S0"][0] < boxes["S1"][0] < boxes["S2"][0])
    report.item("macros:south_order", boxes["S3"][0] < boxes["S4"][0] < boxes["S5"][0])
    report.item("macros:frame_buffers_face", orient["FB0"] == "FS" and orient["FB1"] == "N" and boxes["FB0"][3] < boxes["FB1"][1],
                "FB0 pins up below FB1 pins down")
    report.item("macros:reencoder_face", orient["RE0"] == "FS" and orient["RE1"] == "N" and boxes["RE0"][3] < boxes["RE1"][1],
                "RE0 pins up below RE1 pins down")
    overlaps = [(a, b) for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b])]
    report.item("macros:no_overlap", not overlaps, str(overlaps[:3]))
    return role, boxes


def check_keepouts(report, design, masters, boxes):
    pairs = [("S0", "S1"), ("S1", "S2"), ("S3", "S4"), ("S4", "S5"), ("S6", "FB0"), ("RE1", "S7")]
    capture_gaps = [("S3", "S6"), ("FB1", "S0"), ("S5", "RE0"), ("S7", "S2")]
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and not master["block"] and component["x"] is not None:
            cells.append((name, [component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"]]))
    cell_boxes = numpy.array([box for _, box in cells]) if cells else numpy.zeros((0, 4))

    def inside(region):
        hits = ((numpy.minimum(cell_boxes[:, 2], region[2]) - numpy.maximum(cell_boxes[:, 0], region[0]) > 1e-6)
                & (numpy.minimum(cell_boxes[:, 3], region[3]) - numpy.maximum(cell_boxes[:, 1], region[1]) > 1e-6))
        return [cells[i][0] for i in numpy.nonzero(hits)[0]]

    for a, b in pairs:
        box_a, box_b = boxes[a], boxes[b]
        if box_a[2] <= box_b[0] or box_b[2] <= box_a[0]:
            left, right = (box_a, box_b) if box_a[2] <= box_b[0] else (box_b, box_a)
            gap = [left[2], max(left[1], right[1]), right[0], min(left[3], right[3])]
            width = right[0] - left[2]
        else:
            low, high = (box_a, box_b) if box_a[3] <= box_b[1] else (box_b, box_a)
            gap = [max(low[0], high[0]), low[3], min(low[2], high[2]), high[1]]
            width = high[1] - low[3]
        report.item(f"channels:{a}-{b}:width", width >= CHANNEL - 1e-6, f"{width:.2f} um")
        report.item(f"channels:{a}-{b}:blockage", covers(design["blockages"], gap), f"{gap}")
        intruders = inside(gap)
        report.item(f"channels:{a}-{b}:empty", not intruders, f"{len(intruders)} cells, e.g. {intruders[:2]}")

    # Column gaps in front of a pin edge keep rows for the read data flops.
    for a, b in capture_gaps:
        low, high = (boxes[a], boxes[b]) if boxes[a][3] <= boxes[b][1] else (boxes[b], boxes[a])
        bottom, top = low[3] + HALO, high[1] - HALO
        left, right = max(low[0], high[0]), min(low[2], high[2])
        rows = [row for row in design["rows"] if bottom - 1e-6 <= row[1] and row[1] + ROW <= top + 1e-6
                and row[0] < right and row[2] > left]
        report.item(f"channels:{a}-{b}:capture_rows", len({row[1] for row in rows}) >= CAPTURE_ROWS,
                    f"{len({row[1] for row in rows})} rows between the halos")

    for name, component in design["components"].items():
        if not masters.get(component["master"], {}).get("block"):
            continue
        halo = component.get("halo")
        report.item(f"halos:{name}:declared", halo is not None and min(halo) >= HALO - 1e-6, str(halo))
        box = box_of(component, masters)
        ring = [box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO]
        intruders = inside(ring)
        report.item(f"halos:{name}:empty", not intruders, f"{len(intruders)} cells, e.g. {intruders[:2]}")


def check_pins(report, design, boxes, core):
    die = design["die"]
    wrong_side, wrong_layer, off_track, missing = [], [], [], []
    positions = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        base = name.split("[")[0].replace("\\", "")
        side = next((s for s, pattern in SIDES.items() if re.fullmatch(pattern, base)), None)
        if side is None or not pin["shapes"] or pin["at"] is None:
            missing.append(name)
            continue
        layer = pin["shapes"][0][0]
        x, y = pin["at"]
        positions[name] = (side, x, y)
        shape = pin["shapes"][0][1]
        edges = {"west": x + shape[0] <= die[0] + 1e-3, "east": x + shape[2] >= die[2] - 1e-3,
                 "south": y + shape[1] <= die[1] + 1e-3, "north": y + shape[3] >= die[3] - 1e-3}
        actual = next((edge for edge, touches in edges.items() if touches), None)
        if actual != side:
            wrong_side.append(f"{name} {actual}")
        if layer not in PIN_LAYERS:
            wrong_layer.append(f"{name} {layer}")
        axis, value = ("X", x) if side in ("north", "south") else ("Y", y)
        start, step = design["tracks"].get((layer, axis), (0, 1))
        if abs(((round(value * design["dbu"]) - start) % step)) > 0:
            off_track.append(name)
    report.item("pins:known", not missing, f"{missing[:4]}")
    report.item("pins:sides", not wrong_side, f"{wrong_side[:4]}")
    report.item("pins:layers", not wrong_layer, f"{wrong_layer[:4]}")
    report.item("pins:tracks", not off_track, f"{off_track[:4]}")
    if boxes:
        llr = [y for n, (s, x, y) in positions.items() if s == "west"]
        message = [y for n, (s, x, y) in positions.items() if s == "east"]
        report.item("pins:llr_between_frame_buffers", bool(llr) and boxes["FB0"][3] < min(llr) and max(llr) < boxes["FB1"][1],
                    f"{min(llr, default=0):.1f}-{max(llr, default=0):.1f}")
        report.item("pins:message_between_reencoder", bool(message) and boxes["RE0"][3] < min(message) and max(message) < boxes["RE1"][1],
                    f"{min(message, default=0):.1f}-{max(message, default=0):.1f}")


def check_routing(report, design):
    layers = design.get("routed_layers", set()) - {"NEW", "ROUTED"}
    report.item("routing:signal_layers", layers <= SIGNAL_LAYERS, " ".join(sorted(layers)) or "unrouted")


def check_grid(report, design, boxes):
    top = [s for s in design["stripes"] if s[1] == "TopMetal2"]
    faults = []
    for i, a in enumerate(top):
        for b in top[i + 1:]:
            if max(a[2], b[2]) <= 5.0:
                continue
            horizontal_a, horizontal_b = a[4] == a[6], b[4] == b[6]
            if horizontal_a != horizontal_b:
                continue
            if horizontal_a:
                run = min(max(a[3], a[5]), max(b[3], b[5])) - max(min(a[3], a[5]), min(b[3], b[5]))
                space = abs(a[4] - b[4]) - (a[2] + b[2]) / 2
            else:
                run = min(max(a[4], a[6]), max(b[4], b[6])) - max(min(a[4], a[6]), min(b[4], b[6]))
                space = abs(a[3] - b[3]) - (a[2] + b[2]) / 2
            if run > 50.0 and space < 5.0:
                faults.append((a[0], b[0], round(space, 2)))
    report.item("grid:topmetal2_wide_spacing", not faults, f"{len(faults)} pairs, e.g. {faults[:2]}")
    supply_pins = {n: p for n, p in design["pins"].items() if p["special"]}
    for net in ("VDD", "VSS"):
        layers = {layer for p in supply_pins.values() if p["net"] == net for layer, _ in p["shapes"]}
        report.item(f"grid:{net}_pins", layers == {"TopMetal2"}, " ".join(sorted(layers)) or "none")
    for key, box in boxes.items():
        if key in ("S6", "S7"):
            continue
        crossing = {net for net, layer, width, x0, y0, x1, y1 in design["stripes"]
                    if layer == "Metal5" and y0 == y1 and box[1] < y0 < box[3] and min(x0, x1) < box[2] and max(x0, x1) > box[0]}
        report.item(f"grid:{key}_metal5", crossing >= {"VDD", "VSS"}, " ".join(sorted(crossing)) or "none")


def cell_area(design, masters, predicate=lambda name, component: True):
    total = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and not master["block"] and not re.match(r"sg13g2_(fill|decap)", component["master"]) and predicate(name, component):
            total += master["width"] * master["height"]
    return total


def check_utilization(report, design, start, masters, core, settings):
    width, height = core[2] - core[0], core[3] - core[1]
    report.item("outline:aspect", width > height and abs(width / height - ASPECT) < 0.01, f"{width:.2f} x {height:.2f} um")
    spare = cell_area(design, masters, lambda n, c: n.startswith("spare_"))
    cells = cell_area(start, masters)
    sram = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
               for c in design["components"].values() if masters.get(c["master"], {}).get("block"))
    utilization = (cells + spare + sram) / (width * height)
    report.item("outline:starting_utilization", abs(utilization - UTILIZATION) <= 0.01,
                f"{100 * utilization:.1f}% (cells {cells:.0f}, spares {spare:.0f}, SRAM {sram:.0f} um2)")


def check_spares(report, design, masters):
    sets = {}
    for name, component in design["components"].items():
        match = re.match(r"spare_(\d+)_", name)
        if match and component["x"] is not None:
            sets.setdefault(int(match.group(1)), []).append(component)
    report.item("spares:present", bool(sets), f"{len(sets)} sets")
    if not sets:
        return
    incomplete = []
    for index, members in sets.items():
        count = {}
        for member in members:
            count[member["master"]] = count.get(member["master"], 0) + 1
        if any(count.get(master, 0) < number for master, number in SPARE_SET.items()):
            incomplete.append(index)
    report.item("spares:sets_complete", not incomplete, f"{incomplete[:5]}")

    spare = cell_area(design, masters, lambda n, c: n.startswith("spare_"))
    logic = cell_area(design, masters, lambda n, c: not n.startswith("spare_"))
    share = spare / logic if logic else 0.0
    report.item("spares:share", SPARE_SHARE <= share <= 1.5 * SPARE_SHARE, f"{100 * share:.2f}% of {logic:.0f} um2")

    centres = numpy.array([
        [numpy.mean([m["x"] + masters[m["master"]]["width"] / 2 for m in members]),
         numpy.mean([m["y"] + masters[m["master"]]["height"] / 2 for m in members])]
        for members in sets.values()])
    points = []
    for x0, y0, x1 in design["rows"]:
        xs = numpy.append(numpy.arange(x0, x1, 5.0), x1)
        for y in (y0, y0 + 3.78):
            points.append(numpy.column_stack([xs, numpy.full(xs.shape, y)]))
    points = numpy.concatenate(points)
    for box in design["blockages"]:
        points = points[~((points[:, 0] >= box[0]) & (points[:, 0] <= box[2]) & (points[:, 1] >= box[1]) & (points[:, 1] <= box[3]))]
    worst = 0.0
    where = None
    for chunk in range(0, len(points), 20000):
        part = points[chunk:chunk + 20000]
        nearest = numpy.sqrt(((part[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        if nearest.max() > worst:
            worst = float(nearest.max())
            where = part[int(nearest.argmax())]
    report.item("spares:reach", worst <= SPARE_REACH, f"farthest row point {worst:.1f} um from a set, at {where}")


def check_scan(report, design, masters, settings):
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net

    def master_of(component):
        return design["components"].get(component, {}).get("master", "")

    def direction(component, pin):
        return masters.get(master_of(component), {}).get("pins", {}).get(pin, "INOUT")

    def driver(net):
        for component, pin in nets.get(net, []):
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif direction(component, pin) == "OUTPUT":
                return (component, pin)
        return None

    roots = {}

    def clock_root(net, depth=0):
        if net in roots:
            return roots[net]
        found = driver(net)
        root = None
        if found and found[0] == "PIN":
            root = found[1]
        elif found and depth < 64 and CLOCK_THROUGH.match(master_of(found[0])):
            for pin in ("A", "CLK"):
                if (found[0], pin) in pin_net:
                    root = clock_root(pin_net[(found[0], pin)], depth + 1)
                    break
        roots[net] = root
        return root

    def forward(net):
        """Scan inputs and output ports reached from a net through buffers."""
        reached, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in nets.get(current, []):
                if component == "PIN":
                    if pin.replace("\\", "").startswith("scan_out["):
                        reached.append(("PIN", pin))
                elif pin == "SCD" and master_of(component) in SCAN_MASTERS:
                    reached.append((component, pin))
                elif PASS_THROUGH.match(master_of(component)) and direction(component, pin) == "INPUT":
                    for out in ("X", "Y"):
                        if (component, out) in pin_net:
                            queue.append(pin_net[(component, out)])
        return reached

    def first_stage(component, domain):
        if re.search(settings.get("synchronizer_names", "(?i)sync"), component):
            return True
        data = pin_net.get((component, "D"))
        found = driver(data) if data else None
        while found and found[0] != "PIN" and PASS_THROUGH.match(master_of(found[0])):
            source = pin_net.get((found[0], "A"))
            found = driver(source) if source else None
        if found is None or found[0] == "PIN":
            return found is None
        if master_of(found[0]).startswith("sg13g2_tie"):
            return True
        clock = pin_net.get((found[0], "CLK"))
        return clock is not None and clock_root(clock) != domain

    flops = {name for name, c in design["components"].items() if c["master"] in SCAN_MASTERS}
    stitched = set()
    chain_count = 0
    for index in range(CHAINS):
        name = f"scan_in[{index}]"
        port = next((p for n, p in design["pins"].items() if n.replace("\\", "") == name), None)
        if port is None:
            report.item(f"scan:chain{index}", False, "no scan_in port")
            continue
        domain_expected = "hclk" if index == CHAINS - 1 else "clk"
        net, members, problem, end_port = port["net"], [], None, None
        while problem is None:
            reached = forward(net)
            if len(reached) != 1:
                problem = f"{len(reached)} scan loads after {members[-1] if members else name}"
                break
            component, pin = reached[0]
            if component == "PIN":
                end_port = pin
                break
            if component in stitched or component in members:
                problem = f"{component} twice"
                break
            members.append(component)
            net = pin_net.get((component, "Q"))
            if net is None:
                problem = f"{component} has no Q net"
        domains = {clock_root(pin_net.get((m, "CLK"), "")) for m in members}
        if problem is None and end_port and end_port.replace("\\", "") != f"scan_out[{index}]":
            problem = f"ends on {end_port}"
        if problem is None and domains != {domain_expected}:
            problem = f"clocks {sorted(map(str, domains))}"
        if problem is None and members and first_stage(members[-1], domain_expected):
            problem = f"ends on synchronizer stage {members[-1]}"
        report.item(f"scan:chain{index}", problem is None and bool(members),
                    problem or f"{len(members)} flops on {domain_expected}")
        stitched.update(members)
        chain_count += 1
    loose = flops - stitched
    report.item("scan:all_flops_stitched", not loose, f"{len(loose)} left, e.g. {sorted(loose)[:2]}")

    enable = design["pins"].get("scan_en", {}).get("net")
    loads = [c for c, p in nets.get(enable, []) if c != "PIN"]
    report.item("scan:scan_en_tree", 0 < len(loads) <= 16, f"{len(loads)} loads on the port net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", default=os.path.join(ROOT, "build/rmdec/place/place.def"))
    parser.add_argument("--start", default=os.path.join(ROOT, "build/rmdec/scan_swap/scan_swap.def"),
                        help="DEF after the scan swap, before placement and repair")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings"))
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        masters = read_lefs(LEFS)
        design = read_def(arguments.placed)
        start = read_def(arguments.start)
    except (OSError, AttributeError, KeyError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    die = design["die"]
    margin_x, margin_y = float(settings["die_margin_x"]), float(settings["die_margin_y"])
    core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y]

    check_settings(report, settings)
    check_utilization(report, design, start, masters, core, settings)
    role, boxes = check_macros(report, design, masters, settings, core)
    if boxes:
        check_keepouts(report, design, masters, boxes)
    check_pins(report, design, boxes, core)
    check_routing(report, design)
    check_grid(report, design, boxes)
    check_spares(report, design, masters)
    check_scan(report, design, masters, settings)

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
