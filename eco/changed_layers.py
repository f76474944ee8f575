#!/usr/bin/env python3
# Metal and via layers that a layout change touches

import collections
import re
import sys

LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]


def layers_of(statement):
    """Layers of one routing statement: its wire's layer, and both metals and the cut of a via."""
    found = set()
    layer = re.match(r"(?:\+ ROUTED|\+ FIXED|NEW)\s+(M\d)", statement)
    if not layer:
        return found
    found.add(layer.group(1))
    for via in re.findall(r"\bVIA(\d)(\d)\w*", statement):
        low, high = sorted(int(level) for level in via)
        found.update({f"M{low}", f"V{low}", f"M{high}"})
    return found


def read_routes(path):
    """Each net's routing statements, regular and special nets apart."""
    routes = collections.defaultdict(collections.Counter)
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("SPECIALNETS"):
                section = "special"
                continue
            if stripped.startswith("NETS"):
                section = "regular"
                continue
            if stripped.startswith("END SPECIALNETS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            match = re.match(r"-\s+(\S+)", stripped)
            if match:
                net = (section, match.group(1))
                continue
            if net and re.match(r"(\+ ROUTED|\+ FIXED|NEW)\s", stripped):
                routes[net][stripped.rstrip(" ;")] += 1
    return routes


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: changed_layers.py START.def FINAL.def REPORT")
    start = read_routes(sys.argv[1])
    final = read_routes(sys.argv[2])
    if not start or not final:
        sys.exit("changed layers: a DEF holds no routing")
    changed = collections.Counter()
    nets = collections.defaultdict(set)
    for net in set(start) | set(final):
        difference = (start.get(net, collections.Counter()) - final.get(net, collections.Counter())) \
            + (final.get(net, collections.Counter()) - start.get(net, collections.Counter()))
        for statement, count in difference.items():
            touched = layers_of(statement)
            if not touched:
                sys.exit(f"changed layers: unparsed routing statement of {net[1]}: {statement}")
            for layer in touched:
                changed[layer] += count
                nets[layer].add(net)
    with open(sys.argv[3], "w") as report:
        report.write("layer\tstate\tstatements\tnets\n")
        for layer in LAYERS:
            state = "changed" if changed[layer] else "unchanged"
            report.write(f"{layer}\t{state}\t{changed[layer]}\t{len(nets[layer])}\n")
    print("changed layers: " + (", ".join(layer for layer in LAYERS if changed[layer]) or "none")
          + "; unchanged: " + ", ".join(layer for layer in LAYERS if not changed[layer]))


if __name__ == "__main__":
    main()
