#!/usr/bin/env python3
import argparse
import collections
import re
import sys

KINDS = (
    ("memory", re.compile(r"^(sky130_sram_\w+|RM_IHPSG13_\w+)$")),
    ("clock gate", re.compile(r"^(sky130_fd_sc_hd__s?dlclkp_\d+|sg13g2_s?lgcp_\d+)$")),
)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def cells(path, prefix=""):
    found = {}
    with open(path) as stream:
        text = stream.read()
    for master, name in INSTANCE.findall(text):
        for kind, pattern in KINDS:
            if pattern.match(master):
                name = prefix + name.lstrip("\\")
                # The leaf is the kit cell inside the wrapper (u_cell, u_macro, u_macro_low).
                wrapper = name.rsplit(".", 1)[0]
                found.setdefault(wrapper, (kind, []))[1].append(f"{name.rsplit('.', 1)[1]} {master}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--part-instances", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reference = cells(args.reference)
    ported = cells(args.top)
    for instance in args.part_instances:
        ported.update(cells(args.part, instance + "."))

    faults = []
    rows = []
    for wrapper in sorted(set(reference) | set(ported)):
        if wrapper not in reference:
            faults.append(f"{wrapper} is only in the SG13G2 netlists")
            continue
        if wrapper not in ported:
            faults.append(f"{wrapper} is only in the reference netlist")
            continue
        kind, old = reference[wrapper]
        new_kind, new = ported[wrapper]
        if kind != new_kind:
            faults.append(f"{wrapper} holds a {kind} in the reference and a {new_kind} in the SG13G2 netlists")
        rows.append((wrapper, kind, ", ".join(sorted(old)), ", ".join(sorted(new))))

    with open(args.out, "w") as stream:
        stream.write("wrapper\tkind\treference\tSG13G2\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    counts = collections.Counter()
    for wrapper, kind, old, new in rows:
        counts[kind, "wrappers"] += 1
        counts[kind, "reference cells"] += old.count(",") + 1
        counts[kind, "SG13G2 cells"] += new.count(",") + 1
    for (kind, what), count in sorted(counts.items()):
        print(f"{kind}: {count} {what}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults or not rows:
        print(f"{len(faults)} wrappers differ; table in {args.out}")
        return 1
    print(f"every memory and clock-gate wrapper is in both; table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
