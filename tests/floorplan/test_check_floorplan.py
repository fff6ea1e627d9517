"""The floorplan check passes the placed layout and fails doctored copies of it."""

import math
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
PLACED = os.path.join(ROOT, "build", "rmdec", "place", "place.def")


def run_check(placed, remove=False):
    try:
        result = subprocess.run([sys.executable, CHECK, "--placed", placed], capture_output=True, text=True, timeout=600)
    finally:
        if remove:
            os.unlink(placed)
    return result.returncode, result.stdout


def doctored(edit):
    assert os.path.exists(PLACED), f"{PLACED} is missing: run the flow up to place first"
    text = open(PLACED).read()
    changed = edit(text)
    assert changed != text, "the edit did not change the DEF"
    handle = tempfile.NamedTemporaryFile("w", suffix=".def", delete=False)
    handle.write(changed)
    handle.close()
    return handle.name


def component_line(text, master):
    return re.search(rf"^    - (\S+) {master} \+ (FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", text, re.M)


def spare_sets(text):
    """Mean origin of every spare set, by set number."""
    origins = {}
    for match in re.finditer(r"^    - spare_(\d+)_\S+ \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        origins.setdefault(int(match.group(1)), []).append((int(match.group(2)), int(match.group(3))))
    return {number: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for number, points in origins.items()}


def without_spare_sets(text, numbers):
    # Drop the set members and recount the components
    removed, flops = set(), set()

    def drop(match):
        if int(match.group(2)) not in numbers:
            return match.group(0)
        removed.add(match.group(1))
        if match.group(3).startswith("sg13g2_sdf"):
            flops.add(match.group(1))
        return ""

    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components = re.sub(r"^    - (spare_(\d+)_\S+) (\S+) [^;]*;\n", drop, text[start:end], flags=re.M)
    components = re.sub(r"COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - len(removed)} ;", components, count=1)
    text = text[:start] + components + text[end:]

    # Nets that touch a removed cell
    start = text.index("\n", text.index("\nNETS ") + 1) + 1
    end = text.index("\nEND NETS", start) + 1
    entries = re.findall(r"^    - .*?;\n", text[start:end], re.S | re.M)
    assert "".join(entries) == text[start:end], "the NETS section did not split into entries"
    nets, home = {}, {}
    for index, entry in enumerate(entries):
        if "spare_" not in entry:
            continue
        head, plus, tail = entry[:-2].partition("+")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if any(component in removed for component, _ in connections):
            nets[index] = [head.split()[1], connections, plus + tail]
            home.update({pin: index for pin in connections if pin[0] in removed})

    # The scan chains run through the spare flops, so each removed flop is
    # bridged by handing its Q loads to the net on its SCD input.
    for flop in sorted(flops):
        source, sink = home.get((flop, "SCD")), home.get((flop, "Q"))
        if source is None or sink is None or source == sink:
            continue
        loads = [pin for pin in nets[sink][1] if pin != (flop, "Q")]
        position = nets[source][1].index((flop, "SCD"))
        nets[source][1][position:position + 1] = loads
        home.update({pin: source for pin in loads if pin[0] in removed})
        nets[sink][1] = []

    # Rewrite the nets without the removed pins
    for index, (name, connections, tail) in nets.items():
        kept = [pin for pin in connections if pin[0] not in removed]
        pins = " ".join(f"( {component} {pin} )" for component, pin in kept)
        entries[index] = " ".join(["    -", name, pins, tail.strip(), ";\n"]).replace("  ;", " ;") if kept else ""
    count = sum(1 for entry in entries if entry)
    text = text[:start] + "".join(entries) + text[end:]
    return re.sub(r"^NETS \d+ ;", f"NETS {count} ;", text, count=1, flags=re.M)


def wide_wire_beside(text, space, run, shape="+ SHAPE STRIPE "):
    """Add a 6 um TopMetal2 wire beside the first long TopMetal2 stripe, on the side away from its neighbour."""
    pattern = r"^\s+(?:\+ )?(?:ROUTED|NEW) TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \).*\n"
    stripes = []
    for match in re.finditer(pattern, text, re.M):
        width, x0, y0 = map(int, match.groups()[:3])
        x1 = x0 if match.group(4) == "*" else int(match.group(4))
        y1 = y0 if match.group(5) == "*" else int(match.group(5))
        horizontal = y0 == y1
        across, low, high = (y0, min(x0, x1), max(x0, x1)) if horizontal else (x0, min(y0, y1), max(y0, y1))
        stripes.append((match, width, horizontal, across, low, high))
    match, width, horizontal, across, low, high = next(s for s in stripes if s[5] - s[4] > 200000)
    neighbours = [s[3] - across for s in stripes if s[2] == horizontal and s[3] != across and s[4] < high and s[5] > low]
    side = 1 if min((d for d in neighbours if d > 0), default=10 ** 9) >= min((-d for d in neighbours if d < 0), default=10 ** 9) else -1
    offset = across + side * (width // 2 + space + 3000)
    middle = (low + high) // 2
    ends = (f"( {middle - run // 2} {offset} ) ( {middle + run // 2} {offset} )" if horizontal
            else f"( {offset} {middle - run // 2} ) ( {offset} {middle + run // 2} )")
    wire = f"      NEW TopMetal2 6000 {shape}{ends}\n"
    return text[:match.end()] + wire + text[match.end():]


def test_placed_layout_passes():
    assert os.path.exists(PLACED), f"{PLACED} is missing: run the flow up to place first"
    code, output = run_check(PLACED)
    assert code == 0, output


def test_bank_off_the_edge_fails():
    def edit(text):
        # Turn the first north bank pins up and drop it 30 um below the edge.
        match = next(m for m in re.finditer(r"^(    - \S+ RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( )(\d+) (\d+)( \) )N", text, re.M))
        moved = f"{match.group(1)}{match.group(2)} {int(match.group(3)) - 30000}{match.group(4)}FS"
        return text[:match.start()] + moved + text[match.end():]
    code, output = run_check(doctored(edit), remove=True)
    assert code != 0 and re.search(r"^FAIL macros:S\d", output, re.M), output


def test_cell_in_channel_fails():
    def edit(text):
        # Move one placed cell into the middle of the channel between S0 and S1.
        channel = re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
        x0, y0, x1, y1 = map(int, max(channel, key=lambda box: int(box[3])))
        match = re.search(r"^(    - \S+ sg13g2_nand2_1 \+ PLACED \( )(\d+) (\d+)( \) \w+)", text, re.M)
        moved = f"{match.group(1)}{(x0 + x1) // 2} {(y0 + y1) // 2}{match.group(4)}"
        return text[:match.start()] + moved + text[match.end():]
    code, output = run_check(doctored(edit), remove=True)
    assert code != 0 and re.search(r"^FAIL (channels|halos):", output, re.M), output


def test_broken_chain_fails():
    def edit(text):
        # Cut scan_in[3] off its first flop.
        return re.sub(r"^(    - scan_in\[3\] \( PIN scan_in\[3\] \)).*?(\+ USE SIGNAL ;|;)", r"\1 \2", text, count=1, flags=re.M)
    code, output = run_check(doctored(edit), remove=True)
    assert code != 0 and re.search(r"^FAIL scan:", output, re.M), output


def test_too_few_spares_fails():
    def edit(text):
        # A passing layout holds at most 3% spares, so half of the sets is below 2%.
        return without_spare_sets(text, set(sorted(spare_sets(text))[::2]))
    code, output = run_check(doctored(edit), remove=True)
    assert code != 0 and re.search(r"^FAIL spares:share:", output, re.M), output


def test_spare_gap_fails():
    def edit(text):
        # Clear a 250 um box around the set nearest the middle of all sets.
        sets = spare_sets(text)
        middle = [sum(point[axis] for point in sets.values()) / len(sets) for axis in (0, 1)]
        centre = min(sets.values(), key=lambda point: math.dist(point, middle))
        inside = {number for number, point in sets.items() if all(abs(point[axis] - centre[axis]) <= 125000 for axis in (0, 1))}
        return without_spare_sets(text, inside)
    code, output = run_check(doctored(edit), remove=True)
    assert code != 0 and re.search(r"^FAIL spares:reach:", output, re.M), output


def test_wide_topmetal2_too_close_fails():
    code, output = run_check(doctored(lambda text: wide_wire_beside(text, space=4000, run=60000)), remove=True)
    assert code != 0 and re.search(r"^FAIL grid:topmetal2_wide_spacing:", output, re.M), output


def test_unshaped_wide_topmetal2_too_close_fails():
    code, output = run_check(doctored(lambda text: wide_wire_beside(text, space=4000, run=60000, shape="")), remove=True)
    assert code != 0 and re.search(r"^FAIL grid:topmetal2_wide_spacing:", output, re.M), output


def test_wide_topmetal2_at_rule_space_passes():
    code, output = run_check(doctored(lambda text: wide_wire_beside(text, space=5500, run=60000)), remove=True)
    assert re.search(r"^PASS grid:topmetal2_wide_spacing:", output, re.M), output


def test_wide_topmetal2_short_run_passes():
    code, output = run_check(doctored(lambda text: wide_wire_beside(text, space=4000, run=40000)), remove=True)
    assert re.search(r"^PASS grid:topmetal2_wide_spacing:", output, re.M), output


def test_oversized_die_fails():
    def edit(text):
        # Grow the die by 5% each way around the same cells, so the core drops to about 56%.
        match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        x0, y0, x1, y1 = map(int, match.groups())
        grown = f"DIEAREA ( {x0} {y0} ) ( {x0 + (x1 - x0) * 21 // 20} {y0 + (y1 - y0) * 21 // 20} ) ;"
        return text[:match.start()] + grown + text[match.end():]
    code, output = run_check(doctored(edit), remove=True)
    assert code != 0 and re.search(r"^FAIL outline:starting_utilization:", output, re.M), output


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {str(error)[:2000]}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
