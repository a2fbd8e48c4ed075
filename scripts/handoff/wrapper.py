#!/usr/bin/env python3
import re
import sys

netlist, block, out = sys.argv[1:4]

# PORTS OF THE BLOCK
text = open(netlist).read()
module = re.search(r"^module\s+" + re.escape(block) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"{netlist} has no module {block}")
declared = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(2), re.M)
names = [name.strip() for name in module.group(1).split(",")]
if sorted(names) != sorted(name for _, _, name in declared):
    sys.exit(f"{netlist}: the port list of {block} and its declarations disagree")

# WRAPPER
lines = [f"module {block}_chip ({', '.join(names)});"]
for direction, width, name in declared:
    lines.append(f"  {direction} {width or ''}{name};")
connections = ",\n".join(f"    .{name}({name})" for name in names)
lines.append(f"  {block} u_block (\n{connections});")
lines.append("endmodule")
with open(out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"{out}: {len(names)} ports of {block}")
