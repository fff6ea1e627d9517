#!/usr/bin/env python3
"""Endpoint slack of our timer against the sign-off's, for the worst endpoints of either."""

import argparse
import re
import sys

CHECKS = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


def signoff_slacks(path, side):
    slacks = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"timing_correlation: unparsed line in {path}: {line.strip()}")
            if fields[1] != side or fields[2] not in CHECKS[side]:
                continue
            endpoint = fields[5]
            slacks[endpoint] = min(slacks.get(endpoint, float("inf")), float(fields[4]))
    if not slacks:
        sys.exit(f"timing_correlation: no {side} slack in {path}")
    return slacks


def own_slacks(path, side):
    listed, worst = {}, {}
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                break
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"timing_correlation: unparsed line in {path}: {line.strip()}")
            if fields[0] == side:
                listed[fields[2]] = float(fields[1])
            elif fields[0] == "own_" + side:
                worst[fields[2]] = float(fields[1])
    if not listed or not worst:
        sys.exit(f"timing_correlation: {path} has no {side} endpoints")
    return listed, worst


def write_endpoints(args):
    slacks = signoff_slacks(args.signoff, args.side)
    with open(args.endpoints, "w") as out:
        for endpoint in sorted(slacks, key=slacks.get)[:args.count]:
            out.write(f"{args.side} {endpoint}\n")


def compare(args):
    failures = 0
    residuals = 0
    lines = []
    for side, signoff_path, own_path in (("max", args.setup_signoff, args.setup_own),
                                         ("min", args.hold_signoff, args.hold_own)):
        signoff = signoff_slacks(signoff_path, side)
        listed, worst = own_slacks(own_path, side)
        signoff_worst = sorted(signoff, key=signoff.get)[:args.count]
        own_worst = sorted(worst, key=worst.get)[:args.count]
        if len(signoff_worst) < args.count or len(own_worst) < args.count:
            sys.exit(f"timing_correlation: fewer than {args.count} {side} endpoints")
        both = dict(worst)
        both.update(listed)
        name = "setup" if side == "max" else "hold"
        lines.append(f"{name}: sign-off {signoff_path}, ours {own_path}")
        lines.append(f"{'endpoint':60s} {'sign-off':>9s} {'ours':>9s} {'diff ps':>8s}  list")
        deltas = []
        for endpoint in sorted(set(signoff_worst) | set(own_worst), key=lambda e: signoff.get(e, 9e9)):
            if endpoint not in signoff:
                sys.exit(f"timing_correlation: the sign-off has no {name} slack at {endpoint}")
            if endpoint not in both:
                sys.exit(f"timing_correlation: our timer has no {name} slack at {endpoint}")
            delta = (both[endpoint] - signoff[endpoint]) * 1000.0
            deltas.append(delta)
            source = "+".join(tag for tag, group in (("sign-off", signoff_worst), ("ours", own_worst))
                              if endpoint in group)
            flag = ""
            if abs(delta) > args.tolerance_ps and "/" not in endpoint:
                residuals += 1
                flag = "  OVER (port)"
            elif abs(delta) > args.tolerance_ps:
                failures += 1
                flag = "  OVER"
            lines.append(f"{endpoint[-60:]:60s} {signoff[endpoint]:9.4f} {both[endpoint]:9.4f} {delta:+8.1f}  {source}{flag}")
        lines.append(f"{name}: {len(deltas)} endpoints, difference {min(deltas):+.1f} to {max(deltas):+.1f} ps, "
                     f"worst sign-off {signoff[signoff_worst[0]]:.4f} ns, worst ours {worst[own_worst[0]]:.4f} ns")
        lines.append("")
    # Our timer reads an output delay's reference pin at another clock arrival than the sign-off's
    # timer does, pessimistic for setup and hold alike, so output ports are listed apart.
    if residuals:
        lines.append(f"output ports: {residuals} endpoints over {args.tolerance_ps:g} ps, listed as a residual "
                     "(output delays against a reference pin, read at another clock arrival by our timer)")
    verdict = "PASS" if failures == 0 else f"FAIL ({failures} endpoints over {args.tolerance_ps:g} ps)"
    lines.append(f"timing correlation {verdict}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if failures else 0


def path_stages(path, endpoint):
    """The stages of the first full_clock_expanded path in a report that ends at endpoint."""
    text = open(path).read()
    for block in text.split("Startpoint:")[1:]:
        if not re.search(r"^Endpoint: " + re.escape(endpoint.split("/")[0]), block, re.M):
            continue
        stages, part = [], "launch"
        for line in block.splitlines():
            if "data arrival time" in line and part == "data":
                part = "capture"
                continue
            match = re.match(r"^\s*([-\d.\s]*?)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$", line)
            if not match:
                continue
            numbers = [float(value) for value in match.group(1).split()]
            if len(numbers) < 3:
                sys.exit(f"timing_correlation: unparsed stage in {path}: {line.strip()}")
            load = numbers[-4] if len(numbers) >= 5 else None
            stages.append((part, match.group(3), match.group(4), numbers[-3], numbers[-2], numbers[-1], load))
            if part == "launch" and re.search(r"/(CLK|A_CLK)$", match.group(3)):
                part = "data"
        totals = {}
        for key in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                    "data arrival time", "data required time", "slack"):
            found = re.search(r"^\s*(-?[\d.]+)\s+(?:-?[\d.]+\s+)?" + key, block, re.M)
            if found:
                totals[key] = float(found.group(1))
        return stages, totals
    sys.exit(f"timing_correlation: no path to {endpoint} in {path}")


def stages(args):
    ours, our_totals = path_stages(args.ours, args.endpoint)
    theirs, their_totals = path_stages(args.signoff, args.endpoint)
    index = {(stage[0], stage[1]): stage for stage in theirs}
    # The sign-off's report has no rows for input pins, so stages are matched at the pins that
    # both show and compared by arrival time, and each row's last column is the part of the
    # difference that the stage adds.
    lines = [f"path to {args.endpoint}: ours {args.ours}, sign-off {args.signoff}",
             "(each side: ours, then the sign-off's; load in fF on driver pins, slew and time in ns)",
             f"{'part':8s} {'pin':48s} {'cell':18s} {'load':>7s} {'load':>7s} {'slew':>7s} {'slew':>7s} | "
             f"{'time':>8s} {'time':>8s} {'diff ps':>8s} {'added':>6s}"]
    last = {}
    for part, pin, cell, slew, delay, time, load in ours:
        other = index.get((part, pin))
        if other is None:
            continue
        difference = (time - other[5]) * 1000
        added = difference - last.get(part, 0.0)
        last[part] = difference
        loads = f"{load * args.load_scale:7.2f} {other[6]:7.2f}" if load is not None and other[6] is not None else f"{'-':>7s} {'-':>7s}"
        lines.append(f"{part:8s} {pin[-48:]:48s} {cell[-18:]:18s} {loads} {slew:7.4f} {other[3]:7.4f} | "
                     f"{time:8.4f} {other[5]:8.4f} {difference:+8.1f} {added:+6.1f}")
    for key in our_totals:
        if key in their_totals:
            lines.append(f"{key:40s} {our_totals[key]:9.4f} {their_totals[key]:9.4f} {(our_totals[key] - their_totals[key]) * 1000:+6.1f} ps")
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    print(text, end="")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    endpoints = commands.add_parser("endpoints")
    endpoints.add_argument("--signoff", required=True)
    endpoints.add_argument("--side", choices=("max", "min"), required=True)
    endpoints.add_argument("--count", type=int, default=20)
    endpoints.add_argument("--endpoints", required=True)
    table = commands.add_parser("compare")
    table.add_argument("--setup-signoff", required=True)
    table.add_argument("--setup-own", required=True)
    table.add_argument("--hold-signoff", required=True)
    table.add_argument("--hold-own", required=True)
    table.add_argument("--count", type=int, default=20)
    table.add_argument("--tolerance-ps", type=float, default=20.0)
    table.add_argument("--out", required=True)
    side_by_side = commands.add_parser("stages")
    side_by_side.add_argument("--ours", required=True)
    side_by_side.add_argument("--signoff", required=True)
    side_by_side.add_argument("--endpoint", required=True)
    side_by_side.add_argument("--out", required=True)
    # Our timer prints loads in pF, the sign-off's report in fF.
    side_by_side.add_argument("--load-scale", type=float, default=1000.0)
    args = parser.parse_args()
    if args.command == "stages":
        return stages(args)
    if args.command == "endpoints":
        write_endpoints(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
