"""The port comparison passes the read-back views as built and fails doctored copies of them."""

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COMPARE = ROOT / "tests" / "views" / "compare_ports.py"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def run_compare(views):
    result = subprocess.run([sys.executable, str(COMPARE), "--views", str(views)] + CORNERS,
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def copy_views(source, target):
    for folder in ("lib", "readback"):
        (target / folder).mkdir()
        for corner in CORNERS:
            shutil.copy(source / folder / f"rmdec_{corner}.ports", target / folder)


def edit_port(path, name, check, change):
    text = path.read_text()
    pattern = re.compile(rf"^(port {re.escape(name)}\s+\S+\s+setup\s+)(\S+)(\s+hold\s+)(\S+)", re.M)
    match = pattern.search(text)
    assert match, f"{name} is not in {path}"
    setup, hold = match.group(2), match.group(4)
    if check == "setup":
        setup = change(setup)
    else:
        hold = change(hold)
    path.write_text(text[:match.start()] + match.group(1) + setup + match.group(3) + hold + text[match.end():])


def shifted(offset):
    return lambda value: f"{float(value) + offset:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="views folder with lib/ and readback/ port tables")
    arguments = parser.parse_args()

    code, output = run_compare(arguments.views)
    print(output.splitlines()[-1] if output else "no output")
    assert code == 0, f"the views as built fail:\n{output}"

    slow = "slow_1p08V_125C"
    cases = [
        ("model optimistic by 10 ps on an LLR input", "readback", lambda path: edit_port(path, "llr_valid", "setup", shifted(0.010))),
        ("model optimistic by 10 ps on the message input hold", "readback", lambda path: edit_port(path, "msg_ready", "hold", shifted(0.010))),
        ("model pessimistic by 0.3 ns on an AHB output", "readback", lambda path: edit_port(path, "hrdata[0]", "setup", shifted(-0.300))),
        ("model leaves a timed port unconstrained", "readback", lambda path: edit_port(path, "llr_ready", "setup", lambda value: "-")),
        ("model times a port that flat timing leaves open", "readback", lambda path: edit_port(path, "haddr[0]", "hold", lambda value: "0.5000")),
        ("model lacks a port", "readback", lambda path: path.write_text(re.sub(r"^port irq .*\n", "", path.read_text(), flags=re.M))),
        ("flat table without the reference arrivals", "lib", lambda path: path.write_text(re.sub(r"^clock .*\n", "", path.read_text(), flags=re.M))),
        ("model table missing", "readback", lambda path: path.unlink()),
    ]
    failures = 0
    for label, folder, doctor in cases:
        with tempfile.TemporaryDirectory() as scratch:
            views = Path(scratch)
            copy_views(arguments.views, views)
            doctor(views / folder / f"rmdec_{slow}.ports")
            code, output = run_compare(views)
        verdict = "fails as it should" if code != 0 else "PASSES, which is wrong"
        print(f"{label}: {verdict}")
        failures += code == 0
    if failures:
        print(f"test_compare_ports: {failures} doctored case(s) passed")
        return 1
    print("test_compare_ports: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
