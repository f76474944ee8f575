#!/usr/bin/env python3
# Summary of every level's sign-off

import csv
import hashlib
import json
import pathlib
import sys


def read_rows(own, checks):
    rows, missing = [], []
    for check in checks:
        path = own / f"{check}.rows"
        if not path.is_file():
            missing.append(check)
            continue
        for line in path.read_text().splitlines():
            if line.strip():
                key, status, text = line.split("\t", 2)
                rows.append((key, status, text))
    return rows, missing


def pending_keys(pending):
    if not pending.is_file():
        return set()
    keys = set()
    for line in pending.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split(None, 1)[0])
    return keys


def read_record(path):
    if not path.is_file():
        return {}
    with open(path, newline="") as file:
        return {(row["name"], row["figure"]): float(row["value"]) for row in csv.DictReader(file)}


def main():
    arguments = sys.argv[1:]
    record = None
    if arguments[:1] == ["--record"]:
        record = read_record(pathlib.Path(arguments[1]))
        arguments = arguments[2:]
    if len(arguments) < 4:
        sys.exit("usage: level_summary.py [--record RECORD] LEVELS_OUT PENDING REFERENCE LEVEL:FLOW:OWN:CHECK,CHECK...")
    sys.argv[1:] = arguments
    levels_out = pathlib.Path(sys.argv[1])
    pending = pathlib.Path(sys.argv[2])
    reference_file = pathlib.Path(sys.argv[3])
    table = [entry.split(":") for entry in sys.argv[4:]]
    top = table[0][0]
    keys = pending_keys(pending)

    # Read the reference checksums of the final DEFs
    reference = {}
    if reference_file.is_file():
        for line in reference_file.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                checksum, level = line.split()[:2]
                reference[level] = checksum

    failed = []
    print("signoff: level, verdict, checks passed, own items met, exit status, final DEF")
    for level, flow, own, checks in table:
        problems = []

        # Exit status of the level's node
        exit_file = levels_out / f"{level}.exit"
        status = exit_file.read_text().strip() if exit_file.is_file() else "not run"
        if status != "0":
            problems.append(f"exit status {status}")

        # Verdict and checks of its sign-off run
        report = pathlib.Path("build/signoff") / level / "report.json"
        if report.is_file():
            data = json.loads(report.read_text())
            verdict = f"SIGNOFF {data['verdict']}"
            statuses = [check["status"] for check in data["checks"].values()]
            passed = statuses.count("pass")
            checks_text = f"{passed} of {len(statuses)} checks passed"

            # With --record, the level's rows of the record hold this run's figures
            if record is not None:
                rows = {figure: value for (name, figure), value in record.items() if name == level}
                differ = sorted(figure for figure, value in rows.items()
                                if figure not in data["figures"] or f"{data['figures'][figure]:.6g}" != f"{value:.6g}")
                if not rows:
                    problems.append("no rows in the record")
                elif differ:
                    problems.append(f"record rows that differ from this run: {' '.join(differ)}")
        else:
            verdict, checks_text = "no report", "no checks"
        if verdict != "SIGNOFF PASS":
            problems.append(verdict)

        # Own items, and their misses in the pending list under the level's prefix
        rows, missing = read_rows(pathlib.Path(own), checks.split(","))
        met = sum(1 for _, state, _ in rows if state == "pass")
        if missing:
            problems.append(f"no rows from {' '.join(missing)}")
        if met < len(rows):
            problems.append(f"{len(rows) - met} own items missed")
        prefix = "" if level == top else f"{level}/"
        misses = {prefix + key for key, state, _ in rows if state != "pass"}
        unlisted = sorted(misses - keys)
        if unlisted:
            problems.append(f"misses not in {pending}: {' '.join(unlisted)}")
        checked = {prefix + key.split("/", 1)[0] + "/" for key, _, _ in rows}
        stale = sorted(key for key in keys if ":" not in key and key not in misses
                       and any(key.startswith(start) for start in checked))
        if stale:
            problems.append(f"rows in {pending} that no miss holds: {' '.join(stale)}")

        # Final DEF against the reference checksum
        definition = pathlib.Path(flow) / "final" / f"{top}.def"
        if definition.is_file():
            checksum = hashlib.sha256(definition.read_bytes()).hexdigest()
            if level not in reference:
                compared = "no reference"
            else:
                compared = "equals the reference" if reference[level] == checksum else "differs from the reference"
            def_text = f"sha256 {checksum[:16]}, {compared}"
        else:
            def_text = "no final DEF"
            problems.append(def_text)

        print(f"signoff: {level}: {verdict}, {checks_text}, own items {met} of {len(rows)} met, "
              f"exit status {status}, final DEF {def_text}")
        for problem in problems:
            print(f"signoff:   {level}: {problem}")
        if problems:
            failed.append(level)

    if failed:
        print(f"signoff: {len(failed)} of {len(table)} levels not signed off: {' '.join(failed)}")
        sys.exit(1)
    print(f"signoff: all {len(table)} levels signed off")


if __name__ == "__main__":
    main()
