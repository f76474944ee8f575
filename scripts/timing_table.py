#!/usr/bin/env python3
# Timing table from a sign-off run

import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def read_paths(report):
    """Return the paths of a timing report as dictionaries, in report order."""
    if not report.is_file():
        sys.exit(f"timing table: {report} is missing")
    paths = []
    current = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "lines": [line]}
            continue
        if current is None:
            continue
        current["lines"].append(line)
        if line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            match = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if not match:
                sys.exit(f"timing table: unparsed slack line in {report}: {line!r}")
            current["slack"] = float(match.group(1))
            if "group" not in current or "end" not in current:
                sys.exit(f"timing table: a path in {report} lacks its group or endpoint")
            paths.append(current)
            current = None
    if not paths:
        sys.exit(f"timing table: no path in {report}")
    return paths


def worst_by_group(paths, report):
    """Worst slack of each path group; a failing path makes the table undecidable."""
    worst = {}
    for path in paths:
        if path["slack"] < 0:
            sys.exit(f"timing table: {report} has a failing path, so its TNS and failing "
                     f"endpoints are not in the report")
        group = path["group"]
        if group not in worst or path["slack"] < worst[group]["slack"]:
            worst[group] = path
    return worst


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_table.py SIGNOFF_OUT_FOLDER")
    timing = Path(sys.argv[1]) / "timing"

    # Collect the worst setup and hold path of each group
    rows = []
    worst_paths = {}
    for mode in MODES:
        for corner in CORNERS:
            print(f"timing table: reading {mode} at {corner}", file=sys.stderr)
            setup = worst_by_group(read_paths(timing / mode / corner / "setup.rpt"), mode)
            hold = worst_by_group(read_paths(timing / mode / corner / "hold.rpt"), mode)
            for group in sorted(set(setup) | set(hold)):
                rows.append((mode, corner, group, setup.get(group), hold.get(group)))
            if corner == "SS":
                worst_paths[(mode, "setup")] = min(setup.values(), key=lambda p: p["slack"])
            if corner == "FF":
                worst_paths[(mode, "hold")] = min(hold.values(), key=lambda p: p["slack"])

    # Write the table
    def slack(path):
        return "-" if path is None else f"{1000 * path['slack']:+.1f}"

    def zero(path):
        return "-" if path is None else "0"

    header = ("mode", "corner", "group", "setup WNS (ps)", "TNS", "failing",
              "hold WNS (ps)", "TNS", "failing")
    table = [header] + [(mode, corner, group, slack(setup), zero(setup), zero(setup),
                         slack(hold), zero(hold), zero(hold))
                        for mode, corner, group, setup, hold in rows]
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)

    # Write the worst path of each mode
    for (mode, check), path in worst_paths.items():
        corner = "SS" if check == "setup" else "FF"
        print(f"\n{mode}, {check} at {corner}: {path['start']} to {path['end']}, "
              f"{1000 * path['slack']:+.1f} ps")


if __name__ == "__main__":
    main()
