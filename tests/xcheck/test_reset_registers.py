#!/usr/bin/env python3
"""Test of the netlist side of scripts/reset_registers.py: a reset flop that a copy of the
routed netlist lacks must be explained as merged into an equal register or as a constant,
and one that is neither (irq_q) must fail the table."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def drop_flop(text, register):
    pattern = re.compile(r"^ sg13g2_\w+ \\" + re.escape(register) + r"\$\S*\s*\([^;]*;\n", re.M)
    doctored, count = pattern.subn("", text, count=1)
    if count != 1:
        sys.exit(f"test_reset_registers: no flop of {register} in the netlist")
    return doctored


def start_table(rtl, netlist, out, name):
    return subprocess.Popen([sys.executable, os.path.join(ROOT, "scripts", "reset_registers.py"), "table",
                             "--rtl", rtl, "--netlist", netlist, "--work", os.path.join(out, name),
                             "--out", os.path.join(out, name + ".tsv")],
                            cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def finish_table(process, out, name):
    output, _ = process.communicate()
    rows = {}
    if process.returncode == 0:
        for line in open(os.path.join(out, name + ".tsv")):
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = fields
    lines = output.strip().splitlines()
    return process.returncode, lines[-1] if lines else "", rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.netlist).read()
    failures = 0

    # NETLIST COPIES
    # ready_run_q always equals run_q, and bit 0 of the lanes' pending count never leaves 0.
    # irq_q is neither, so its loss must fail the table. Both tables are made at once.
    equal = os.path.join(args.out, "equal_and_constant.v")
    open(equal, "w").write(drop_flop(drop_flop(text, "u_ingest.ready_run_q"), "u_lanes.pending[0]"))
    lost = os.path.join(args.out, "irq_q_removed.v")
    open(lost, "w").write(drop_flop(text, "u_ahb_regs.irq_q"))
    start = time.time()
    first = start_table(args.rtl, equal, args.out, "equal_and_constant")
    second = start_table(args.rtl, lost, args.out, "irq_q_removed")

    status, last, rows = finish_table(first, args.out, "equal_and_constant")
    merged = rows.get("u_ingest.ready_run_q", [""])[-1] == "merged into the equal u_ingest.run_q"
    good = status == 0 and merged and rows.get("u_lanes.pending", [""])[-1] == "constant 0"
    print(f"{'ok  ' if good else 'BAD '} flops of ready_run_q and pending[0] removed: {last}")
    failures += 0 if good else 1

    status, last, rows = finish_table(second, args.out, "irq_q_removed")
    good = status != 0 and "neither found" in last and "u_ahb_regs.irq_q" in last
    print(f"{'ok  ' if good else 'BAD '} flop of irq_q removed: {last}")
    failures += 0 if good else 1
    print(f"both tables in {time.time() - start:.0f} s")

    print(f"test_reset_registers: {2 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
