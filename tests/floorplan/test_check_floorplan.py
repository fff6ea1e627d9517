"""The floorplan check passes the placed layout and fails doctored copies of it."""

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
