#!/usr/bin/env python3
# Spares for the mapped patch

import argparse
import json
import pathlib
import re
import sys

OUTPUTS = {"Y", "QN"}
KINDS = (("XNOR2", "xnor2"), ("XOR2", "xor2"), ("NAND2", "nand2"), ("NOR2", "nor2"), ("AOI21", "aoi21"),
         ("OAI21", "oai21"), ("AOI22", "aoi22"), ("OAI22", "oai22"), ("INV", "inv"), ("BUF", "buf"),
         ("SDFH", "sdfh"))


def say(text):
    print(f"spares: {text}", flush=True)


def fail(text):
    sys.exit(f"spares: {text}")


def kind_of(master):
    for prefix, kind in KINDS:
        if master.startswith(prefix):
            return kind
    fail(f"{master} is no spare function")


def read_def(path, wanted_nets):
    """Places of the components, and the pins of the nets asked for."""
    places = {}
    masters = {}
    pins = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    masters[name] = match.group(2)
                    places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                    current = current if current in wanted_nets else None
                    if current:
                        pins[current] = []
                if current:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        pins[current].append((inst.replace("\\", ""), pin))
                    if line.rstrip().endswith(";"):
                        current = None
    return places, masters, pins


def read_mapped(path):
    text = pathlib.Path(path).read_text()
    cells = []
    for master, name, body in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        connections = dict(re.findall(r"\.(\w+)\((\S+?)\)", body))
        cells.append({"name": name, "master": master, "pins": connections})
    if not cells:
        fail(f"{path} holds no cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description="assign spares of one group, or its neighbours, to the patch")
    parser.add_argument("patch", type=pathlib.Path, help="patch.json")
    parser.add_argument("mapped", help="the patch mapped onto spare masters")
    parser.add_argument("def_file", help="DEF of the base layout")
    parser.add_argument("assignment", type=pathlib.Path, help="assignment for the rewiring stage")
    parser.add_argument("report", type=pathlib.Path, help="spares used, for the record")
    args = parser.parse_args()

    patch = json.loads(args.patch.read_text())
    mapped = read_mapped(args.mapped)

    # Name every net of the patch as the layout will have it
    net_of = {}
    base_nets = set()
    for target in patch["targets"]:
        for item in target["inputs"]:
            if item["kind"] == "base_net":
                net_of[item["signal"]] = ("base", item["net"])
                base_nets.add(item["net"])
            elif item["kind"] == "new_register":
                net_of[item["signal"]] = ("new", f"{item['register'].split('$')[0]}_qn")
            else:
                fail(f"{target['name']} reads {item['key']} directly, which the rewiring does not join")
        if target["kind"] == "register":
            net_of[target["signal"]] = ("new", f"{target['name'].split('$')[0]}_d")
        else:
            net_of[target["signal"]] = ("new", f"{target['name'].replace('[', '_').replace(']', '')}_eco")
    for cell in mapped:
        for pin, net in cell["pins"].items():
            if net not in net_of:
                net_of[net] = ("new", f"u_status.eco_discard{net.strip('_')}")
    old_drivers = {}
    for target in patch["targets"]:
        if target["kind"] == "output":
            old_drivers[target["name"]] = target["name"]
    places, masters, pins = read_def(args.def_file, base_nets | set(old_drivers))
    missing = base_nets - set(pins)
    if missing:
        fail(f"nets not in the base DEF: {', '.join(sorted(missing))}")

    # Places that the patch joins: every pin of the base nets it reads, and the port buffers it drives
    joins = []
    for net in sorted(base_nets):
        for inst, pin in pins[net]:
            if inst in places:
                joins.append(places[inst])
    for port in old_drivers:
        for inst, pin in pins.get(port, []):
            if inst in places:
                joins.append(places[inst])
    if not joins:
        fail("the patch joins no placed pin")

    # The spares of each group
    groups = {}
    for name, master in masters.items():
        match = re.match(r"spare_(\d+)_([a-z0-9]+)_(\d+)$", name)
        if match and match.group(2) not in ("tie",):
            groups.setdefault(int(match.group(1)), []).append(name)
    if not groups:
        fail("the base DEF holds no spare")
    centres = {}
    for group, names in groups.items():
        xs = [places[name][0] for name in names]
        ys = [places[name][1] for name in names]
        centres[group] = (sum(xs) / len(xs), sum(ys) / len(ys))

    def cost(group):
        x, y = centres[group]
        return sum(abs(x - jx) + abs(y - jy) for jx, jy in joins) / len(joins)

    # Take cells of the nearest group first, then of its nearest neighbours
    flops = [target for target in patch["targets"] if target["kind"] == "register"]
    needs = [(cell["name"], cell["master"]) for cell in mapped]
    needs += [(target["name"], "SDFHx1_ASAP7_75t_R") for target in flops]
    order = sorted(groups, key=cost)
    first = order[0]
    order = [first] + sorted(order[1:], key=lambda group: abs(centres[group][0] - centres[first][0])
                             + abs(centres[group][1] - centres[first][1]))
    free = {group: sorted(groups[group]) for group in groups}
    taken = []
    for need, master in needs:
        kind = kind_of(master)
        flavour = master.rsplit("_", 1)[1]
        chosen = None
        for group in order:
            matches = [name for name in free[group] if kind_of(masters[name]) == kind]
            if not matches:
                continue
            # The same master first, then the same flavour, then any size of the function
            matches.sort(key=lambda name: (masters[name] != master, not masters[name].endswith(flavour), name))
            chosen = matches[0]
            free[group].remove(chosen)
            taken.append((need, master, chosen, group))
            break
        if chosen is None:
            fail(f"no spare {kind} is left for {need}")
    used_groups = sorted({group for _, _, _, group in taken}, key=order.index)
    say(f"group {first} lies {cost(first):.1f} um on average from the {len(joins)} pins that the patch joins")
    if len(used_groups) > 2:
        fail(f"the patch takes spares of {len(used_groups)} groups, more than a group and its neighbour")

    # Write the cells, their pins and the flops' roles
    spare_of = {need: spare for need, _, spare, _ in taken}
    lines = []
    for cell in mapped:
        spare = spare_of[cell["name"]]
        lines.append(["cell", spare, masters[spare], cell["master"]])
        for pin, net in sorted(cell["pins"].items()):
            kind, name = net_of[net]
            lines.append(["pin", spare, pin, kind, name])
    for target in flops:
        spare = spare_of[target["name"]]
        lines.append(["flop", spare, masters[spare], target["name"]])
        lines.append(["pin", spare, "D", *net_of[target["signal"]]])
        lines.append(["pin", spare, "QN", "new", f"{target['name'].split('$')[0]}_qn"])
        clock = patch["new_registers"][target["name"]]["clock"]
        lines.append(["clock", spare, clock["kind"], clock["name"]])
    for target in patch["targets"]:
        if target["kind"] == "output":
            lines.append(["port", target["name"], *net_of[target["signal"]]])
    args.assignment.parent.mkdir(parents=True, exist_ok=True)
    args.assignment.write_text("".join("\t".join(line) + "\n" for line in lines))

    # Report each spare, its group and its distance to the base pins that it joins
    args.report.parent.mkdir(parents=True, exist_ok=True)
    rows = ["instance\tmaster\tgroup\tfunction\tdistance_um"]
    for need, master, spare, group in taken:
        x, y = places[spare]
        joined = []
        for line in lines:
            if line[0] == "pin" and line[1] == spare and line[3] == "base":
                joined += [places[inst] for inst, pin in pins[line[4]] if inst in places]
        if joined:
            distance = min(abs(x - jx) + abs(y - jy) for jx, jy in joined)
        else:
            distance = abs(x - centres[group][0]) + abs(y - centres[group][1])
        rows.append(f"{spare}\t{masters[spare]}\t{group}\t{need}\t{distance:.1f}")
    args.report.write_text("\n".join(rows) + "\n")
    counts = {}
    for _, _, spare, _ in taken:
        counts[kind_of(masters[spare])] = counts.get(kind_of(masters[spare]), 0) + 1
    group_counts = {}
    for name in groups[first]:
        group_counts[kind_of(masters[name])] = group_counts.get(kind_of(masters[name]), 0) + 1
    say(f"{len(taken)} spares of group(s) {', '.join(map(str, used_groups))}: "
        + ", ".join(f"{kind} {count} of {group_counts.get(kind, 0)}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
