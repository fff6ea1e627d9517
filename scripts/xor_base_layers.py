"""XOR of the base layers of two GDS files, flattened from one top cell."""

import argparse
import itertools
import os
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# LAYER LISTS
# Names and purposes as the kit's layer table spells them. Every purpose that the table
# gives a compared name is compared, and a layer in neither list stops the check.
ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
           "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Metal fill is skipped with the wires, since it follows the routing that revision B changes.
# Front-end fill is compared under its layer's name (Activ.filler, GatPoly.filler), because
# revision B takes revision A's front-end fill unchanged.
ROUTING_PURPOSES = ["drawing", "pin", "text", "filler"]

FRONT_END = ["Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "isoNWell", "nBuLay", "PWell",
             "nSD", "pSD", "SalBlock", "ThickGateOx", "Cont"]
BACK_END = ["MIM", "Vmim", "ThinFilmRes", "Passiv", "dfpad", "NoMetFiller"]
MARKERS = ["prBoundary", "DigiBnd", "DigiSub", "SRAM", "Recog", "RES", "TRANS", "IND", "NoRCX",
           "HeatTrans", "HeatRes", "EdgeSeal", "NoDRC", "TEXT"]

# The SRAMs mark their metal resistors on the metal layers, and these markers belong
# to the macro, so they are compared rather than skipped.
ROUTING_MARKERS = ["res"]

MAX_THREADS = 4


class CheckError(Exception):
    pass


def kit_table(tech_file):
    """Layer name and purpose to (layer, datatype), from the layer properties file of the technology."""
    if not os.path.isfile(tech_file):
        raise CheckError(f"no technology file {tech_file}")
    tech = ElementTree.parse(tech_file).getroot()
    properties_name = tech.findtext("layer-properties_file")
    if not properties_name:
        raise CheckError(f"{tech_file} names no layer properties file")
    properties_file = os.path.join(os.path.dirname(tech_file), properties_name)
    if not os.path.isfile(properties_file):
        raise CheckError(f"no layer properties file {properties_file}")

    table = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "." not in name:
            continue
        layer, _, datatype = source.partition("@")[0].strip().partition("/")
        if not (layer.isdigit() and datatype.isdigit()):
            continue
        table[tuple(name.rsplit(".", 1))] = (int(layer), int(datatype))
    if not table:
        raise CheckError(f"no layers read from {properties_file}")
    return table, properties_file


def layer_lists(table):
    names = {name for name, _ in table}
    missing = [name for name in ROUTING + FRONT_END + BACK_END + MARKERS if name not in names]
    if missing:
        raise CheckError("the kit's layer table has no " + ", ".join(missing))

    compared_names = FRONT_END + BACK_END + MARKERS
    compared = {key: number for key, number in table.items()
                if key[0] in compared_names or (key[0] in ROUTING and key[1] in ROUTING_MARKERS)}
    skipped = {key: number for key, number in table.items() if key[0] in ROUTING and key[1] in ROUTING_PURPOSES}
    return compared, skipped


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"no GDS file {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    return layout, top


def flat_counts(layout, top):
    """Flattened shape and text counts under the top cell, by (layer, datatype)."""
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        cell = layout.cell(index)
        for child in cell.each_child_cell():
            placements.setdefault(child, 0)
        for instance in cell.each_inst():
            placements[instance.cell_index] += count * instance.size()

    shapes, texts = {}, {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype) if info.layer >= 0 else (-1, -1, info.name)
        total, text_total = 0, 0
        for index, count in placements.items():
            container = layout.cell(index).shapes(layer_index)
            if container.is_empty():
                continue
            cell_texts = sum(1 for _ in container.each(db.Shapes.STexts))
            total += count * (container.size() - cell_texts)
            text_total += count * cell_texts
        if total or text_total:
            shapes[key], texts[key] = total, text_total
    return shapes, texts


def xor_layer(store, sides, number):
    """Flattened XOR count of the polygons and of the text positions on one layer."""
    regions, markers = [], []
    for layout, top in sides:
        layer_index = layout.find_layer(*number)
        if layer_index is None:
            regions.append(db.Region())
            markers.append(db.Region())
            continue
        regions.append(db.Region(top.begin_shapes_rec(layer_index), store))
        # Texts are compared by position only, as 2 dbu squares.
        markers.append(db.Texts(top.begin_shapes_rec(layer_index), store).polygons(1))
    shape_xor = regions[0] ^ regions[1]
    text_xor = markers[0] ^ markers[1]
    where = [shape.bbox() for shape in itertools.islice(itertools.chain(shape_xor.each(), text_xor.each()), 3)]
    return shape_xor.count(), text_xor.count(), where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a", required=True, help="reference GDS")
    parser.add_argument("--b", required=True, help="GDS compared with it")
    parser.add_argument("--top", default="rmdec")
    parser.add_argument("--report", help="copy of the report")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt"))
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    started = time.monotonic()
    failures, errors = [], []
    try:
        if not 1 <= args.threads <= MAX_THREADS:
            raise CheckError(f"--threads must be 1 to {MAX_THREADS}")

        # INPUTS
        table, properties_file = kit_table(args.tech)
        compared, skipped = layer_lists(table)
        names = {number: ".".join(key) for key, number in table.items()}
        say(f"layer table {properties_file}: {len(compared)} compared, {len(skipped)} skipped")

        for path in (args.a, args.b):
            if not os.path.isfile(path):
                raise CheckError(f"no GDS file {path}")
        sides, counts = [], []
        for label, path in (("a", args.a), ("b", args.b)):
            layout, top = read_layout(path, args.top)
            sides.append((layout, top))
            counts.append(flat_counts(layout, top))
            say(f"{label} {path}: top {args.top}, {layout.cells()} cells, read at {time.monotonic() - started:.0f} s")
        if sides[0][0].dbu != sides[1][0].dbu:
            raise CheckError(f"database units differ: {sides[0][0].dbu} and {sides[1][0].dbu}")

        present = set(counts[0][0]) | set(counts[1][0])
        compared_numbers = set(compared.values())
        skipped_numbers = set(skipped.values())

        # UNKNOWN LAYERS
        for number in sorted(present - compared_numbers - skipped_numbers):
            label = f"{number[0]}/{number[1]}" if len(number) == 2 else number[2]
            errors.append(f"unknown layer {label} ({names.get(number, 'not in the kit table')})")
            say(f"UNKNOWN {label} {names.get(number, 'not in the kit table')}: "
                f"{counts[0][0].get(number, 0)} shapes in a, {counts[1][0].get(number, 0)} in b")

        # COMPARED LAYERS
        store = db.DeepShapeStore()
        store.threads = args.threads
        say()
        say(f"{'compared':<22} {'gds':>7} {'shapes a':>10} {'shapes b':>10} {'texts a':>9} {'texts b':>9} "
            f"{'xor':>6} {'text xor':>8}  result")
        absent = 0
        for key, number in sorted(compared.items(), key=lambda item: item[1]):
            name = ".".join(key)
            if number not in present:
                absent += 1
                continue
            shapes_a, shapes_b = counts[0][0].get(number, 0), counts[1][0].get(number, 0)
            texts_a, texts_b = counts[0][1].get(number, 0), counts[1][1].get(number, 0)
            shape_xor, text_xor, where = xor_layer(store, sides, number)
            problems = []
            if shape_xor or text_xor:
                problems.append("xor")
            if (shapes_a, texts_a) != (shapes_b, texts_b):
                # An instance stacked exactly on its twin leaves the XOR empty, so counts must agree too.
                problems.append("count")
            result = "FAIL " + ",".join(problems) if problems else "same"
            if where:
                result += " near " + " ".join(f"({box.center().x / 1000:.3f},{box.center().y / 1000:.3f})"
                                              for box in where)
            say(f"{name:<22} {number[0]:>3}/{number[1]:<3} {shapes_a:>10} {shapes_b:>10} {texts_a:>9} {texts_b:>9} "
                f"{shape_xor:>6} {text_xor:>8}  {result}")
            if problems:
                failures.append(name)
        say(f"not in either file: {absent} compared layers")

        # SKIPPED LAYERS
        say()
        say(f"{'skipped':<22} {'gds':>7} {'shapes a':>10} {'shapes b':>10} {'texts a':>9} {'texts b':>9}")
        for key, number in sorted(skipped.items(), key=lambda item: item[1]):
            if number in present:
                say(f"{'.'.join(key):<22} {number[0]:>3}/{number[1]:<3} {counts[0][0].get(number, 0):>10} "
                    f"{counts[1][0].get(number, 0):>10} {counts[0][1].get(number, 0):>9} {counts[1][1].get(number, 0):>9}")
        unused = [".".join(key) for key, number in sorted(skipped.items(), key=lambda item: item[1]) if number not in present]
        say(f"not in either file: {', '.join(unused) if unused else 'none'}")

    except Exception as error:
        errors.append(str(error).splitlines()[0] if str(error) else type(error).__name__)
        say(f"ERROR {errors[-1]}")

    # VERDICT
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 ** 2
    say()
    say(f"run time {time.monotonic() - started:.0f} s, peak memory {peak:.1f} GB, {args.threads} threads")
    if errors:
        more = f" and {len(errors) - 1} more" if len(errors) > 1 else ""
        verdict = f"XOR ERROR: {errors[0]}{more}"
    elif failures:
        verdict = f"XOR FAIL: {len(failures)} base layer(s) differ ({', '.join(failures)})"
    else:
        verdict = "XOR PASS: every compared base layer is the same"
    say(verdict)

    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 2 if errors else 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
