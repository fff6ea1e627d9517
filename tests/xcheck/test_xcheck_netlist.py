#!/usr/bin/env python3
"""Test of the netlist mode of scripts/xcheck.sh: a copy of the netlist whose msg_valid flop
never resets must fail the check, and the netlist itself must pass."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def run(netlist):
    result = subprocess.run([os.path.join(ROOT, "scripts", "xcheck.sh"), "--netlist", netlist, "1"],
                            cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    return result.returncode, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    text = open(args.netlist).read()
    # msg_valid holds its own value while msg_ready is 0, so with its reset pin tied inactive
    # the output stays unknown after both resets.
    pattern = re.compile(r"(\\u_message\.msg_valid\$\S*\s*\((?:[^;]*?))\.RESET_B\([^)]*\)", re.S)
    doctored, count = pattern.subn(lambda m: m.group(1) + ".RESET_B(1'b1)", text, count=1)
    if count != 1:
        sys.exit("test_xcheck_netlist: no msg_valid flop with a reset pin in the netlist")
    bad = os.path.join(args.out, "msg_valid_no_reset.v")
    open(bad, "w").write(doctored)

    failures = 0
    status, last = run(args.netlist)
    print(f"netlist as built: exit {status}: {last}")
    if status != 0 or not last.startswith("xcheck pass"):
        failures += 1
    status, last = run(bad)
    print(f"msg_valid flop without reset: exit {status}: {last}")
    if status == 0 or "FAIL" not in last:
        failures += 1
    print("test_xcheck_netlist " + ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
