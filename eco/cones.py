#!/usr/bin/env python3
# Fan-in cones of the ECO targets

import argparse
import json
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CONSTANT = re.compile(r"^\d+'[bh]([01])$")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path):
    """Cells as name -> (master, {pin: net}) and the ports of the netlist's module."""
    text = path.read_text()
    module = re.search(r"^module\s+\w+\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"eco cones: {path} holds no module")
    body = module.group(2)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"eco cones: {path} has assign statements, which this script does not follow")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    macro_nets = set()
    for master, name, pins in CELL.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        # Macros are never part of a cone, so only their output nets are noted
        if master.startswith("fakeregfile"):
            for out in re.findall(r"\.\w+_out\s*\((.*?)\)\s*(?:,|$)", pins, re.S):
                macro_nets.update(net.strip().lstrip("\\") for net in out.strip("{} \n").split(","))
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name.lstrip("\\").strip()] = (master, {pin: net.lstrip("\\") for pin, net in connections.items()})
    return cells, ports, macro_nets


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of new and changed registers and outputs")
    parser.add_argument("netlist", type=pathlib.Path, help="synthesized netlist of the patched RTL")
    parser.add_argument("targets", type=pathlib.Path, help="targets: new registers, changed registers and outputs")
    parser.add_argument("out", type=pathlib.Path, help="cones as JSON")
    parser.add_argument("listing", type=pathlib.Path, help="the same as tab-separated lines for the layout script")
    args = parser.parse_args()

    cells, ports, macro_nets = read_netlist(args.netlist)
    targets = json.loads(args.targets.read_text())
    print(f"eco cones: {len(cells)} cells, {len(ports)} port bits in {args.netlist}")

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    sys.exit(f"eco cones: net {net} has two drivers")
                drivers[net] = (name, pin)
    unknown = sorted({pin for master, pins in cells.values() for pin in pins}
                     - OUTPUT_PINS - {"A", "B", "C", "D", "A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2",
                                      "D1", "D2", "CI", "CLK", "ENA", "SE", "SI", "RESETN", "SETN", "E", "S"})
    if unknown:
        sys.exit(f"eco cones: pins of unknown direction: {' '.join(unknown)}")

    # Walk back from each target's sink net to registers, ports and constants
    cone_cells = {}
    leaves = {}

    visited = set()

    def walk(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            constant = CONSTANT.match(current)
            if constant:
                leaves[current] = {"kind": "constant", "value": int(constant.group(1))}
                continue
            if ports.get(current) == "input":
                leaves[current] = {"kind": "port", "port": current}
                continue
            if current in macro_nets:
                sys.exit(f"eco cones: a cone reaches the macro output {current}, which this ECO does not handle")
            if current not in drivers:
                sys.exit(f"eco cones: net {current} has no driver")
            name, pin = drivers[current]
            master, pins = cells[name]
            if is_register(master):
                leaves[current] = {"kind": "register", "register": name, "pin": pin}
                continue
            cone_cells[name] = (master, pins)
            for input_pin, input_net in pins.items():
                if input_pin not in OUTPUT_PINS:
                    stack.append(input_net)

    registers = []
    for name in targets["new_registers"] + targets["changed_registers"]:
        if name not in cells or not is_register(cells[name][0]):
            sys.exit(f"eco cones: target register {name} is not a register of the netlist")
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and pin != "CLK":
                walk(net)
        registers.append({"name": name, "master": master, "pins": pins,
                          "new": name in targets["new_registers"]})
    outputs = []
    for port in targets["changed_outputs"]:
        if ports.get(port) != "output":
            sys.exit(f"eco cones: target {port} is not an output port")
        net = port
        if net not in drivers:
            sys.exit(f"eco cones: output {port} has no driver in the netlist")
        walk(net)
        outputs.append({"port": port, "net": net})

    cone = {"registers": registers, "outputs": outputs,
            "cells": [{"name": name, "master": master, "pins": pins}
                      for name, (master, pins) in sorted(cone_cells.items())],
            "leaves": leaves}
    args.out.write_text(json.dumps(cone, indent=1) + "\n")

    # Write one line a record, fields parted by tabs, for the layout script
    lines = []
    for register in registers:
        lines.append(["register", register["name"], register["master"], "new" if register["new"] else "changed"])
        lines += [["pin", register["name"], pin, net] for pin, net in sorted(register["pins"].items())]
    for cell in cone["cells"]:
        lines.append(["cell", cell["name"], cell["master"]])
        lines += [["pin", cell["name"], pin, net] for pin, net in sorted(cell["pins"].items())]
    for output in outputs:
        lines.append(["output", output["port"], output["net"]])
    for net, leaf in sorted(leaves.items()):
        if leaf["kind"] == "register":
            lines.append(["leaf", net, "register", leaf["register"], leaf["pin"]])
        elif leaf["kind"] == "port":
            lines.append(["leaf", net, "port", leaf["port"]])
        else:
            lines.append(["leaf", net, "constant", str(leaf["value"])])
    for fields in lines:
        if any("\t" in field or "\n" in field for field in fields):
            sys.exit(f"eco cones: a name holds a tab or a line break: {fields}")
    args.listing.write_text("".join("\t".join(fields) + "\n" for fields in lines))
    kinds = {}
    for leaf in leaves.values():
        kinds[leaf["kind"]] = kinds.get(leaf["kind"], 0) + 1
    print(f"eco cones: {len(registers)} registers, {len(outputs)} outputs, {len(cone_cells)} cone cells, "
          f"leaves {json.dumps(kinds)}")


if __name__ == "__main__":
    main()
