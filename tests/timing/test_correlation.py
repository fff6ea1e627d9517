#!/usr/bin/env python3
"""Test of scripts/timing_correlation.py: the reports as built must pass, and a copy of our setup
report with one register endpoint 30 ps worse must fail."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "timing_correlation.py")


def compare(signoff, setup, hold, out):
    command = [sys.executable, SCRIPT, "compare",
               "--setup-signoff", os.path.join(signoff, "slow_1p08V_125C", "sta.tsv"), "--setup-own", setup,
               "--hold-signoff", os.path.join(signoff, "fast_1p32V_m40C", "sta.tsv"), "--hold-own", hold,
               "--out", out]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    return result.returncode, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--own", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    setup = os.path.join(args.own, "setup.txt")
    hold = os.path.join(args.own, "hold.txt")

    # DOCTORED COPY
    lines = open(setup).read().splitlines(True)
    doctored = []
    changed = 0
    for line in lines:
        fields = line.split()
        if not changed and len(fields) == 3 and fields[0] == "max" and "/" in fields[2]:
            line = f"max {float(fields[1]) - 0.030:.6f} {fields[2]}\n"
            changed = 1
        doctored.append(line)
    if not changed:
        sys.exit("test_correlation: no register endpoint in " + setup)
    bad = os.path.join(args.out, "setup_30ps_worse.txt")
    open(bad, "w").write("".join(doctored))

    failures = 0
    status, last = compare(args.signoff, setup, hold, os.path.join(args.out, "as_built.txt"))
    print(f"reports as built: exit {status}: {last}")
    if status != 0 or "PASS" not in last:
        failures += 1
    status, last = compare(args.signoff, bad, hold, os.path.join(args.out, "doctored.txt"))
    print(f"one endpoint 30 ps worse: exit {status}: {last}")
    if status == 0 or "FAIL" not in last:
        failures += 1
    print("test_correlation " + ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
