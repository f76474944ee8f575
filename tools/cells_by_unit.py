#!/usr/bin/env python3
"""Count the cells of each unit from the per-module cell report of synthesis."""
import re
import sys

own = {}
children = {}
top = None
module = None
for line in open(sys.argv[1]):
    heading = re.match(r"=== (.+) ===", line)
    if heading:
        module = heading.group(1)
        if module == "design hierarchy":
            module = None
            continue
        own[module] = [0, 0.0]
        children[module] = {}
        top = module
        continue
    row = re.match(r"\s+(\d+)\s+(\S+)\s+(\S+)$", line)
    if module and row and row.group(3) not in ("cells", "ports", "submodules"):
        count, area, name = int(row.group(1)), row.group(2), row.group(3)
        if area == "-":
            children[module][name] = children[module].get(name, 0) + count
        else:
            own[module][0] += count
            own[module][1] += float(area)

copies = {top: 1}
order = [top]
for name in order:
    for child, count in children[name].items():
        if child not in copies:
            order.append(child)
        copies[child] = copies.get(child, 0) + copies[name] * count

units = {}
for name, count in copies.items():
    unit = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)
    entry = units.setdefault(unit, [0, 0, 0.0])
    entry[0] += count
    entry[1] += count * own[name][0]
    entry[2] += count * own[name][1]

print("unit\tinstances\tcells\tarea_um2")
for unit, (count, cells, area) in sorted(units.items(), key=lambda item: -item[1][1]):
    print(f"{unit}\t{count}\t{cells}\t{area:.1f}")
print(f"total\t-\t{sum(u[1] for u in units.values())}\t{sum(u[2] for u in units.values()):.1f}")
