#!/usr/bin/env python3
"""Register names of the patched synthesis, aligned with the base synthesis"""

import re
import sys

# Yosys names a register after its RTL signal where it can, and numbers the others (_24872_). The
# numbers of a second synthesis differ, so such a register of the patched netlist would meet a
# different register of the same number in the ECO's netlist, which keeps the base's numbers.
# Each numbered flip-flop takes the base's number of the flip-flop with the same named D input,
# and a numbered cell that would then clash takes a free number.
AUTO = re.compile(r"^_\d+_$")
CELL = re.compile(r"^  (sg13g2_\w+) (\\\S+ |[A-Za-z_][\w$]*|_\d+_) ?\($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")


def read_cells(path):
    lines = open(path).read().split("\n")
    cells = []
    index = 0
    while index < len(lines):
        match = CELL.match(lines[index])
        if match:
            pins = {}
            end = index + 1
            while not lines[end].startswith("  );"):
                pin = PIN.match(lines[end])
                if pin:
                    pins[pin.group(1)] = pin.group(2).strip()
                end += 1
            cells.append({"line": index, "master": match.group(1), "name": match.group(2).strip(),
                          "pins": pins})
            index = end
        index += 1
    return lines, cells


def flop_keys(cells):
    keys = {}
    for cell in cells:
        data = cell["pins"].get("D")
        if AUTO.match(cell["name"]) and "RESET_B" in cell["pins"] and data and not AUTO.match(data):
            keys.setdefault(data, []).append(cell["name"])
    return {key: names[0] for key, names in keys.items() if len(names) == 1}


base_path, patched_path, output_path = sys.argv[1:4]
_, base_cells = read_cells(base_path)
lines, cells = read_cells(patched_path)
base_keys = flop_keys(base_cells)
patched_keys = flop_keys(cells)

# Rename the matched flip-flops, then move clashing numbers out of the way
renames = {}
for key, name in patched_keys.items():
    if key in base_keys and base_keys[key] != name:
        renames[name] = base_keys[key]
taken = {cell["name"] for cell in cells}
highest = max(int(name.strip("_")) for name in taken if AUTO.match(name))
targets = set(renames.values())
for cell in cells:
    name = cell["name"]
    if name in targets and name not in renames:
        highest += 1
        renames[name] = f"_{highest}_"
for cell in cells:
    if cell["name"] in renames:
        line = lines[cell["line"]]
        lines[cell["line"]] = line.replace(f" {cell['name']} (", f" {renames[cell['name']]} (", 1)
open(output_path, "w").write("\n".join(lines))
for old, new in sorted(renames.items()):
    print(f"align_names: {old} -> {new}")
print(f"align_names: {len(renames)} cells renamed, {len(patched_keys)} numbered flip-flops in the patched netlist")
