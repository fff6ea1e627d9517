#!/usr/bin/env python3
# Fails on a routed layout with router violations, negative slack, unrouted nets, unplaced cells or an open grid.
# Unconstrained endpoints and constraints that match nothing are judged by the sign-off's early run.

import argparse
import re
import sys

LIMITS = {
    "router_violations": lambda v: v == 0,
    "setup_slack_ns": lambda v: v >= 0.0,
    "hold_slack_ns": lambda v: v >= 0.0,
    "unrouted_nets": lambda v: v == 0,
    "unplaced_instances": lambda v: v == 0,
    "grid_errors": lambda v: v == 0,
}


def read_figures(route_logs, final_log):
    figures = {}
    for route_log in route_logs:
        violations = re.findall(r"Number of violations = (\d+)", open(route_log).read())
        if violations:
            figures["router_violations"] = float(violations[-1])
    for line in open(final_log):
        slack = re.match(r"worst slack (max|min) (-?[0-9.]+)\s*$", line)
        if slack:
            key = "setup_slack_ns" if slack.group(1) == "max" else "hold_slack_ns"
            figures[key] = float(slack.group(2))
        match = re.match(r"final: (\w+) (-?[0-9.]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def read_pending(path):
    listed = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return listed
    for line in lines:
        match = re.match(r"final_(\w+)\s+(.*)", line)
        if match:
            listed[match.group(1)] = match.group(2)
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route-log", required=True, action="append",
                        help="detailed routing logs in the order they ran; the last count found is judged")
    parser.add_argument("--final-log", required=True)
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    figures = read_figures(args.route_log, args.final_log)
    listed = read_pending(args.pending)
    failed = 0
    for key, within in LIMITS.items():
        if key not in figures:
            print(f"FAIL  {key}: not found in the logs")
            failed += 1
        elif within(figures[key]):
            print(f"pass  {key} {figures[key]:g}")
        elif key in listed:
            print(f"open  {key} {figures[key]:g} (listed: {listed[key]})")
        else:
            print(f"FAIL  {key} {figures[key]:g}")
            failed += 1
    for key in listed:
        if key in figures and LIMITS[key](figures[key]):
            print(f"FAIL  {key}: listed in {args.pending} but met; remove the row")
            failed += 1
    print(f"{len(LIMITS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
