#!/usr/bin/env python3
"""Moves every sg13g2_decap_4 of a DEF right by a distance in DEF units."""
import re
import sys

source, target, distance = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(source) as file:
    text = file.read()
pattern = re.compile(r"(- \S+ sg13g2_decap_4 \+ SOURCE DIST \+ PLACED )\( (\d+) (\d+) \)")
text, count = pattern.subn(lambda match: f"{match.group(1)}( {int(match.group(2)) + distance} {match.group(3)} )", text)
if not count:
    sys.exit(f"{source}: no placed sg13g2_decap_4")
with open(target, "w") as file:
    file.write(text)
print(f"{count} sg13g2_decap_4 moved by {distance} units into {target}")
