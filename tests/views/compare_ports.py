"""Compares the port slack of the block's timing models, read back in a one-instance top, with
the block's own flat timing at the same corner, and fails where they disagree beyond the limits."""

import argparse
import re
import sys
from pathlib import Path

# A model may read a port's slack this much better than flat timing, for its table interpolation.
# It may read it worse by as much again plus the spread between the reference register's early and
# late clock arrival, since it cannot give back the pessimism that flat timing removes on the clock
# path that the launching register shares with the reference register.
TOLERANCE_NS = 0.005

INTERFACES = [
    ("LLR port", r"llr_valid|llr_data\[\d+\]|llr_ready"),
    ("message port", r"msg_ready|msg_valid|msg_data\[\d+\]|msg_last"),
    ("AHB-Lite, irq", r"hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hburst\[\d+\]|hprot\[\d+\]"
                      r"|hwdata\[\d+\]|hready|hreadyout|hresp|hrdata\[\d+\]|irq"),
    ("fabric reset", r"hresetn"),
    ("scan ports", r"scan_in\[\d+\]|scan_out\[\d+\]"),
    ("core reset", r"rst_n"),
    ("test controls", r"test_mode|scan_en"),
]

CLOCK_LINE = re.compile(r"^clock\s+(\S+)\s+mean\s+\S+\s+early\s+(\S+)\s+late\s+(\S+)\s")
PORT_LINE = re.compile(r"^port\s+(\S+)\s+(input|output)\s+setup\s+(\S+)\s+hold\s+(\S+)\s+by\s+(\S+)$")


def read_ports(path):
    if not path.exists():
        raise SystemExit(f"compare_ports: {path} is missing")
    ports, spreads = {}, {}
    for line in path.read_text().splitlines():
        clock = CLOCK_LINE.match(line)
        if clock:
            spreads[clock.group(1)] = float(clock.group(3)) - float(clock.group(2))
        match = PORT_LINE.match(line)
        if match:
            name, direction, setup, hold, held = match.groups()
            ports[name] = {
                "direction": direction,
                "setup": None if setup == "-" else float(setup),
                "hold": None if hold == "-" else float(hold),
                "held": held,
            }
        elif line.startswith("port "):
            raise SystemExit(f"compare_ports: {path} has a line that can't be read: {line}")
    if not ports:
        raise SystemExit(f"compare_ports: {path} lists no ports")
    return ports, spreads


def interface_of(name):
    for label, pattern in INTERFACES:
        if re.fullmatch(pattern, name):
            return label
    raise SystemExit(f"compare_ports: port {name} belongs to no interface")


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def figure(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.3f}" if signed else f"{value:.3f}"


def compare_corner(corner, views, faults, notes, limits):
    flat, spreads = read_ports(views / "lib" / f"rmdec_{corner}.ports")
    model, _ = read_ports(views / "readback" / f"rmdec_{corner}.ports")
    if set(spreads) != {"clk", "hclk"}:
        raise SystemExit(f"compare_ports: the flat timing at {corner} gives no reference arrival for clk and hclk")
    pessimism = max(spreads.values()) + TOLERANCE_NS
    limits.append(f"{corner} +{TOLERANCE_NS:.3f} / -{pessimism:.3f}")
    if set(flat) != set(model):
        faults.append(f"{corner}: ports differ (flat only {sorted(set(flat) - set(model))}, "
                      f"model only {sorted(set(model) - set(flat))})")
        return []

    groups = {}
    for name in sorted(flat):
        key = (interface_of(name), flat[name]["direction"])
        groups.setdefault(key, []).append(name)

    rows = []
    for (interface, direction), names in sorted(groups.items(), key=lambda item: (
            [label for label, _ in INTERFACES].index(item[0][0]), item[0][1])):
        row = [corner, interface, "in" if direction == "input" else "out"]
        timed = [name for name in names if flat[name]["setup"] is not None or flat[name]["hold"] is not None]
        row.append(str(len(timed)))
        widest, unjudged = None, False
        for check in ("setup", "hold"):
            flat_worst = worst(flat[name][check] for name in names)
            model_worst = worst(model[name][check] for name in names)
            row += [figure(flat_worst), figure(model_worst),
                    figure(None if flat_worst is None or model_worst is None else model_worst - flat_worst, True)]
            for name in names:
                ours, theirs = flat[name][check], model[name][check]
                if (ours is None) != (theirs is None):
                    faults.append(f"{corner} {name} {check}: flat {figure(ours)}, model {figure(theirs)}")
                    continue
                if ours is None:
                    continue
                difference = theirs - ours
                if check == "setup" and flat[name]["held"] == "max_delay":
                    notes.append(f"{corner} {name}: worst flat setup path is a set_max_delay bound inside the block "
                                 f"(flat {ours:.3f}, model {theirs:.3f} ns), not judged")
                    unjudged = True
                    continue
                if widest is None or abs(difference) > abs(widest[0]):
                    widest = (difference, name, check)
                if difference > TOLERANCE_NS or difference < -pessimism:
                    faults.append(f"{corner} {name} {check}: model {theirs:.4f} against flat {ours:.4f} ns "
                                  f"({difference:+.4f})")
        cell = [] if widest is None else [f"{widest[0]:+.3f} {widest[1]} {widest[2]}"]
        row.append(", ".join(cell + (["setup not judged"] if unjudged else [])) or "-")
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="views folder of one revision")
    parser.add_argument("--out", type=Path, help="table to write")
    parser.add_argument("corners", nargs="+")
    arguments = parser.parse_args()

    faults, notes, rows, limits = [], [], [], []
    for corner in arguments.corners:
        rows += compare_corner(corner, arguments.views, faults, notes, limits)

    header = ["corner", "interface", "dir", "ports", "setup flat", "setup model", "diff",
              "hold flat", "hold model", "diff", "widest port diff"]
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
             for line in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    lines += [""] + [f"note: {note}" for note in notes] + [f"FAIL: {fault}" for fault in faults]
    lines.append(f"views: {'FAIL' if faults else 'PASS'} (model minus flat at every port held by a clock, "
                 f"limits in ns: {', '.join(limits)})")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
