#!/usr/bin/env python3
import argparse
import csv
import sys

import numpy as np

LONG_NET = 200.0  # um


def fail(message):
    sys.exit(f"compare.py: {message}")


def read_table(path, columns, empty=False):
    table = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if len(words) < columns:
                fail(f"{path}: unparsed line: {line.strip()}")
            try:
                table[words[0]] = [float(word) for word in words[1:columns]]
            except ValueError:
                if words[1:columns] != ["missing"] * (columns - 1):
                    fail(f"{path}: unparsed line: {line.strip()}")
    if not table and not empty:
        fail(f"{path}: empty")
    return table


def total_capacitance(path):
    nets = {}
    unit = None
    names = {}
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                nets[names.get(words[1], words[1]).replace("\\", "")] = float(words[2])
            elif in_map and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
                else:
                    in_map = False
    if unit != ["1", "PF"] or not nets:
        fail(f"{path}: no nets or capacitance unit {unit}")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Estimated against extracted timing and capacitance")
    parser.add_argument("--routed", required=True, help="prefix of the routed run")
    parser.add_argument("--estimate", nargs=2, action="append", required=True, metavar=("LABEL", "PREFIX"))
    parser.add_argument("--wires", required=True, help="routed wire table of the top")
    parser.add_argument("--worst", type=int, default=200)
    arguments = parser.parse_args()

    routed = read_table(arguments.routed + ".txt", 2)
    routed_ends = read_table(arguments.routed + ".endpoints", 2)
    routed_nets = read_table(arguments.routed + ".nets", 3, empty=True)
    routed_spef = total_capacitance(arguments.routed + "_slow.spef")
    with open(arguments.wires) as stream:
        rows = list(csv.reader(stream))
    length = {row[0]: sum(float(value) for value in row[3:10]) for row in rows[1:]}

    worst = sorted(routed_ends, key=lambda pin: routed_ends[pin][0])[:arguments.worst]
    lines = []
    header = ["figure", "routed"] + [label for label, _ in arguments.estimate]
    rows = {key: [f"{value[0]:.3f}"] for key, value in routed.items()}
    for name, value in routed_nets.items():
        rows[f"{name} wire capacitance (pF)"] = [f"{value[0]:.4f}"]
        rows[f"{name} wire delay (ns)"] = [f"{value[1]:.3f}"]
    rows[f"worst {arguments.worst} endpoints: estimate - routed slack, median (ns)"] = ["0"]
    rows[f"worst {arguments.worst} endpoints: estimate - routed slack, max (ns)"] = ["0"]
    rows[f"worst {arguments.worst} endpoints: estimate - routed slack, min (ns)"] = ["0"]
    rows[f"worst {arguments.worst} endpoints: failing routed, passing estimate"] = [str(sum(routed_ends[pin][0] < 0 for pin in worst))]
    rows[f"nets >= {LONG_NET:.0f} um: estimate/extracted capacitance, median"] = ["1"]
    rows[f"nets >= {LONG_NET:.0f} um: estimate/extracted capacitance, 5%"] = ["1"]
    rows[f"nets >= {LONG_NET:.0f} um: estimate/extracted capacitance, 95%"] = ["1"]
    rows["all nets: estimate/extracted total capacitance"] = ["1"]
    rows["worst endpoints absent from the estimate"] = ["0"]

    for label, prefix in arguments.estimate:
        summary = read_table(prefix + ".txt", 2)
        pins = read_table(prefix + ".pins", 3)
        nets = read_table(prefix + ".nets", 3, empty=not routed_nets)
        spef = total_capacitance(prefix + "_slow.spef")
        for key in routed:
            rows[key].append(f"{summary[key][0]:.3f}")
        for name in routed_nets:
            rows[f"{name} wire capacitance (pF)"].append(f"{nets[name][0]:.4f}")
            rows[f"{name} wire delay (ns)"].append(f"{nets[name][1]:.3f}")
        missing = [pin for pin in worst if pin not in pins]
        if len(missing) > 0.1 * len(worst):
            fail(f"{prefix}.pins lacks {len(missing)} of the worst endpoints, e.g. {missing[0]}")
        rows["worst endpoints absent from the estimate"].append(str(len(missing)))
        worst_here = [pin for pin in worst if pin in pins]
        difference = np.array([pins[pin][0] - routed_ends[pin][0] for pin in worst_here])
        key = f"worst {arguments.worst} endpoints: estimate - routed slack"
        rows[key + ", median (ns)"].append(f"{np.median(difference):+.3f}")
        rows[key + ", max (ns)"].append(f"{difference.max():+.3f}")
        rows[key + ", min (ns)"].append(f"{difference.min():+.3f}")
        missed = sum(routed_ends[pin][0] < 0 <= pins[pin][0] for pin in worst_here)
        rows[f"worst {arguments.worst} endpoints: failing routed, passing estimate"].append(str(missed))
        common = [net for net in routed_spef if net in spef and length.get(net, 0) >= LONG_NET]
        if len(common) < 100:
            fail(f"{prefix}_slow.spef shares only {len(common)} long nets with the routed SPEF")
        ratio = np.array([spef[net] / routed_spef[net] for net in common])
        key = f"nets >= {LONG_NET:.0f} um: estimate/extracted capacitance"
        rows[key + ", median"].append(f"{np.median(ratio):.3f}")
        rows[key + ", 5%"].append(f"{np.percentile(ratio, 5):.3f}")
        rows[key + ", 95%"].append(f"{np.percentile(ratio, 95):.3f}")
        shared = [net for net in routed_spef if net in spef]
        rows["all nets: estimate/extracted total capacitance"].append(
            f"{sum(spef[net] for net in shared) / sum(routed_spef[net] for net in shared):.3f}")

    lines.append("| " + " | ".join(header) + " |")
    lines.append("|" + "---|" * len(header))
    for key, values in rows.items():
        lines.append(f"| {key} | " + " | ".join(values) + " |")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
