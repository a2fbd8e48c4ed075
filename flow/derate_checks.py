#!/usr/bin/env python3
import argparse
import csv
import re
import sys

GROUP = re.compile(r"^(\w+)\s*\(([^()]*)\)\s*\{$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*(;?)$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")
VALUE = re.compile(r'^"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"$')

# Groups that OpenSTA's timing model writer puts under each parent. Any
# other group, in any other place, stops the run.
CHILDREN = {
    None: {"library"},
    "library": {"lu_table_template", "type", "cell"},
    "cell": {"pin", "bus"},
    "bus": {"pin"},
    "pin": {"timing"},
    "timing": {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition"},
    "lu_table_template": set(),
    "type": set(),
    "rise_constraint": set(),
    "fall_constraint": set(),
    "cell_rise": set(),
    "cell_fall": set(),
    "rise_transition": set(),
    "fall_transition": set(),
}
CHECKS = {"setup_rising", "hold_rising", "setup_falling", "hold_falling"}
TREES = {"min_clock_tree_path", "max_clock_tree_path"}
DELAYS = {"rising_edge", "falling_edge", "combinational"} | TREES


class LibertyError(Exception):
    pass


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def read_corrections(path):
    corrections = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            key = (row["pin"], row["related_pin"], row["timing_type"], row["transition"])
            if key in corrections:
                raise LibertyError(f"{path}: {' '.join(key)} is listed twice")
            corrections[key] = (float(row["plain_ns"]), float(row["derated_ns"]))
    return corrections


def read_trees(path):
    trees = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            key = (row["pin"], row["timing_type"], row["timing_sense"], row["transition"])
            if key in trees:
                raise LibertyError(f"{path}: {' '.join(key)} is listed twice")
            trees[key] = (float(row["network_ns"]), float(row["latency_ns"]))
    return trees


def set_tree(lines, pin, kind, trees, used, tolerance):
    """Lines of one clock tree path group, with each value set to the measured latency."""
    senses = [SIMPLE.match(text.strip()).group(2) for _, text in lines
              if SIMPLE.match(text.strip()) and text.strip().startswith("timing_sense")]
    if len(senses) != 1:
        raise LibertyError(f"line {lines[0][0]}: {kind} of {pin} has {len(senses)} timing senses")
    written = []
    table = None
    for number, text in lines:
        group = GROUP.match(text.strip())
        if group and group.group(1) != "timing":
            if group.group(1) not in ("cell_rise", "cell_fall") or group.group(2).strip() != "scalar":
                raise LibertyError(f"line {number}: {kind} of {pin} holds {group.group(1)}({group.group(2)})")
            table = group.group(1).split("_")[1]
            written.append(text)
            continue
        complex_attribute = COMPLEX.match(text.strip())
        if complex_attribute and table:
            value = VALUE.match(complex_attribute.group(2).strip())
            if complex_attribute.group(1) != "values" or not value:
                raise LibertyError(f"line {number}: scalar table of {pin} holds {complex_attribute.group(2)}")
            key = (pin, kind, senses[0], table)
            if key not in trees:
                raise LibertyError(f"line {number}: no measured latency for {' '.join(key)}")
            network, latency = trees[key]
            model = float(value.group(1))
            # The writer gives the delay to the chosen sink's pin alone. A writer
            # that counts the sink's own tree fails here, and the step can go.
            if abs(model - network) > tolerance:
                raise LibertyError(f"line {number}: {' '.join(key)} is {model:.5f} ns in the model, the delay to "
                                   f"the sink pin is {network:.5f} ns and the latency {latency:.5f} ns")
            used.add(key)
            indent = text[:len(text) - len(text.lstrip())]
            written.append(f'{indent}values("{latency:.5f}");')
            continue
        if text.strip() == "}" and table:
            table = None
        written.append(text)
    return written


def derate_check(lines, pin, corrections, used, tolerance):
    """Lines of one timing group of setup or hold type, with its tables' values moved by the derate."""
    attributes = {}
    for number, text in lines:
        simple = SIMPLE.match(text.strip())
        if simple and simple.group(3):
            attributes[simple.group(1)] = unquote(simple.group(2))
    extra = set(attributes) - {"related_pin", "timing_type"}
    if extra:
        raise LibertyError(f"line {lines[0][0]}: check on {pin} has {', '.join(sorted(extra))}, which the derate cannot follow")
    if "related_pin" not in attributes:
        raise LibertyError(f"line {lines[0][0]}: check on {pin} has no related_pin")
    related, kind = attributes["related_pin"], attributes["timing_type"]

    written = []
    table = None
    for number, text in lines:
        group = GROUP.match(text.strip())
        if group and group.group(1) != "timing":
            if group.group(1) not in ("rise_constraint", "fall_constraint"):
                raise LibertyError(f"line {number}: check on {pin} holds a {group.group(1)} table")
            if group.group(2).strip() != "scalar":
                raise LibertyError(f"line {number}: {group.group(1)} of {pin} has template {group.group(2)}, not scalar")
            table = (group.group(1).split("_")[0], 0)
            written.append(text)
            continue
        complex_attribute = COMPLEX.match(text.strip())
        if complex_attribute and not table:
            raise LibertyError(f"line {number}: check on {pin} has {complex_attribute.group(1)} outside its tables")
        if complex_attribute:
            if complex_attribute.group(1) != "values":
                raise LibertyError(f"line {number}: scalar table of {pin} holds {complex_attribute.group(1)}")
            value = VALUE.match(complex_attribute.group(2).strip())
            if not value or table[1]:
                raise LibertyError(f"line {number}: scalar table of {pin} holds {complex_attribute.group(2)}")
            key = (pin, related, kind, table[0])
            if key not in corrections:
                raise LibertyError(f"line {number}: no measured derate for {' '.join(key)}")
            plain, derated = corrections[key]
            model = float(value.group(1))
            if abs(model - plain) > tolerance:
                raise LibertyError(f"line {number}: {' '.join(key)} is {model:.5f} ns in the model but {plain:.5f} ns "
                                   f"as measured without derates")
            used.add(key)
            indent = text[:len(text) - len(text.lstrip())]
            written.append(f'{indent}values("{model + derated - plain:.5f}");')
            table = (table[0], 1)
            continue
        if text.strip() == "}" and table:
            if not table[1]:
                raise LibertyError(f"line {number}: scalar table of {pin} has no values")
            table = None
        written.append(text)
    return written


def derate(lines, corrections, tolerance, trees=None):
    stack = []
    out = []
    used = set()
    trees_used = set()
    timing = None
    pin = None
    for number, raw in enumerate(lines, 1):
        text = raw.rstrip("\n")
        stripped = text.strip()
        if not stripped:
            if timing is not None:
                timing.append((number, text))
            else:
                out.append(text)
            continue
        group = GROUP.match(stripped)
        if group:
            name = group.group(1)
            parent = stack[-1] if stack else None
            if name not in CHILDREN.get(parent, set()):
                raise LibertyError(f"line {number}: group {name} inside {parent or 'the file'}")
            stack.append(name)
            if name == "pin":
                pin = unquote(group.group(2).strip())
            if name == "timing":
                timing = []
        elif stripped == "}":
            if not stack:
                raise LibertyError(f"line {number}: unbalanced brace")
            name = stack.pop()
            if name == "timing":
                timing.append((number, text))
                kinds = [SIMPLE.match(line.strip()).group(2) for _, line in timing
                         if SIMPLE.match(line.strip()) and line.strip().startswith("timing_type")]
                if len(kinds) != 1:
                    raise LibertyError(f"line {timing[0][0]}: timing group of {pin} has {len(kinds)} timing types")
                if kinds[0] in CHECKS:
                    out.extend(derate_check(timing, pin, corrections, used, tolerance))
                elif kinds[0] in TREES and trees is not None:
                    out.extend(set_tree(timing, pin, kinds[0], trees, trees_used, tolerance))
                elif kinds[0] in DELAYS:
                    out.extend(line for _, line in timing)
                else:
                    raise LibertyError(f"line {timing[0][0]}: timing type {kinds[0]} of {pin} is not known here")
                timing = None
                continue
        elif not (COMPLEX.match(stripped) or SIMPLE.match(stripped)):
            raise LibertyError(f"line {number}: cannot read {stripped!r}")
        elif SIMPLE.match(stripped) and not SIMPLE.match(stripped).group(3) and not COMPLEX.match(stripped):
            # The writer leaves the semicolon off the cell's area alone.
            if SIMPLE.match(stripped).group(1) != "area":
                raise LibertyError(f"line {number}: attribute without semicolon: {stripped!r}")
        if timing is not None:
            timing.append((number, text))
        else:
            out.append(text)
    if stack:
        raise LibertyError(f"end of file inside {stack[-1]}")
    unused = set(corrections) - used
    if unused:
        raise LibertyError(f"{len(unused)} measured derates match no check in the model, "
                           f"among them {' '.join(sorted(unused)[0])}")
    if trees is not None and set(trees) - trees_used:
        raise LibertyError(f"{len(set(trees) - trees_used)} measured latencies match no clock tree path in the model, "
                           f"among them {' '.join(sorted(set(trees) - trees_used)[0])}")
    return out, len(used), len(trees_used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--derates", required=True)
    parser.add_argument("--clock-trees")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, default=0.001)
    args = parser.parse_args()
    try:
        with open(args.liberty) as stream:
            lines = stream.readlines()
        trees = read_trees(args.clock_trees) if args.clock_trees else None
        out, count, tree_count = derate(lines, read_corrections(args.derates), args.tolerance, trees)
    except (LibertyError, KeyError, ValueError) as error:
        print(f"{args.liberty}: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"{args.out}: {count} setup and hold values derated")
    if trees is not None:
        print(f"{args.out}: {tree_count} clock tree path values set to the measured latency")
    return 0


if __name__ == "__main__":
    sys.exit(main())
