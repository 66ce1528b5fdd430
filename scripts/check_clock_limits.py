#!/usr/bin/env python3
# Clock insertion and skew limits of the flat chip
import argparse
import re
import sys
from pathlib import Path

# The specification's insertion delay and skew limits (Clock tree, Skew budget)
INSERTION_NS = 5.1
SKEW_NS = {"clk_chan": 0.7, "hclk": 0.6}

# Rows that must be present, as clock and tree, in each mode at each corner
CORNERS = ("slow", "fast")
REQUIRED = {
    "func_full": [("clk_chan", "clk_chan"), ("hclk", "hclk")],
    "func_slow": [("clk_chan", "clk_chan"), ("hclk", "hclk")],
    "scan_shift": [("scan_clk", "clk_chan"), ("scan_clk", "hclk")],
}
CLOCKS = ("clk_chan", "hclk", "scan_clk", "clk_full", "clk_slow")

HEADER = ["mode", "corner", "clock", "tree", "pins", "min_ns", "max_ns", "mean_ns", "spread_ns"]
FIGURE = r"(\d+\.\d{3})"
ROW = re.compile(rf"^(\S+)\s+(\S+)\s+(\S+)\s+(clk_chan|hclk|both|none)\s+(\d+)\s+{FIGURE}\s+{FIGURE}\s+"
                 rf"{FIGURE}\s+{FIGURE}$")
NOT_COMPUTED = re.compile(r"^(\S+)\s+(\S+)\s+NOT COMPUTED$")

# The row's figures are rounded to 1 ps each.
ROUNDING_NS = 0.0015


def judge_row(mode, corner, clock, tree, pins, low, high, mean, spread):
    """Print the row with its margins and return its failures."""
    failures = []
    name = f"{mode} {corner} {clock} on the {tree} tree"
    if tree == "both":
        name = f"{mode} {corner} {clock} on both trees"
    elif tree == "none":
        name = f"{mode} {corner} {clock} on neither tree"
    if pins == 0 or not low <= mean <= high or abs(high - low - spread) > ROUNDING_NS:
        return [f"{name}: inconsistent figures ({pins} pins, {low:.3f} to {high:.3f} ns, mean {mean:.3f} ns, "
                f"spread {spread:.3f} ns)"]

    # Hold every sink to the insertion limit, and each tree's own sinks to its skew limit
    insertion_margin = INSERTION_NS - high
    text = f"latest {high:.3f} ns, margin {insertion_margin:+.3f} ns to {INSERTION_NS} ns"
    if insertion_margin < 0:
        failures.append(f"{name}: insertion delay {high:.3f} ns over the {INSERTION_NS} ns limit")
    if tree in SKEW_NS:
        limit = SKEW_NS[tree]
        skew_margin = limit - spread
        text += f"; spread {spread:.3f} ns, margin {skew_margin:+.3f} ns to {limit} ns"
        if skew_margin < 0:
            failures.append(f"{name}: skew {spread:.3f} ns over the {limit} ns limit of the {tree} tree")
    elif tree == "both":
        text += f"; spread {spread:.3f} ns over both trees, for information only"
    else:
        failures.append(f"{name}: {pins} clock pins that neither test mux reaches, so no skew limit covers them")
    verdict = "FAIL" if failures else "met"
    print(f"check_clock_limits: {name}: {pins} pins, {text}: {verdict}")
    return failures


def judge(path):
    """Print one line per row and return the list of failures."""
    if not path.is_file():
        return [f"missing {path}"]
    lines = path.read_text().splitlines()
    if not lines:
        return [f"{path} is empty"]
    if lines[0].split() != HEADER:
        return [f"{path} has no header line of the flat clock table: {lines[0]!r}"]

    # Read and judge the rows
    failures = []
    seen = set()
    computed = set()
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            failures.append(f"blank line {number}")
            continue
        skipped = NOT_COMPUTED.match(line)
        if skipped:
            failures.append(f"{skipped.group(1)} {skipped.group(2)} not computed")
            continue
        match = ROW.match(line)
        if not match:
            failures.append(f"unparsed line {number}: {line!r}")
            continue
        mode, corner, clock, tree = match.group(1, 2, 3, 4)
        if mode not in REQUIRED or corner not in CORNERS or clock not in CLOCKS:
            failures.append(f"unknown mode, corner or clock on line {number}: {line!r}")
            continue
        if (mode, corner, clock, tree) in seen:
            failures.append(f"{mode} {corner} {clock} on the {tree} tree appears twice")
            continue
        seen.add((mode, corner, clock, tree))
        computed.add((mode, corner))
        pins = int(match.group(5))
        low, high, mean, spread = (float(value) for value in match.group(6, 7, 8, 9))
        failures += judge_row(mode, corner, clock, tree, pins, low, high, mean, spread)

    # Require each mode and corner, and both trees in each
    for mode, rows in REQUIRED.items():
        for corner in CORNERS:
            if (mode, corner) not in computed:
                failures.append(f"no row for {mode} {corner}")
                continue
            for clock, tree in rows:
                if (mode, corner, clock, tree) not in seen:
                    failures.append(f"no {clock} row on the {tree} tree for {mode} {corner}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold the flat chip's clock table to the insertion delay "
                                                 "and skew limits.")
    parser.add_argument("clocks", type=Path, help="clocks.txt of scripts/flat_timing.sh")
    arguments = parser.parse_args()
    print(f"check_clock_limits: reading {arguments.clocks}", flush=True)
    failures = judge(arguments.clocks)
    for failure in failures:
        print(f"check_clock_limits: FAIL: {failure}")
    if failures:
        sys.exit(1)
    modes = len(REQUIRED) * len(CORNERS)
    print(f"check_clock_limits: PASS: insertion delay within {INSERTION_NS} ns, clk_chan skew within "
          f"{SKEW_NS['clk_chan']} ns and hclk skew within {SKEW_NS['hclk']} ns, {modes} of {modes} modes "
          f"and corners")


if __name__ == "__main__":
    main()
