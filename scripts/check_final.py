#!/usr/bin/env python3
# Fails on a routed layout with router violations, negative slack, unrouted nets, unplaced cells or an open grid,
# and on revision B's ECO route with router or antenna violations or negative slack.
# Unconstrained endpoints and constraints that match nothing are judged by the sign-off's early run.

import argparse
import math
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"


def zero(value):
    return value == 0


# A slack printed as -0.000 was negative before it was rounded.
def met(value):
    return math.copysign(1.0, value) > 0


# LIMITS
# A figure is listed in tb/pending under its set's prefix, as final_router_violations or
# revb_eco_router_violations.
LIMITS = {
    "final": {
        "router_violations": zero,
        "setup_slack_ns": met,
        "hold_slack_ns": met,
        "unrouted_nets": zero,
        "unplaced_instances": zero,
        "grid_errors": zero,
    },
    # Setup and hold over the whole block at each corner that the ECO stage times, and the
    # worst through the spares in use.
    "revb_eco": {
        "router_violations": zero,
        "antenna_violations": zero,
        "setup_slack_slow_ns": met,
        "setup_slack_fast_ns": met,
        "hold_slack_slow_ns": met,
        "hold_slack_fast_ns": met,
        "spare_setup_slack_ns": met,
        "spare_hold_slack_ns": met,
    },
}


def read_lines(path, unread):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        unread.append(f"{path}: cannot be read ({error.strerror})")
        return []
    except UnicodeDecodeError:
        unread.append(f"{path}: not a text file")
        return []


def read_final(route_logs, final_log, unread):
    figures = {}
    for route_log in route_logs:
        violations = re.findall(r"Number of violations = (\d+)", "\n".join(read_lines(route_log, unread)))
        if violations:
            figures["router_violations"] = float(violations[-1])
    for line in read_lines(final_log, unread):
        slack = re.match(rf"worst slack (max|min) ({NUMBER})\s*$", line)
        if slack:
            key = "setup_slack_ns" if slack.group(1) == "max" else "hold_slack_ns"
            figures[key] = float(slack.group(2))
        match = re.match(rf"final: (\w+) ({NUMBER})\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def read_eco(eco_log, unread):
    figures = {}
    for line in read_lines(eco_log, unread):
        match = re.match(rf"revb_eco: ([a-z]\w*) ({NUMBER})\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def read_pending(path, prefix):
    listed = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return listed
    for line in lines:
        match = re.match(rf"{prefix}_(\w+)\s+(.*)", line)
        if match:
            listed[match.group(1)] = match.group(2)
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route-log", action="append", default=[],
                        help="detailed routing logs in the order they ran; the last count found is judged")
    parser.add_argument("--final-log", help="revision A's final stage log")
    parser.add_argument("--eco-log", help="revision B's ECO stage log, judged on its own summary lines")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()
    if args.eco_log and (args.final_log or args.route_log):
        parser.error("--eco-log is judged alone")
    if not args.eco_log and not (args.final_log and args.route_log):
        parser.error("give --route-log and --final-log, or --eco-log")

    unread = []
    if args.eco_log:
        prefix, figures = "revb_eco", read_eco(args.eco_log, unread)
    else:
        prefix, figures = "final", read_final(args.route_log, args.final_log, unread)
    limits = LIMITS[prefix]
    listed = read_pending(args.pending, prefix)
    passed = failed = 0
    for message in unread:
        print(f"FAIL  {message}")
        failed += 1
    for key, within in limits.items():
        if key not in figures:
            print(f"FAIL  {key}: not found in the logs")
            failed += 1
        elif within(figures[key]):
            print(f"pass  {key} {figures[key]:g}")
            passed += 1
        elif key in listed:
            print(f"open  {key} {figures[key]:g} (listed: {listed[key]})")
            passed += 1
        else:
            print(f"FAIL  {key} {figures[key]:g}")
            failed += 1
    for key in listed:
        if key not in limits:
            print(f"FAIL  {prefix}_{key}: listed in {args.pending} but judged by no check; remove the row")
            failed += 1
        elif key in figures and limits[key](figures[key]):
            print(f"FAIL  {key}: listed in {args.pending} but met; remove the row")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
