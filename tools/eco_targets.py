#!/usr/bin/env python3
# ECO targets from the equivalence checker's open goals

import json
import pathlib
import re
import sys

PROVED = re.compile(r"^\s+(\d+) of (\d+) goals proved$")
FALSE = re.compile(r"^\s+false under this relation: (.*)$")
RANGE = re.compile(r"^(\S+)\[(\d+)\] \.\. (\S+)\[(\d+)\] \((\d+) bits\)$")


def registers(path):
    names = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 3:
            sys.exit(f"eco targets: unparsed register line in {path}: {line}")
        names.append(fields[2])
    return names


def points(text):
    found = []
    for item in text.split(", "):
        item = item.strip()
        span = RANGE.match(item)
        if span:
            first, high, last, low, count = span.groups()
            high, low, count = int(high), int(low), int(count)
            if first != last or abs(high - low) + 1 != count:
                sys.exit(f"eco targets: unparsed range {item}")
            found += [f"{first}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        elif re.fullmatch(r"[\w.$\[\]/]+", item):
            found.append(item)
        else:
            sys.exit(f"eco targets: unparsed point {item}")
    return found


def main():
    log, frozen_registers, patched_registers, out = (pathlib.Path(arg) for arg in sys.argv[1:5])
    proved = None
    false_points = []
    for line in log.read_text().splitlines():
        match = PROVED.match(line)
        if match:
            proved = (int(match.group(1)), int(match.group(2)))
        match = FALSE.match(line)
        if match:
            false_points += points(match.group(1))
    if proved is None:
        sys.exit(f"eco targets: no count of proved goals in {log}")
    if proved[0] + len(false_points) != proved[1]:
        sys.exit(f"eco targets: {proved[0]} of {proved[1]} goals proved, but {len(false_points)} are false; "
                 "the rest is undecided")

    frozen = set(registers(frozen_registers))
    patched = registers(patched_registers)
    new = [name for name in patched if name not in frozen]
    removed = sorted(frozen - set(patched))
    changed_registers = []
    changed_outputs = []
    for point in false_points:
        register = point.rsplit("/", 1)[0]
        if register in frozen:
            changed_registers.append(register)
        else:
            changed_outputs.append(point)
    targets = {"new_registers": new, "removed_registers": removed, "changed_registers": sorted(set(changed_registers)),
               "changed_outputs": changed_outputs}
    out.write_text(json.dumps(targets, indent=1) + "\n")
    print(f"eco targets: {proved[0]} of {proved[1]} goals proved; {len(new)} new registers, {len(removed)} removed, "
          f"{len(targets['changed_registers'])} changed registers, {len(changed_outputs)} changed outputs")


if __name__ == "__main__":
    main()
