#!/usr/bin/env python3
# Flat timing summary check
import argparse
import re
import sys
from pathlib import Path

MODES = ("func_full", "func_slow", "scan_shift")
CHECKS = {"slow": ("setup", "hold"), "fast": ("hold",)}
HEADER = ["mode", "corner", "setup_ns", "setup_tns_ns", "setup_n", "hold_ns", "hold_tns_ns", "hold_n",
          "result", "clocks", "parasitics"]
FIGURE = r"(-?\d+\.\d{3}|-)"
COUNT = r"(\d+|-)"
ROW = re.compile(rf"^(\S+)\s+(\S+)\s+{FIGURE}\s+{FIGURE}\s+{COUNT}\s+{FIGURE}\s+{FIGURE}\s+{COUNT}\s+"
                 rf"(met|MISS)\s+(ideal|propagated)\s+(\S.*)$")
NOT_COMPUTED = re.compile(r"^(\S+)\s+(\S+)\s+NOT COMPUTED$")


def judge(path):
    """Print one line per row and return the list of failures."""
    if not path.is_file():
        return [f"missing {path}"]
    lines = path.read_text().splitlines()
    if not lines:
        return [f"{path} is empty"]
    if lines[0].split() != HEADER:
        return [f"{path} has no header line of flat timing: {lines[0]!r}"]

    # Read the rows
    failures = []
    missed = []
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            failures.append(f"blank line {number}")
            continue
        skipped = NOT_COMPUTED.match(line)
        if skipped:
            seen.add(skipped.groups())
            failures.append(f"{skipped.group(1)} {skipped.group(2)} not computed")
            continue
        match = ROW.match(line)
        if not match:
            failures.append(f"unparsed line {number}: {line!r}")
            continue
        mode, corner = match.group(1), match.group(2)
        if mode not in MODES or corner not in CHECKS:
            failures.append(f"unknown mode or corner on line {number}: {line!r}")
            continue
        if (mode, corner) in seen:
            failures.append(f"{mode} {corner} appears twice")
            continue
        seen.add((mode, corner))
        figures = {"setup": match.group(3, 4, 5), "hold": match.group(6, 7, 8)}
        result, clocks, parasitics = match.group(9, 10, 11)

        # Judge each check by its figures, whatever the row's own mark
        parts = []
        row_missed = []
        for check in ("setup", "hold"):
            worst, total, count = figures[check]
            if check not in CHECKS[corner]:
                if worst != "-":
                    failures.append(f"{mode} {corner} has a {check} figure, which this corner does not time")
                continue
            if "-" in (worst, total, count):
                failures.append(f"{mode} {corner} has no {check} figure")
                continue
            parts.append(f"{check} {float(worst):+.3f} ns")
            if float(worst) < 0 or int(count) > 0:
                endpoints = "endpoint" if int(count) == 1 else "endpoints"
                row_missed.append(f"{check} {float(worst):+.3f} ns, total {float(total):.3f} ns, "
                                  f"{count} {endpoints}")
        verdict = "MISS" if row_missed else "met"
        print(f"check_flat_summary: {mode} {corner}: {', '.join(parts)}: {verdict} "
              f"({clocks} clocks, parasitics {parasitics})")
        if row_missed:
            missed.append(f"{mode} {corner} ({'; '.join(row_missed)})")
        if result != verdict:
            failures.append(f"{mode} {corner} is marked {result} against its figures")

    # Require every mode and corner
    for mode in MODES:
        for corner in CHECKS:
            if (mode, corner) not in seen:
                failures.append(f"no row for {mode} {corner}")
    if missed:
        rows = "row" if len(missed) == 1 else "rows"
        failures.append(f"timing missed in {len(missed)} {rows}: {', '.join(missed)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Fail on a flat timing summary with a negative slack, "
                                                 "an unparsed row or a missing mode and corner.")
    parser.add_argument("summary", type=Path, help="summary.txt of scripts/flat_timing.sh")
    arguments = parser.parse_args()
    print(f"check_flat_summary: reading {arguments.summary}", flush=True)
    failures = judge(arguments.summary)
    for failure in failures:
        print(f"check_flat_summary: FAIL: {failure}")
    if failures:
        sys.exit(1)
    rows = len(MODES) * len(CHECKS)
    print(f"check_flat_summary: PASS: setup and hold met in {rows} of {rows} modes and corners")


if __name__ == "__main__":
    main()
