#!/usr/bin/env python3
"""The ECO route check passes revision B's ECO log as built and fails doctored copies of it."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_final.py")


def run_check(eco_log, pending):
    result = subprocess.run([sys.executable, CHECK, "--eco-log", eco_log, "--pending", pending],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def with_figure(text, key, value):
    doctored, count = re.subn(rf"^revb_eco: {key} \S+$", f"revb_eco: {key} {value}", text, flags=re.M)
    if count != 1:
        sys.exit(f"test_check_revb_eco: no single line of {key} in the ECO log")
    return doctored


def without_figure(text, key):
    doctored, count = re.subn(rf"^revb_eco: {key} \S+\n", "", text, flags=re.M)
    if count != 1:
        sys.exit(f"test_check_revb_eco: no single line of {key} in the ECO log")
    return doctored


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco-log", required=True)
    parser.add_argument("--pending", default=os.path.join(ROOT, "tb", "pending"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    try:
        text = open(args.eco_log).read()
    except OSError as error:
        sys.exit(f"test_check_revb_eco: {args.eco_log} cannot be read ({error.strerror})")
    pending = open(args.pending).read() if os.path.exists(args.pending) else ""
    row = "revb_eco_router_violations  a doctored row of the check's own test\n"

    # CASES
    # Each is a title, the log (None for none), the open list, whether the check must pass, and a
    # line that it must print.
    cases = [
        ("ECO log as built", text, pending, True, r"\d+ passed, 0 failed$"),
        ("one router violation", with_figure(text, "router_violations", "1"), pending, False,
         r"FAIL  router_violations 1$"),
        ("one antenna violation", with_figure(text, "antenna_violations", "1"), pending, False,
         r"FAIL  antenna_violations 1$"),
        ("setup 10 ps short at the slow corner", with_figure(text, "setup_slack_slow_ns", "-0.010"), pending, False,
         r"FAIL  setup_slack_slow_ns -0\.01$"),
        ("hold 5 ps short at the fast corner", with_figure(text, "hold_slack_fast_ns", "-0.005"), pending, False,
         r"FAIL  hold_slack_fast_ns -0\.005$"),
        ("hold under 0.5 ps short at the slow corner", with_figure(text, "hold_slack_slow_ns", "-0.000"), pending,
         False, r"FAIL  hold_slack_slow_ns -0$"),
        ("setup short through a spare", with_figure(text, "spare_setup_slack_ns", "-0.020"), pending, False,
         r"FAIL  spare_setup_slack_ns -0\.02$"),
        ("hold short through a spare", with_figure(text, "spare_hold_slack_ns", "-0.001"), pending, False,
         r"FAIL  spare_hold_slack_ns -0\.001$"),
        ("no antenna line", without_figure(text, "antenna_violations"), pending, False,
         r"FAIL  antenna_violations: not found in the logs$"),
        ("a slack that is not a number", with_figure(text, "setup_slack_fast_ns", "inf"), pending, False,
         r"FAIL  setup_slack_fast_ns: not found in the logs$"),
        ("an empty log", "", pending, False, r"FAIL  router_violations: not found in the logs$"),
        ("no log", None, pending, False, r"FAIL  \S+: cannot be read \("),
        ("router violations listed but met", text, pending + row, False,
         r"FAIL  router_violations: listed in \S+ but met; remove the row$"),
        ("a listed row that no check judges", text, pending + "revb_eco_drc_markers  a doctored row\n", False,
         r"FAIL  revb_eco_drc_markers: listed in \S+ but judged by no check; remove the row$"),
        ("one router violation, listed", with_figure(text, "router_violations", "1"), pending + row, True,
         r"open  router_violations 1 \(listed: "),
    ]
    failures = 0
    for number, (title, log, listed, passes, expected) in enumerate(cases):
        log_path = os.path.join(args.out, f"case{number}_eco.log")
        pending_path = os.path.join(args.out, f"case{number}_pending")
        if os.path.exists(log_path):
            os.unlink(log_path)
        if log is not None:
            open(log_path, "w").write(log)
        open(pending_path, "w").write(listed)
        status, output = run_check(log_path, pending_path)
        lines = output.strip().splitlines()
        last = lines[-1] if lines else ""
        found = next((line for line in lines if re.search(expected, line)), None)
        closing = re.fullmatch(r"\d+ passed, 0 failed" if passes else r"\d+ passed, [1-9]\d* failed", last)
        good = (status == 0) == passes and found is not None and closing is not None
        print(f"{'ok  ' if good else 'BAD '} {title}: exit {status}: {found or 'no such line'}")
        failures += 0 if good else 1

    print(f"test_check_revb_eco: {len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
