#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# Legend order, colour and the top-level instance prefixes of each unit.
UNITS = [
    ("u_ingest", "u_ingest", 0x1f77b4, ["u_ingest"]),
    ("u_sequencer", "u_sequencer", 0x17becf, ["u_sequencer"]),
    ("u_stage_mem", "u_stage_mem", 0x9467bd, ["u_stage_mem"]),
    ("u_lanes", "u_lanes", 0x2ca02c, ["u_lanes"]),
    ("engine_0", "g_engine[0]", 0xff7f0e, ["g_engine[0]"]),
    ("engine_1", "g_engine[1]", 0xd62728, ["g_engine[1]"]),
    ("engine_2", "g_engine[2]", 0x8c564b, ["g_engine[2]"]),
    ("engine_3", "g_engine[3]", 0xbc5a00, ["g_engine[3]"]),
    ("u_leaf_direct", "u_leaf_direct", 0xe377c2, ["u_leaf_direct"]),
    ("u_pruner", "u_pruner", 0xbcbd22, ["u_pruner"]),
    ("u_reencoder", "u_reencoder", 0x7f7fff, ["u_reencoder"]),
    ("u_message", "u_message", 0x00a087, ["u_message"]),
    ("control", "u_ahb_regs, u_cdc", 0xf0c000, ["u_ahb_regs", "u_cdc", "u_core_reset_sync"]),
    ("other", "other logic", 0x606060, []),
    ("spares", "spare cells", 0x000000, []),
    ("clock", "clock tree", 0xff00ff, []),
    ("repair", "repair and port buffers", 0x9ecae1, []),
    ("ties", "tie cells", 0xc7c7c7, []),
]
SRAM_COLOUR = 0xe8e8e8
PREFIX_UNIT = {prefix: key for key, _, _, prefixes in UNITS for prefix in prefixes}
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|hold|load_slew|max_cap|input|output)[0-9]+$")
SKIPPED_MASTER = re.compile(r"^sg13g2_(fill|decap|antennanp)")

# SRAM NAMES
# Each memory is named after its wrapper instance, so a new or moved memory stops the picture.
SRAM_NAMES = [
    (re.compile(r"^u_stage_mem\.u_s([0-9])\.u_macro$"), "S{}", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
    (re.compile(r"^u_ingest\.u_fb([01])\.u_macro$"), "FB{}", "RM_IHPSG13_1P_256x32_c2_bm_bist"),
    (re.compile(r"^u_reencoder\.u_re([01])\.u_macro$"), "RE{}", "RM_IHPSG13_1P_256x32_c2_bm_bist"),
]

# PORT GROUPS
PORT_GROUPS = [
    ("LLR", re.compile(r"^llr_")),
    ("message", re.compile(r"^msg_")),
    ("AHB", re.compile(r"^(h[a-z]+|irq)")),
    ("clock, reset, test", re.compile(r"^(clk|rst_n|test_mode|scan_)")),
]


def read_lefs(paths):
    sizes = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, directions


def read_def(path):
    components = {}
    nets = []
    pins = {}
    die = None
    scale = 1000
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
                elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                    current = None
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    current = [words[1].replace("\\", ""), words[2], None]
                    components[current[0]] = current
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    current[2] = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            elif section == "PINS":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    pins[current] = (int(words[at + 2]), int(words[at + 3]))
            elif section == "NETS":
                if words[0] == "-":
                    current = [words[1], [], False, True]
                    nets.append(current)
                    words = words[2:]
                if not current[3]:
                    continue
                position = 0
                while position < len(words):
                    word = words[position]
                    if word in ("+", ";"):
                        current[3] = False
                        if "CLOCK" in words[position:position + 3]:
                            current[2] = True
                        break
                    if word == "(":
                        current[1].append((words[position + 1].replace("\\", ""), words[position + 2]))
                        position += 4
                    else:
                        position += 1
    if die is None:
        sys.exit("unit_picture: no DIEAREA in the DEF")
    return components, nets, pins, die, scale


def classify(name, master):
    if master.startswith("RM_IHPSG13_"):
        return "sram"
    if name.startswith("FILLER") or SKIPPED_MASTER.match(master):
        return None
    if name.startswith("spare_"):
        return "spares"
    if master.startswith("sg13g2_tie"):
        return "ties"
    if name.startswith("clkbuf_"):
        return "clock"
    if REPAIR_NAME.match(name):
        return "repair"
    if "." in name:
        prefix = name.split(".", 1)[0]
        if prefix.startswith("g_engine["):
            return "engine_" + prefix[len("g_engine["):-1]
        if prefix in PREFIX_UNIT:
            return PREFIX_UNIT[prefix]
        sys.exit(f"unit_picture: no unit for instance prefix {prefix}")
    if "$" in name:
        return "other"
    return "logic"


def attribute(components, classes, nets, directions):
    # Logic with generated names belongs to the unit whose cells it drives, found by passing
    # labels back from the named cells; what drives only ports takes the unit of its inputs.
    # Repair buffers pass labels on but keep their own colour. Clock nets and nets with more
    # than 64 pins (resets, scan enable) carry no unit. Logic between tie cells and ports, or
    # top-level registers, is drawn as other logic.
    labels = {name: unit for name, unit in classes.items() if unit not in ("logic", "repair", "sram", "ties", "spares", "clock", None)}
    sinks = collections.defaultdict(list)
    sources = collections.defaultdict(list)
    for _, connections, is_clock, _ in nets:
        if is_clock or len(connections) > 64:
            continue
        drivers = []
        loads = []
        for cell, pin in connections:
            if cell == "PIN" or cell not in components:
                continue
            direction = directions.get(components[cell][1], {}).get(pin)
            if direction == "OUTPUT":
                drivers.append(cell)
            elif direction == "INPUT":
                loads.append(cell)
        for driver in drivers:
            sinks[driver].extend(loads)
            for load in loads:
                sources[load].append(driver)

    open_cells = [name for name, unit in classes.items() if unit in ("logic", "repair")]
    for neighbours in (sinks, sources):
        changed = True
        while changed:
            changed = False
            for name in open_cells:
                if name in labels:
                    continue
                votes = collections.Counter(labels[other] for other in neighbours[name] if other in labels)
                if votes:
                    labels[name] = votes.most_common(1)[0][0]
                    changed = True
    return labels


def label(shapes, string, x, y, height, halign, valign, dbu):
    text = db.Text(string, db.Trans(db.Point(x, y)))
    text.size = round(height / dbu)
    text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}[halign]
    text.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter, "top": db.VAlign.VAlignTop}[valign]
    shapes.insert(text)


def footprint(component, sizes, scale):
    name, master, placement = component
    width, height = sizes[master]
    x, y, orientation = placement
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return db.Box(x, y, x + round(width * scale), y + round(height * scale))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes, directions = read_lefs(args.lef)
    components, nets, pins, die, scale = read_def(args.def_file)

    # CLASSES
    classes = {}
    for name, (_, master, placement) in components.items():
        if master not in sizes:
            sys.exit(f"unit_picture: no LEF size for {master}")
        if placement is None:
            sys.exit(f"unit_picture: {name} is not placed")
        classes[name] = classify(name, master)
    labels = attribute(components, classes, nets, directions)

    srams = []
    for name, unit in classes.items():
        if unit != "sram":
            continue
        master = components[name][1]
        for pattern, short_name, expected in SRAM_NAMES:
            match = pattern.match(name)
            if match:
                if master != expected:
                    sys.exit(f"unit_picture: {name} is a {master}, not a {expected}")
                srams.append((short_name.format(match.group(1)), name))
                break
        else:
            sys.exit(f"unit_picture: no name for the SRAM {name}")

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("units")
    layers = {}
    for index, (key, _, _, _) in enumerate(UNITS):
        layers[key] = layout.layer(index + 1, 0)
    sram_layer = layout.layer(100, 0)
    frame_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    counts = collections.Counter()
    for name, unit in classes.items():
        if unit in (None, "sram"):
            continue
        drawn = unit
        if unit == "logic":
            drawn = labels.get(name, "other")
        counts[drawn] += 1
        top.shapes(layers[drawn]).insert(footprint(components[name], sizes, scale))

    die_box = db.Box(*die)
    top.shapes(frame_layer).insert(db.Path([db.Point(die_box.left, die_box.bottom), db.Point(die_box.left, die_box.top),
                                            db.Point(die_box.right, die_box.top), db.Point(die_box.right, die_box.bottom),
                                            db.Point(die_box.left, die_box.bottom)], 4 * scale))
    for name_text, name in srams:
        box = footprint(components[name], sizes, scale)
        top.shapes(sram_layer).insert(box)
        label(top.shapes(text_layer), name_text, box.center().x, box.center().y, 60, "center", "center", layout.dbu)

    # Port groups are marked where their pins lie and named outside the die edge.
    for group, pattern in PORT_GROUPS:
        points = [location for name, location in pins.items() if pattern.match(name)]
        if not points:
            sys.exit(f"unit_picture: no pins for the {group} port")
        for x, y in points:
            top.shapes(frame_layer).insert(db.Box(x - 6 * scale, y - 6 * scale, x + 6 * scale, y + 6 * scale))
        x = sum(point[0] for point in points) // len(points)
        y = sum(point[1] for point in points) // len(points)
        offset = 40 * scale
        if x <= die_box.left + offset:
            anchor, halign, valign = (die_box.left - offset, y), "right", "center"
        elif x >= die_box.right - offset:
            anchor, halign, valign = (die_box.right + offset, y), "left", "center"
        elif y >= die_box.top - offset:
            anchor, halign, valign = (x, die_box.top + offset), "center", "bottom"
        else:
            anchor, halign, valign = (x, die_box.bottom - offset), "center", "top"
        label(top.shapes(text_layer), group, *anchor, 50, halign, valign, layout.dbu)

    # LEGEND
    legend_left = die_box.right + 400 * scale
    entries = [(layers[key], f"{title} ({counts[key]:,} cells)") for key, title, _, _ in UNITS if counts[key]]
    entries.append((sram_layer, "SRAM"))
    pitch = die_box.height() // len(entries)
    for row, (layer, title) in enumerate(entries):
        y = die_box.top - row * pitch
        top.shapes(layer).insert(db.Box(legend_left, y - 70 * scale, legend_left + 100 * scale, y))
        label(top.shapes(text_layer), title, legend_left + 140 * scale, y - 35 * scale, 50, "left", "center", layout.dbu)

    # DRAW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.select_cell(view.active_cellview().layout().cell("units").cell_index(), index)
    for key, _, colour, _ in UNITS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    for layer, fill, frame, dither in ((sram_layer, SRAM_COLOUR, 0x404040, 0), (frame_layer, 0x000000, 0x000000, 0),
                                       (text_layer, 0x000000, 0x000000, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    target = db.Box(die_box.left - 380 * scale, die_box.bottom - 140 * scale,
                    legend_left + 1700 * scale, die_box.top + 140 * scale)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, db.DBox(target) * layout.dbu, False)
    for key, title, _, _ in UNITS:
        if counts[key]:
            print(f"unit_picture: {title:28s} {counts[key]:7d} cells")
    print(f"unit_picture: wrote {args.out} ({args.width} x {height} px)")


if __name__ == "__main__":
    main()
