#!/usr/bin/env python3
# ECO targets from the report of eqcheck

import json
import pathlib
import sys


def fail(text):
    sys.exit(f"eco targets: {text}")


def registers(path):
    names = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 3:
            fail(f"unparsed register line in {path}: {line}")
        names.append(fields[2])
    return names


def main():
    report_path, base_registers, patched_registers, out = (pathlib.Path(arg) for arg in sys.argv[1:5])
    report = json.loads(report_path.read_text())
    if report.get("verdict") != "NOT-EQUIVALENT":
        fail(f"verdict {report.get('verdict')}, where the patched netlist must differ")
    comparison = report["comparison"]
    diagnosis = report["diagnosis"]
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        fail(f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} points compared")
    if comparison["differences_truncated"] or diagnosis["undecided"] or diagnosis["open"]:
        fail("the list of differences is cut short or has undecided points")

    base = set(registers(base_registers))
    patched = registers(patched_registers)
    new = [name for name in patched if name not in base]
    removed = sorted(base - set(patched))
    unpaired = sorted(item["register"] for item in diagnosis["unmatched"] if item["design"] == "candidate")
    if unpaired != sorted(new):
        fail(f"registers without partner {unpaired} are not the new registers {sorted(new)}")

    changed_registers = []
    changed_outputs = []
    for difference in comparison["differences"]:
        point = difference["candidate"]
        register = point.rsplit(":", 1)[0].rsplit("/", 1)[0]
        if register in base:
            changed_registers.append(register)
        else:
            changed_outputs.append(point)
    targets = {"new_registers": new, "removed_registers": removed, "changed_registers": sorted(set(changed_registers)),
               "changed_outputs": changed_outputs}
    out.write_text(json.dumps(targets, indent=1) + "\n")
    print(f"eco targets: {comparison['compare_points_compared']} points compared, "
          f"{len(comparison['differences'])} differ; {len(new)} new registers, {len(removed)} removed, "
          f"{len(targets['changed_registers'])} changed registers, {len(changed_outputs)} changed outputs")


if __name__ == "__main__":
    main()
