#!/usr/bin/env python3
import argparse
import csv
import os
import sys

FIGURES = {"input": ("setup", "hold"), "output": ("clock to output, max", "clock to output, min")}


def read(path):
    with open(path) as stream:
        return {row["port"]: row for row in csv.DictReader(stream, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    lines = ["level\tcorner\tgroup\tports\tfigure\tmodel_ns\trouted_ns\tdifference_ns\tport"]
    for level in args.levels:
        for corner in args.corners:
            model_path = os.path.join(args.dir, f"{level}_{corner}.model.tsv")
            routed_path = os.path.join(args.dir, f"{level}_{corner}.routed.tsv")
            missing = [path for path in (model_path, routed_path) if not os.path.exists(path)]
            if missing:
                faults.extend(f"{level} {corner}: no {path}" for path in missing)
                continue
            model, routed = read(model_path), read(routed_path)
            if set(model) != set(routed):
                faults.append(f"{level} {corner}: the sessions timed different ports "
                              f"({len(set(model) ^ set(routed))} in one only)")
            groups = {}
            for port in sorted(set(model) & set(routed)):
                groups.setdefault((model[port]["group"], model[port]["direction"]), []).append(port)
            for (group, direction), ports in groups.items():
                labels = FIGURES[direction]
                for figure, label in (("max_ns", labels[0]), ("min_ns", labels[1])):
                    worst = None
                    for port in ports:
                        a, b = model[port][figure], routed[port][figure]
                        if a in ("none", "held") or b in ("none", "held"):
                            if a != b:
                                faults.append(f"{level} {corner} {port} {label}: model {a}, routed {b}")
                            continue
                        difference = float(a) - float(b)
                        if worst is None or abs(difference) > abs(worst[0]):
                            worst = (difference, port, float(a), float(b))
                    if worst is None:
                        lines.append(f"{level}\t{corner}\t{group}\t{len(ports)}\t{label}\t-\t-\t-\tuntimed")
                        continue
                    difference, port, a, b = worst
                    lines.append(f"{level}\t{corner}\t{group}\t{len(ports)}\t{label}\t{a:.3f}\t{b:.3f}\t{difference:+.3f}\t{port}")
                    if abs(difference) > args.bound:
                        faults.append(f"{level} {corner} {group} {label}: {port} differs by {difference:+.3f} ns")

    summary = os.path.join(args.dir, "summary.tsv")
    with open(summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"{len(faults)} differences over {args.bound} ns or untimed views; figures in {summary}")
        return 1
    print(f"every port within {args.bound} ns of the routed level; figures in {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
