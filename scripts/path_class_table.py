#!/usr/bin/env python3
# Path-class table of the grades

import sys
from pathlib import Path

CLASSES = (
    ("read_request", "read address and enable into the banks (``raddr``, ``ren``)"),
    ("read_data", "bank read data into the read-data register"),
    ("read_advance", "read-advance loop in ``pix_issue`` (33 registers)"),
    ("output_write", "output-FIFO write"),
    ("fabric_write", "``clk_fab`` write into the banks"),
    ("scan_shift", "scan shift into the SI pins"),
    ("blend", "blender"),
    ("window", "window"),
    ("colour_convert", "colour converter"),
    ("all_clk_core", "every path of ``clk_core``"),
)


def read_rows(path):
    """Worst slack of each class in the functional mode, as {(class, check): text}."""
    if not path.is_file():
        sys.exit(f"path class table: {path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 5:
            sys.exit(f"path class table: unparsed row in {path}: {line!r}")
        name, mode, corner, check, slack = fields[:5]
        if mode == "func" and (corner, check) in (("ss", "setup"), ("ff", "hold")):
            found[(name, check)] = slack
    return found


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        sys.exit("usage: path_class_table.py LABEL ROWS [LABEL ROWS ...]")
    grades = [(sys.argv[i], read_rows(Path(sys.argv[i + 1]))) for i in range(1, len(sys.argv), 2)]

    # Take every class from every grade
    header = ["path class"]
    for label, _ in grades:
        header += [f"{label} setup SS", f"{label} hold FF"]
    table = [header]
    for name, title in CLASSES:
        row = [title]
        for label, found in grades:
            for check in ("setup", "hold"):
                if (name, check) not in found:
                    sys.exit(f"path class table: {label} has no {check} row for {name}")
                row.append(found[(name, check)])
        table.append(row)

    # Write it as a simple table
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


main()
