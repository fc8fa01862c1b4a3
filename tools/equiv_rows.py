#!/usr/bin/env python3
"""Renames the rows of register arrays in a synthesized netlist as the equivalence reference names them.

    tools/equiv_rows.py REFERENCE.v NETLIST.v OUT.v ARRAY=ALIAS...

Synthesis names the flops of an array whose rows sit behind clock gates of their own as one row,
NAME[0][b], counting from row 0 at bit 0. The reference (gatesyn ref --names slang) counts the rows
from the top, row 0 highest, and names row 0 after the output that copies it (ALIAS). eqcheck pairs
registers by name first, so it paired each row with the wrong one and its proof ran out of time.
Names guide the search and are not believed, so the renaming changes nothing that is proved.
"""

import re
import sys


def fail(message):
    print(f"equiv_rows: {message}")
    sys.exit(1)


if len(sys.argv) < 5:
    fail("usage: equiv_rows.py REFERENCE.v NETLIST.v OUT.v ARRAY=ALIAS...")
reference_path, netlist_path, out_path = sys.argv[1:4]
arrays = {}
for item in sys.argv[4:]:
    array, _, alias = item.partition("=")
    if not array or not alias:
        fail(f"bad array item {item}")
    arrays[array] = alias

# Wire widths of the reference
wire_pattern = re.compile(r"^\s*wire\s+\[(\d+):(\d+)\]\s+\\(\S+)\s*;")
wires = {}
with open(reference_path) as reference:
    for line in reference:
        match = wire_pattern.match(line)
        if match:
            wires[match.group(3)] = (int(match.group(1)), int(match.group(2)))

# Flops of each array in the netlist, as NAME[0][b]
with open(netlist_path) as netlist:
    text = netlist.read()
flop_pattern = re.compile(r"\\(\S+?)\[0\]\[(\d+)\](\$_\w+)")
bits = {}
for match in flop_pattern.finditer(text):
    path = match.group(1)
    for array in arrays:
        if path.endswith("." + array):
            bits.setdefault(path, set()).add(int(match.group(2)))
if not bits:
    fail("no flops of the named arrays in " + netlist_path)

# New names, row by row
renames = {}
for path, found in sorted(bits.items()):
    array = next(name for name in arrays if path.endswith("." + name))
    alias = path[: path.rindex(".")] + "." + arrays[array]
    if alias not in wires or path not in wires:
        fail(f"the reference has no wire {alias} or {path}")
    alias_high, alias_low = wires[alias]
    width = alias_high - alias_low + 1
    total = max(found) + 1
    rows = total // width
    if total % width or sorted(found) != list(range(total)):
        fail(f"{path} has {len(found)} flops, not whole rows of {width}")
    rest_high, rest_low = wires[path]
    if rest_low != 0 or rest_high + 1 != (rows - 1) * width:
        fail(f"{path} in the reference is not {rows - 1} rows of {width}")
    for bit in found:
        row, offset = divmod(bit, width)
        if row == 0:
            renames[(path, bit)] = f"{alias}[{alias_low + offset}]"
        else:
            renames[(path, bit)] = f"{path}[{(rows - 1 - row) * width + offset}]"


def rename(match):
    path, bit, tag = match.group(1), int(match.group(2)), match.group(3)
    if (path, bit) not in renames:
        return match.group(0)
    return "\\" + renames[(path, bit)] + tag


with open(out_path, "w") as out:
    out.write(flop_pattern.sub(rename, text))
print(f"equiv_rows: {len(renames)} flops of {len(bits)} arrays renamed as the reference's rows")
