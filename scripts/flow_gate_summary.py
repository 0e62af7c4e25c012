#!/usr/bin/env python3
"""Clock figures by gate kind, from the table of scripts/flow_gate_report.tcl."""
import argparse
import collections
import csv
import re
import sys

COLUMNS = ["gate", "kind", "tap", "registers", "buffers", "depth", "reach_mean", "reach_max",
           "gate_arrival", "min", "mean", "max", "offset", "early", "late", "enable_span",
           "enable_driver", "driver_distance", "enable_loads", "slack", "updated"]


def number(text):
    return None if text == "-" else float(text)


def read(path):
    header = {}
    chains = []
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    table = [line for line in lines if not line.startswith("#")]
    if not table or table[0].split("\t") != COLUMNS:
        sys.exit(f"GATE FAIL: {path} has no gate table with the expected columns")
    for line in lines:
        match = re.match(r"# clk registers (\d+), mean ([\d.]+), min ([\d.]+), max ([\d.]+), skew ([\d.]+) ns", line)
        if match:
            header = dict(zip(["registers", "mean", "min", "max", "skew"], map(float, match.groups())))
        match = re.match(r"# delay cells (\d+)$", line)
        if match:
            header["delay_cells"] = int(match.group(1))
        if line.startswith("# chain ") and not line.startswith("# chain end"):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"GATE FAIL: unparsed chain line '{line}'")
            chains.append(fields[2:])
    if "skew" not in header or "delay_cells" not in header:
        sys.exit(f"GATE FAIL: {path} lacks the clock or delay-cell summary")
    for line in table[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"GATE FAIL: unparsed row '{line}'")
        rows.append(dict(zip(COLUMNS, fields)))
    return header, rows, chains


def kind_of(name):
    kind = re.sub(r"\[\d+\]", "[]", name)
    kind = re.sub(r"\.u_cell.*$", "", kind)
    return re.sub(r"^g_channel\[\]\.", "", kind)


def table(headings, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--extremes", type=int, default=5)
    args = parser.parse_args()
    header, rows, chains = read(args.report)

    groups = collections.defaultdict(list)
    for row in rows:
        if number(row["mean"]) is not None:
            groups[kind_of(row["gate"])].append(row)
    lines = []
    for kind, members in sorted(groups.items(), key=lambda item: -sum(int(row["registers"]) for row in item[1])):
        offsets = [number(row["offset"]) for row in members]
        slacks = [number(row["slack"]) for row in members if number(row["slack"]) is not None]
        updated = [number(row["updated"]) for row in members if number(row["updated"]) is not None]
        lines.append([
            kind, len(members), sum(int(row["registers"]) for row in members),
            sum(int(row["buffers"]) for row in members),
            max(int(row["depth"]) for row in members),
            f"{min(offsets):+.3f}", f"{sum(offsets) / len(offsets):+.3f}", f"{max(offsets):+.3f}",
            sum(int(row["early"]) for row in members), sum(int(row["late"]) for row in members),
            f"{max(float(row['enable_span']) for row in members):.0f}",
            f"{min(slacks):.3f}" if slacks else "-", f"{min(updated):.3f}" if updated else "-"])
    print(f"clk registers {header['registers']:.0f}, mean {header['mean']:.3f} ns, skew {header['skew']:.3f} ns at slow, "
          f"{len(rows)} gates, {header['delay_cells']} delay cells")
    print()
    print(table(["Gate kind", "Gates", "Registers", "Buffers", "Depth", "Offset min", "Offset mean",
                 "Offset max", "Early", "Late", "Enable um", "Enable slack", "Updated"], lines))

    # Delay cells by the clock group and pin that each chain ends on
    ends = collections.Counter()
    for end, length, group, _ in chains:
        pin = end.rsplit("/", 1)[-1]
        pin = "SRAM" if re.match(r"[AB]_", pin) else pin
        group = "ungated" if group.startswith("clock_tap_") else ("-" if group == "-" else kind_of(group))
        ends[(group, pin)] += int(length)
    print()
    print(table(["End group", "Pin", "Delay cells"], [[group, pin, count] for (group, pin), count in ends.most_common()]))

    ranked = sorted((row for row in rows if number(row["mean"]) is not None), key=lambda row: number(row["min"]))
    print()
    print("earliest gates")
    for row in ranked[:args.extremes]:
        print(f"  {row['gate']} {row['tap']} {row['registers']} registers, {row['buffers']} buffers, depth {row['depth']}, "
              f"{row['min']} to {row['max']} ns")
    print("latest gates")
    for row in sorted(ranked, key=lambda row: -number(row["max"]))[:args.extremes]:
        print(f"  {row['gate']} {row['tap']} {row['registers']} registers, {row['buffers']} buffers, depth {row['depth']}, "
              f"{row['min']} to {row['max']} ns")


if __name__ == "__main__":
    main()
