#!/usr/bin/env python3
"""Test of scripts/xcheck.sh: copies of the routed netlist whose irq_q, done_q or msg_valid
flop never resets, and copies of the RTL without the reset of irq_q or done_q, must fail the
check with the register named in the simulation's errors. The netlist and the RTL as they
are must pass."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def run(args):
    start = time.time()
    result = subprocess.run([os.path.join(ROOT, "scripts", "xcheck.sh")] + args + ["1"], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.strip().splitlines()
    last = lines[-1] if lines else ""
    match = re.search(r"(\S+\.log)\)$", last)
    log = open(os.path.join(ROOT, match.group(1))).read() if match else ""
    return result.returncode, last, log, time.time() - start


# NETLIST COPIES
# The flop's reset pin is tied inactive, so only its D input can make it known.
def tie_reset(text, register):
    pattern = re.compile(r"(\\" + re.escape(register) + r"\$\S*\s*\((?:[^;]*?))\.RESET_B\([^)]*\)", re.S)
    doctored, count = pattern.subn(lambda match: match.group(1) + ".RESET_B(1'b1)", text, count=1)
    if count != 1:
        sys.exit(f"test_xcheck_netlist: no {register} flop with a reset pin in the netlist")
    return doctored


# RTL COPIES
# The register's line in the reset branch is deleted, so it holds its value through reset.
def drop_reset(rtl, out, register):
    module, name = register.split(".")
    copy = os.path.join(out, f"rtl_{name}_no_reset")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(rtl, copy)
    path = os.path.join(copy, f"rmdec_{module[2:]}.sv")
    text = open(path).read()
    doctored, count = re.subn(rf"^ +{name} <= 1'b0;\n", "", text, flags=re.M)
    if count != 1:
        sys.exit(f"test_xcheck_netlist: no single reset line of {register} in {path}")
    open(path, "w").write(doctored)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cases = [("netlist as built", ["--netlist", args.netlist], None),
             ("RTL as it is", ["--rtl", args.rtl], None)]
    text = open(args.netlist).read()
    for register in ("u_ahb_regs.irq_q", "u_ahb_regs.done_q", "u_message.msg_valid"):
        bad = os.path.join(args.out, register.split(".")[1] + "_no_reset.v")
        open(bad, "w").write(tie_reset(text, register))
        cases.append((f"netlist, {register} flop without reset", ["--netlist", bad], register))
    for register in ("u_ahb_regs.irq_q", "u_ahb_regs.done_q"):
        cases.append((f"RTL, {register} without reset", ["--rtl", drop_reset(args.rtl, args.out, register)],
                      register))

    failures = 0
    for title, options, register in cases:
        status, last, log, seconds = run(options)
        if register is None:
            good = status == 0 and last.startswith("xcheck pass")
        else:
            # msg_valid is also an output, so the output check may name it instead.
            named = re.search(rf"^ERROR .*{re.escape(register)} is ", log, re.M) or \
                (register.endswith("msg_valid") and re.search(r"^ERROR .* msg_valid x ", log, re.M))
            good = status != 0 and "FAIL" in last and bool(named)
        print(f"{'ok  ' if good else 'BAD '} {title} ({seconds:.1f} s): {last}")
        failures += 0 if good else 1
    print(f"test_xcheck_netlist: {len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
