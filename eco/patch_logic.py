#!/usr/bin/env python3
# Patch logic of the metal-only fix

import argparse
import gzip
import itertools
import json
import numpy
import pathlib
import random
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
CONSTANT = re.compile(r"^1'b([01])$")
VECTORS = 1 << 15
MASK = (1 << VECTORS) - 1


def say(text):
    print(f"patch logic: {text}", flush=True)


def fail(text):
    sys.exit(f"patch logic: {text}")


def read_liberty(paths):
    """Output functions, input pins and kinds of the library cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            pins = {}
            pin_starts = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for number, pin in enumerate(pin_starts):
                chunk = body[pin.end():pin_starts[number + 1].start() if number + 1 < len(pin_starts) else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            kind = "sequential" if re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*[(:]", body) else "logic"
            cells[match.group(1)] = {"pins": pins, "kind": kind}
    return cells


COMPILED = {}


def python_function(function):
    """A Liberty function as a Python expression over pin names."""
    if function in COMPILED:
        return COMPILED[function]
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    COMPILED[function] = compile(expression.strip(), function, "eval")
    return COMPILED[function]


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    module = re.search(r"^module\s+\w+\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"{path} holds no module")
    body = module.group(2)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} has assign statements, which this script does not follow")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    macro_nets = {}
    for master, name, pins in CELL.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        name = name.lstrip("\\").strip()
        # A macro's outputs are variables, bit by bit from the right of each bus
        if master.startswith("fakeregfile"):
            for pin, nets in re.findall(r"\.(\w+_out)\s*\((.*?)\)\s*(?:,|$)", pins, re.S):
                bits = [net.strip().lstrip("\\").strip() for net in nets.strip("{} \n").split(",")]
                for bit, net in enumerate(reversed(bits)):
                    macro_nets[net] = ("macro", name, pin, bit)
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            net = net.strip().lstrip("\\").strip()
            if net.startswith("{"):
                fail(f"cell {name} joins a bus to pin {pin}, which this script does not follow")
            connections[pin] = net
        cells[name] = (master, connections)
    return cells, ports, macro_nets


class Design:
    """A netlist whose nets are evaluated on random vectors of the registers and inputs."""

    def __init__(self, path, library, variables, label):
        self.label = label
        self.cells, self.ports, self.macro_nets = read_netlist(path)
        self.library = library
        self.variables = variables
        self.index = {key: position for position, key in enumerate(sorted(variables, key=str))}
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if master not in library:
                fail(f"{label}: cell {name} is a {master}, which no library gives")
            directions = library[master]["pins"]
            for pin, net in pins.items():
                if pin not in directions:
                    fail(f"{label}: {master} has no pin {pin}")
                if directions[pin][0] == "output":
                    if net in self.drivers:
                        fail(f"{label}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif net:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.supports = {}
        say(f"{label}: {len(self.cells)} cells, {len(self.ports)} port bits")

    def is_register(self, name):
        return self.library[self.cells[name][0]]["kind"] == "sequential"

    def source(self, net):
        """The variable behind a net that no logic drives, or None."""
        if CONSTANT.match(net) or net == "":
            return None
        if self.ports.get(net) == "input":
            return ("port", net)
        if net in self.macro_nets:
            return self.macro_nets[net]
        name, pin = self.drivers[net]
        master = self.cells[name][0]
        if self.library[master]["kind"] == "sequential":
            return ("register", name, pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = CONSTANT.match(current)
            if constant:
                self.values[current] = MASK if constant.group(1) == "1" else 0
                self.supports[current] = 0
                stack.pop()
                continue
            if current not in self.drivers and self.ports.get(current) != "input" \
                    and current not in self.macro_nets:
                fail(f"{self.label}: net {current} has no driver")
            source = self.source(current)
            if source is not None:
                key = ("register", source[1]) if source[0] == "register" else source
                value = self.variables.get(key)
                if value is None:
                    fail(f"{self.label}: net {current} comes from {key}, which has no vector")
                if source[0] == "register" and source[2] == "QN":
                    value = MASK ^ value
                self.values[current] = value
                self.supports[current] = 1 << self.index[key]
                stack.pop()
                continue
            name, pin = self.drivers[current]
            master, pins = self.cells[name]
            inputs = [net for other, net in pins.items() if self.library[master]["pins"][other][0] == "input"]
            waiting = [net for net in inputs if net and net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.library[master]["pins"][pin][1]
            if function is None:
                fail(f"{self.label}: {master} pin {pin} has no function")
            scope = {other: self.values[net] if net else 0 for other, net in pins.items()
                     if self.library[master]["pins"][other][0] == "input"}
            scope["ZERO"] = 0
            scope["ONE"] = MASK
            self.values[current] = eval(python_function(function), {}, scope) & MASK
            support = 0
            for input_net in inputs:
                if input_net:
                    support |= self.supports[input_net]
            self.supports[current] = support
            stack.pop()
        return self.values[net]


def make_variables(names, seed):
    """Random vectors, with half of them giving each register bus 0, 1, 2, 3 or all ones."""
    generator = random.Random(seed)
    buses = {}
    for key in names:
        if key[0] == "register":
            bus = re.sub(r"\[\d+\](?=\$|$)", "", key[1])
            bit = re.search(r"\[(\d+)\](?=\$|$)", key[1])
            buses.setdefault(bus, []).append((int(bit.group(1)) if bit else 0, key))
    values = {key: generator.getrandbits(VECTORS) for key in names}
    structured = generator.getrandbits(VECTORS)
    for bus, bits in buses.items():
        if len(bits) < 2:
            continue
        first, second, third = (generator.getrandbits(VECTORS) for _ in range(3))
        full = first & second
        one = first & ~second
        two = ~first & second & ~third
        three = ~first & second & third
        for bit, key in bits:
            word = full | (one | three if bit == 0 else 0) | (two | three if bit == 1 else 0)
            values[key] = ((values[key] & ~structured) | (word & structured)) & MASK
    return values


BITS = {}


def bits_of(value):
    """The value's bit on each vector, as an array."""
    if value not in BITS:
        BITS[value] = numpy.unpackbits(numpy.frombuffer(value.to_bytes(VECTORS // 8, "little"), numpy.uint8),
                                       bitorder="little").astype(numpy.uint64)
    return BITS[value]


def row_keys(values):
    """One number a vector from the values' bits there, for up to 64 values."""
    if len(values) > 64:
        fail(f"{len(values)} nets at once, more than this script tabulates")
    keys = numpy.zeros(VECTORS, numpy.uint64)
    for position, value in enumerate(values):
        keys |= bits_of(value) << numpy.uint64(position)
    return keys


def determined(target, candidates):
    """Whether the target's value follows from the candidates' values on every vector."""
    if not candidates:
        return target in (0, MASK)
    keys = row_keys(candidates)
    ones = numpy.unique(keys[bits_of(target) == 1])
    zeros = numpy.unique(keys[bits_of(target) == 0])
    return len(numpy.intersect1d(ones, zeros, assume_unique=True)) == 0


def minimal_cover(on, dont_care, width):
    """Prime implicants of the on-set, chosen greedily, as (mask, value) pairs."""
    terms = {(0, row) for row in on | dont_care}
    terms = {((1 << width) - 1, row) for _, row in terms}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for first, second in itertools.combinations(sorted(terms), 2):
            if first[0] != second[0]:
                continue
            difference = first[1] ^ second[1]
            if difference and not difference & (difference - 1) and difference & first[0]:
                merged.add((first[0] & ~difference, first[1] & ~difference))
                used.add(first)
                used.add(second)
        primes |= terms - used
        terms = merged
    cover = []
    left = set(on)
    while left:
        best = max(primes, key=lambda term: (sum(1 for row in left if row & term[0] == term[1]),
                                             -bin(term[0]).count("1")))
        covered = {row for row in left if row & best[0] == best[1]}
        if not covered:
            fail("no prime implicant covers the rest of the on-set")
        cover.append(best)
        left -= covered
    return cover


def main():
    parser = argparse.ArgumentParser(description="patch logic of new and changed registers and outputs")
    parser.add_argument("base", help="final netlist of the base layout")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("targets", type=pathlib.Path, help="new registers and changed points")
    parser.add_argument("out", type=pathlib.Path, help="folder for patch.json and patch.sv")
    parser.add_argument("libs", nargs="+", help="Liberty files")
    args = parser.parse_args()

    library = read_liberty(args.libs)
    say(f"{len(library)} library cells")
    targets = json.loads(args.targets.read_text())
    if targets["removed_registers"] or targets["changed_registers"]:
        fail("a removed or changed register needs more than new logic, which this script does not make")

    # Share one set of vectors between the two netlists, by register and port name
    base_cells, base_ports, base_macros = read_netlist(args.base)
    patched_cells, patched_ports, patched_macros = read_netlist(args.patched)
    names = set()
    for cells, ports, macros in ((base_cells, base_ports, base_macros),
                                 (patched_cells, patched_ports, patched_macros)):
        for name, (master, pins) in cells.items():
            if master in library and library[master]["kind"] == "sequential" and not master.startswith("ICG"):
                names.add(("register", name))
        names.update(macros.values())
        for port, direction in ports.items():
            if direction == "input":
                names.add(("port", port))
    variables = make_variables(sorted(names), 2022)
    for port in ("scan_en", "test_mode"):
        variables[("port", port)] = 0
    base = Design(args.base, library, variables, "base")
    patched = Design(args.patched, library, variables, "patched")

    # Candidate nets of the base that the equivalence check proves equal to an RTL signal:
    # every register's D and QN, every clock gate's enable and the input of every port buffer
    candidates = {}
    for name, (master, pins) in base.cells.items():
        kind = library[master]["kind"]
        if name.startswith("spare_"):
            continue
        if master.startswith("ICG"):
            candidates[pins["ENA"]] = f"{name}/ENA"
        elif kind == "sequential" and not master.startswith("fakeregfile"):
            if "D" in pins:
                candidates[pins["D"]] = f"{name}/D"
            for pin in ("QN", "Q"):
                if pins.get(pin):
                    candidates[pins[pin]] = f"{name}/{pin}"
    for port, direction in base.ports.items():
        if direction == "output" and port in base.drivers:
            name, pin = base.drivers[port]
            master, pins = base.cells[name]
            if master.startswith("BUF") and name.startswith("output"):
                candidates[pins["A"]] = f"{port} behind its port buffer"
        if direction == "input":
            for name, pin in base.loads.get(port, []):
                master, pins = base.cells[name]
                if master.startswith("BUF") and name.startswith("input"):
                    candidates[pins["Y"]] = f"{port} behind its port buffer"

    # New registers of the patched netlist stand for themselves
    new_registers = {}
    for name in targets["new_registers"]:
        if name not in patched.cells or not patched.is_register(name):
            fail(f"new register {name} is not a register of the patched netlist")
        master, pins = patched.cells[name]
        # Name the clock that the RTL gives it: a port, or the clock gate that drives the pin
        clock = pins.get("CLK", "")
        if patched.ports.get(clock) == "input":
            source = {"kind": "port", "name": clock}
        elif clock in patched.drivers and patched.cells[patched.drivers[clock][0]][0].startswith("ICG"):
            source = {"kind": "gate", "name": patched.drivers[clock][0]}
        else:
            fail(f"new register {name} is clocked by {clock}, neither a clock port nor a clock gate")
        new_registers[name] = {"master": master, "pins": pins, "clock": source}

    # Express each target over the cheapest set of nets, trying the widest candidates first.
    # A register or input read directly costs more than a candidate net, which replaces it.
    keys = sorted(variables, key=str)
    results = []
    jobs = [("register", name, new_registers[name]["pins"]["D"]) for name in sorted(new_registers)]
    jobs += [("output", port, port) for port in targets["changed_outputs"]]
    global VECTORS, MASK
    for kind, name, net in jobs:
        patched.value(net)
        support = patched.supports[net]
        support_keys = [key for position, key in enumerate(keys) if support >> position & 1]
        say(f"{kind} {name}: support of {len(support_keys)} registers and inputs: " + ", ".join(key[1] for key in support_keys))
        usable = []
        for candidate, meaning in candidates.items():
            base.value(candidate)
            mask = base.supports[candidate]
            if mask and not mask & ~support:
                usable.append((candidate, meaning, mask))

        # Evaluate again on every value of the support, so that each test below is exact
        if len(support_keys) > 24:
            fail(f"{name} reads {len(support_keys)} registers and inputs, too many to enumerate")
        random_state = (VECTORS, MASK, variables, base.values, base.supports, patched.values, patched.supports)
        VECTORS = max(1 << len(support_keys), 64)
        MASK = (1 << VECTORS) - 1
        BITS.clear()
        exhaustive = {key: 0 for key in variables}
        for position, key in enumerate(support_keys):
            period = 1 << position
            word = ((1 << period) - 1) << period
            length = 2 * period
            while length < VECTORS:
                word |= word << length
                length *= 2
            exhaustive[key] = word & MASK
        variables = exhaustive
        for design in (base, patched):
            design.variables = exhaustive
            design.values = {}
            design.supports = {}
        target = patched.value(net)
        for candidate, meaning, mask in usable:
            base.value(candidate)
        for register in new_registers:
            mask = 1 << base.index[("register", register)]
            if mask & support:
                usable.append((f"new:{register}", f"{register}/QN", mask))
        usable.sort(key=lambda item: (-bin(item[2]).count("1"), item[1].endswith("/D"), item[1]))
        say(f"  {len(usable)} candidate nets within that support")
        chosen = [("variable", key) for key in support_keys]
        chosen_values = [variables[key] for key in support_keys]

        def cost(items):
            return sum(3 if item[0] == "variable" else 2 for item in items)

        for candidate, meaning, mask in usable:
            if any(item[1] == candidate for item in chosen):
                continue
            trial = chosen + [("net", candidate, meaning)]
            trial_values = chosen_values + [value_of(candidate, base, variables)]
            # Drop the variables and nets that the new one stands in for
            position = 0
            while position < len(trial) - 1:
                fewer = trial[:position] + trial[position + 1:]
                fewer_values = trial_values[:position] + trial_values[position + 1:]
                if determined(target, fewer_values):
                    trial, trial_values = fewer, fewer_values
                else:
                    position += 1
            if cost(trial) < cost(chosen):
                dropped = [str(item[-1]) for item in chosen if item not in trial]
                say(f"    takes {meaning} in place of {', '.join(dropped)}")
                chosen, chosen_values = trial, trial_values
        if not determined(target, chosen_values):
            fail(f"{name} does not follow from the nets chosen for it")
        leftover = [item for item in chosen if item[0] == "variable"]
        if leftover:
            for item in leftover:
                say(f"  {name} still reads {item[1]} directly")

        # Tabulate the target over the chosen nets, rows that never occur as don't-cares
        width = len(chosen)
        say(f"  {name} follows from {width} nets: " + ", ".join(str(item[-1]) for item in chosen))
        if width > 10:
            fail(f"{name} needs {width} nets, more than a patch of spares can take")
        rows = row_keys(chosen_values)
        on = {int(row) for row in numpy.unique(rows[bits_of(target) == 1])}
        off = {int(row) for row in numpy.unique(rows[bits_of(target) == 0])}
        dont_care = set(range(1 << width)) - on - off
        cover = minimal_cover(on, dont_care, width)
        inputs = []
        for item in chosen:
            if item[0] == "variable":
                inputs.append({"kind": "variable", "key": list(item[1])})
            elif item[1].startswith("new:"):
                inputs.append({"kind": "new_register", "register": item[1][4:], "meaning": item[2]})
            else:
                inputs.append({"kind": "base_net", "net": item[1], "meaning": item[2]})
        say(f"  {name} = function of {width} nets, {len(cover)} terms, "
            f"{len(on)} rows on, {len(off)} off, {len(dont_care)} never seen")
        for item in inputs:
            say(f"    {item.get('meaning', item.get('key'))}")
        results.append({"kind": kind, "name": name, "net": net, "inputs": inputs,
                        "terms": [[mask, value] for mask, value in cover]})

        # Go back to the random vectors for the next target
        VECTORS, MASK, variables, base.values, base.supports, patched.values, patched.supports = random_state
        base.variables = patched.variables = variables
        BITS.clear()

    # Write the patch as a module of assignments for the mapping onto spares
    args.out.mkdir(parents=True, exist_ok=True)
    lines = ["// Patch logic, written by eco/patch_logic.py", "", "module eco_patch ("]
    ports = []
    signal_of = {}
    for result in results:
        for item in result["inputs"]:
            label = item.get("net") or item.get("register") or "_".join(item["key"])
            if label not in signal_of:
                signal_of[label] = f"in_{len(signal_of)}"
                ports.append(f"  input  logic {signal_of[label]}")
            item["signal"] = signal_of[label]
    for index, result in enumerate(results):
        result["signal"] = f"out_{index}"
        ports.append(f"  output logic out_{index}")
    lines.append(",\n".join(ports))
    lines += [");", ""]
    for result in results:
        terms = []
        for mask, value in result["terms"]:
            factors = []
            for position, item in enumerate(result["inputs"]):
                if mask >> position & 1:
                    factors.append(item["signal"] if value >> position & 1 else f"!{item['signal']}")
            terms.append("(" + " && ".join(factors) + ")" if factors else "1'b1")
        lines.append(f"  // {result['kind']} {result['name']}")
        lines.append(f"  assign {result['signal']} = " + (" || ".join(terms) if terms else "1'b0") + ";")
        lines.append("")
    lines.append("endmodule")
    (args.out / "patch.sv").write_text("\n".join(lines) + "\n")
    (args.out / "patch.json").write_text(json.dumps({"targets": results, "new_registers": new_registers},
                                                    indent=1) + "\n")
    say(f"wrote {args.out / 'patch.sv'} and patch.json")


def value_of(candidate, base, variables):
    if candidate.startswith("new:"):
        return MASK ^ variables[("register", candidate[4:])]
    return base.values[candidate]


if __name__ == "__main__":
    main()
