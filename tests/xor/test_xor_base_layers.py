"""The base-layer XOR passes a layout against itself and fails doctored copies of it."""

import argparse
import functools
import os
import re
import subprocess
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "xor_base_layers.py")
FULL = os.path.join(ROOT, "build", "rmdec", "final", "final.gds")
OUT = os.path.join(ROOT, "build", "xor_dev")
TOP = "rmdec"

# A window over the top edge of the south SRAM and the rows above it, so the piece holds
# standard cells, SRAM cells and the SRAM's text and resistor markers.
WINDOW = db.DBox(1400, 150, 1650, 480)
WHOLE = False

# Fill datatype and square sizes (um)
FILL = 22
METAL_FILL = {8: 2.0, 10: 2.0, 30: 2.0, 50: 2.0, 67: 2.0, 126: 5.0, 134: 5.0}
FRONT_END_FILL = {1: 1.0, 5: 1.0}


def run_check(a, b):
    doctored_side = a if b == reference() else b
    report = os.path.join(OUT, os.path.splitext(os.path.basename(doctored_side))[0] + ".rpt")
    result = subprocess.run([sys.executable, CHECK, "--a", a, "--b", b, "--top", TOP, "--report", report],
                            capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def row(output, name):
    match = re.search(rf"^{re.escape(name)} .*$", output, re.M)
    return match.group(0) if match else ""


@functools.lru_cache(maxsize=None)
def reference():
    """The layout the copies are made from: the whole GDS, or a piece of it cut out under a cell of the same name."""
    assert os.path.exists(FULL), f"{FULL} is missing: run make final first"
    if WHOLE:
        return FULL
    os.makedirs(OUT, exist_ok=True)
    path = os.path.join(OUT, "piece.gds")
    layout = db.Layout()
    layout.read(FULL)
    top = layout.cell(TOP)
    piece = layout.clip(top, WINDOW)
    top.name = TOP + "_whole"
    piece.name = TOP
    options = db.SaveLayoutOptions()
    options.select_cell(piece.cell_index())
    layout.write(path, options)
    return path


def doctored(name, edit):
    layout = db.Layout()
    layout.read(reference())
    edit(layout, layout.cell(TOP))
    path = os.path.join(OUT, name + ".gds")
    layout.write(path)
    return path


def free_spot(layout, top, layer, size):
    """A square of the given size (um) inside the window, at least 0.2 um from every shape of the layer and its fill."""
    area = WINDOW.enlarged(-20, -20).to_itype(layout.dbu)
    used = db.Region()
    for datatype in sorted({layer[1], FILL}):
        used += db.Region(top.begin_shapes_rec_touching(layout.layer(layer[0], datatype), area))
    half = round(size / layout.dbu / 2)
    space = (db.Region(area) - used.sized(200)).sized(-half)
    assert not space.is_empty(), f"no free spot for {layer}"
    # A polygon's box centre can lie outside a concave polygon; its corners never do.
    for polygon in space.each():
        centre = next(polygon.each_point_hull())
        box = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        if not used.interacting(db.Region(box)).count():
            return box
    raise AssertionError(f"no free square of {size} um for {layer}")


def add_fill(layout, top):
    """One fill square on each filled layer, beside the drawn shapes, the same in every copy."""
    # The delivered layouts are filled, which leaves no free spot; the piece's own fill is
    # cleared first, so that both copies start from the same known fill.
    for number in sorted({**METAL_FILL, **FRONT_END_FILL}):
        index = layout.find_layer(number, FILL)
        if index is not None:
            top.shapes(index).clear()
    for number, size in sorted({**METAL_FILL, **FRONT_END_FILL}.items()):
        top.shapes(layout.layer(number, FILL)).insert(free_spot(layout, top, (number, 0), size))


def logic_instance(top):
    """A logic cell placed well inside the window."""
    inner = WINDOW.enlarged(-30, -30)
    for instance in top.each_inst():
        name = instance.cell.name
        if re.match(r"sg13g2_(nand|nor|inv|a21oi|buf)", name) and instance.dbbox().inside(inner):
            return instance
    raise AssertionError("no logic cell inside the window")


def test_same_file_passes():
    code, output = run_check(reference(), reference())
    assert code == 0 and output.rstrip().splitlines()[-1].startswith("XOR PASS"), output
    assert re.search(r"^Activ\.drawing .* same$", output, re.M), output


def test_metal2_shape_added_passes():
    def edit(layout, top):
        top.shapes(layout.layer(10, 0)).insert(free_spot(layout, top, (10, 0), 2.0))
    code, output = run_check(reference(), doctored("metal2_added", edit))
    assert code == 0 and output.rstrip().splitlines()[-1].startswith("XOR PASS"), output
    counts = re.search(r"^Metal2\.drawing +10/0 +(\d+) +(\d+)", output, re.M)
    assert counts and int(counts.group(2)) == int(counts.group(1)) + 1, output


def test_activ_shape_added_fails():
    def edit(layout, top):
        top.shapes(layout.layer(1, 0)).insert(free_spot(layout, top, (1, 0), 1.0))
    code, output = run_check(reference(), doctored("activ_added", edit))
    assert code == 1 and output.rstrip().splitlines()[-1].startswith("XOR FAIL"), output
    assert re.search(r" 1 +0  FAIL xor,count", row(output, "Activ.drawing")), output


def test_metal_fill_added_passes():
    def edit(layout, top):
        add_fill(layout, top)
        top.shapes(layout.layer(30, FILL)).insert(free_spot(layout, top, (30, 0), 2.0))
    code, output = run_check(doctored("filled", add_fill), doctored("metal3_fill_added", edit))
    assert code == 0 and output.rstrip().splitlines()[-1].startswith("XOR PASS"), output
    for name in ("Activ.filler", "GatPoly.filler"):
        assert re.search(r" 1 +1 +0 +0 +0 +0  same$", row(output, name)), output
    skipped = output.split("\nskipped ", 1)[-1]
    for number in METAL_FILL:
        shapes_b = 2 if number == 30 else 1
        assert re.search(rf"^\w+\.filler +{number}/{FILL} +1 +{shapes_b} +0 +0$", skipped, re.M), output


def test_activ_fill_moved_fails():
    def edit(layout, top):
        add_fill(layout, top)
        fill = next(top.shapes(layout.layer(1, FILL)).each())
        fill.transform(db.Trans(round(0.5 / layout.dbu), 0))
    code, output = run_check(doctored("filled", add_fill), doctored("activ_fill_moved", edit))
    verdict = output.rstrip().splitlines()[-1]
    assert code == 1 and verdict == "XOR FAIL: 1 base layer(s) differ (Activ.filler)", output
    assert re.search(r" 1 +1 +0 +0 +2 +0  FAIL xor near", row(output, "Activ.filler")), output
    assert row(output, "GatPoly.filler").endswith(" same"), output


def test_cell_moved_fails():
    def edit(layout, top):
        # Two and a half microns to the right, off the site grid and onto its neighbour.
        logic_instance(top).transform(db.DTrans(2.5, 0))
    code, output = run_check(reference(), doctored("cell_moved", edit))
    assert code == 1 and output.rstrip().splitlines()[-1].startswith("XOR FAIL"), output
    for name in ("Activ.drawing", "GatPoly.drawing", "Cont.drawing"):
        line = row(output, name)
        assert "FAIL xor" in line and "count" not in line, output


def test_stacked_cell_fails():
    def edit(layout, top):
        # A second copy exactly on the first leaves every XOR empty, so only the counts show it.
        top.insert(logic_instance(top).cell_inst)
    code, output = run_check(reference(), doctored("cell_stacked", edit))
    assert code == 1 and output.rstrip().splitlines()[-1].startswith("XOR FAIL"), output
    assert re.search(r" 0 +0  FAIL count$", row(output, "Activ.drawing")), output


def test_text_added_fails():
    def edit(layout, top):
        spot = free_spot(layout, top, (63, 0), 1.0).center()
        top.shapes(layout.layer(63, 0)).insert(db.Text("extra", db.Trans(spot.x, spot.y)))
    code, output = run_check(reference(), doctored("text_added", edit))
    assert code == 1 and "FAIL xor,count" in row(output, "TEXT.drawing"), output


def test_unknown_layer_fails():
    def edit(layout, top):
        # BiWind is in the kit's table but in neither list, 250/0 is in no table at all.
        top.shapes(layout.layer(3, 0)).insert(db.Box(0, 0, 1000, 1000))
        top.shapes(layout.layer(250, 0)).insert(db.Box(0, 0, 1000, 1000))
    code, output = run_check(doctored("unknown_layer", edit), reference())
    assert code == 2 and output.rstrip().splitlines()[-1].startswith("XOR ERROR"), output
    assert re.search(r"^UNKNOWN 3/0 BiWind\.drawing", output, re.M), output
    assert re.search(r"^UNKNOWN 250/0 not in the kit table", output, re.M), output


def test_missing_file_fails():
    code, output = run_check(reference(), os.path.join(OUT, "absent.gds"))
    assert code == 2 and output.rstrip().splitlines()[-1].startswith("XOR ERROR"), output


def test_wrong_top_fails():
    def edit(layout, top):
        top.name = TOP + "_renamed"
    code, output = run_check(reference(), doctored("top_renamed", edit))
    assert code == 2 and re.search(r"^ERROR .* has no cell rmdec", output, re.M), output


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", default=FULL)
    parser.add_argument("--out", default=OUT)
    parser.add_argument("--whole", action="store_true", help="doctor the whole GDS instead of a piece of it")
    parser.add_argument("-k", dest="pattern", default="", help="run only the tests whose name contains this")
    args = parser.parse_args()
    FULL, OUT, WHOLE = os.path.abspath(args.gds), os.path.abspath(args.out), args.whole
    os.makedirs(OUT, exist_ok=True)

    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_") and args.pattern in name]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}", flush=True)
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {str(error)[:3000]}", flush=True)
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
