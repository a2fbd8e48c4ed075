#!/usr/bin/env python3
"""Counts the markers of a KLayout report by rule, and names the masters on
either side of each marker from the DEF that the GDS was streamed from."""
import bisect
import collections
import re
import sys
import xml.etree.ElementTree as tree

report, def_file, lef = sys.argv[1], sys.argv[2], sys.argv[3]
items = tree.parse(report).getroot().find("items")
if items is None:
    sys.exit(f"{report}: no items section")
rules = collections.Counter()
places = []
for item in items.findall("item"):
    rule = item.findtext("category").strip("'")
    rules[rule] += 1
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", item.findtext("values/value") or "")]
    if numbers:
        places.append((rule, sum(numbers[0::2]) / len(numbers[0::2]), sum(numbers[1::2]) / len(numbers[1::2])))
print(f"{report}: {sum(rules.values())} markers " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))

with open(lef) as file:
    sizes = {name: float(width) for name, width in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY", file.read(), re.S)}
with open(def_file) as file:
    text = file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = collections.defaultdict(list)
for name, master, x, y in re.findall(r"- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?PLACED \( (\d+) (\d+) \)", text):
    left = int(x) / units
    rows[round(int(y) / units, 3)].append((left, left + sizes.get(master, 0.0), master))
for row in rows.values():
    row.sort()
height = 3.78
pairs = collections.Counter()
for rule, x, y in places:
    row = rows.get(round(int(y / height) * height, 3), [])
    at = bisect.bisect_left([cell[0] for cell in row], x)
    near = tuple(sorted(cell[2] for cell in row[max(0, at - 2):at + 2] if cell[0] - 0.5 <= x <= cell[1] + 0.5))
    pairs[(rule,) + near] += 1
for key, count in pairs.most_common(20):
    print(f"  {count:6d}  {key[0]} beside {' and '.join(key[1:])}")
