#!/usr/bin/env python3
"""Power of a level by kind of cell and by master, from sign-off's instances.tsv."""
import argparse
import collections
import csv
import re
import sys

# Instance name prefixes of the clock network: the tree builder's buffers,
# dummy loads and delay chains, and the flow's own clock buffers.
CLOCK_PREFIXES = ("clkbuf_", "clkload", "clkfan", "delaybuf_", "clock_port_buf", "early_clock_buf", "eco_clock_buf")


def group(name, cell):
    if name.startswith("spare_"):
        return "spare cells and their ties"
    if cell.startswith("sg13g2_decap"):
        return "decaps"
    if re.match(r"sg13g2_(fill|antenna)", cell):
        return "fill and antenna diodes"
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if cell == "fld_part":
        return "partitions"
    if re.match(r"sg13g2_(sdf|df|dl)", cell) and "dlygate" not in cell:
        return "registers"
    if "lgcp" in cell:
        return "clock gates"
    if name.startswith(CLOCK_PREFIXES):
        return "clock tree"
    if cell.startswith("sg13g2_dlygate"):
        return "hold delay cells"
    if cell.startswith("sg13g2_buf_"):
        return "data buffers"
    return "combinational cells"


def read(path):
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or ())
        if missing:
            sys.exit(f"{path}: no column {', '.join(sorted(missing))}")
        for number, row in enumerate(reader, start=2):
            try:
                power = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                sys.exit(f"{path}:{number}: unread power {row.get('total_w')!r}")
            rows.append((row["instance"], row["cell"], power))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="build/signoff/LEVEL/power/instances.tsv")
    parser.add_argument("--block-mw", type=float, default=0.0,
                        help="power of each partition instance, which the table lists at 0")
    parser.add_argument("--masters", type=int, default=12, help="masters to list")
    args = parser.parse_args()

    rows = read(args.instances)
    groups = collections.defaultdict(lambda: [0, 0.0])
    masters = collections.defaultdict(lambda: [0, 0.0])
    for name, cell, power in rows:
        kind = group(name, cell)
        if kind == "partitions":
            power = args.block_mw
        groups[kind][0] += 1
        groups[kind][1] += power
        masters[(kind, cell)][0] += 1
        masters[(kind, cell)][1] += power
    total = sum(power for _, power in groups.values())

    print("| group | cells | power (mW) | share |")
    print("|---|---|---|---|")
    for kind in sorted(groups, key=lambda kind: -groups[kind][1]):
        count, power = groups[kind]
        print(f"| {kind} | {count:,} | {power:.2f} | {100 * power / total:.1f}% |")
    print(f"| total | {sum(count for count, _ in groups.values()):,} | {total:.2f} | |")
    print()
    print("| group | master | cells | power (mW) |")
    print("|---|---|---|---|")
    for (kind, cell), (count, power) in sorted(masters.items(), key=lambda item: -item[1][1])[:args.masters]:
        print(f"| {kind} | {cell} | {count:,} | {power:.2f} |")


if __name__ == "__main__":
    main()
