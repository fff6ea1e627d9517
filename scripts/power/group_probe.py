#!/usr/bin/env python3

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True, help="table with the columns group and clock")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.groups, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"group_probe: {error}")
    if not rows or "group" not in rows[0] or "clock" not in rows[0]:
        sys.exit(f"group_probe: {args.groups}: no group and clock columns")

    lines = ["// Change counts of register groups, bound into the testbench.",
             "module group_probe;",
             "  longint hclk_cycles = 0;",
             "  always @(posedge rmdec_tb.dut.hclk) hclk_cycles++;"]
    report = []
    for index, row in enumerate(rows, start=2):
        key = row["group"]
        if row["clock"] not in ("clk", "hclk") or not key:
            sys.exit(f"group_probe: {args.groups}:{index}: unparsed line")
        lines += [f"  logic [1023:0] previous_{index} = '0;",
                  f"  longint changed_{index} = 0;",
                  f"  always @(posedge rmdec_tb.dut.{row['clock']}) begin",
                  f"    if (1024'(rmdec_tb.dut.{key}) != previous_{index}) changed_{index}++;",
                  f"    previous_{index} = 1024'(rmdec_tb.dut.{key});",
                  "  end"]
        report.append(f'    $display("PROBE group.{key} %0d", changed_{index});')
    lines += ["", "  final begin", '    $display("PROBE hclk_cycles %0d", hclk_cycles);']
    lines += report
    lines += ["  end", "", "endmodule", "", "bind rmdec_tb group_probe u_group_probe ();", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
