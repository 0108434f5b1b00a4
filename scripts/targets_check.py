#!/usr/bin/env python3
# ============================================================================
# targets_check.py : cell, tie and clock tree targets
# ============================================================================
"""Checks the reports of scripts/cell_counts.tcl for both levels and of
scripts/clock_report.tcl for the top against scripts/targets.toml."""

import argparse
import re
import sys
import tomllib

TILES = 4


def fail(message):
    print(f"targets_check: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def cell_counts(path):
    counts = {}
    lines = read(path).splitlines()
    if not lines or not lines[0].startswith("cells of "):
        fail(f"{path} is not a cell count report")
    for line in lines[2:]:
        match = re.fullmatch(r"(.+?)\s+(\d+)\s+([\d.]+)", line.strip())
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        counts[match.group(1)] = int(match.group(2))
    for row in ("Ties", "Clock tree buffers", "Fill, decap and tap", "Macros and hard blocks", "Total"):
        if row not in counts:
            fail(f"{path}: no row '{row}'")
    return counts


def clock_row(path, name):
    for line in read(path).splitlines():
        if line.startswith(name):
            fields = line[len(name):].split()
            try:
                count, low, mean, high, span = (float(value) for value in fields[:5])
            except ValueError:
                fail(f"{path}: unparsed row '{line}'")
            return mean, span
    fail(f"{path}: no row '{name}'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", default="scripts/targets.toml")
    parser.add_argument("--tile-cells", required=True)
    parser.add_argument("--top-cells", required=True)
    parser.add_argument("--clock", required=True)
    args = parser.parse_args()

    try:
        with open(args.targets, "rb") as file:
            targets = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.targets}: {error}")

    tile = cell_counts(args.tile_cells)
    top = cell_counts(args.top_cells)
    mean, span = clock_row(args.clock, "clk_core, all sinks")

    def placed(counts):
        return counts["Total"] - counts["Fill, decap and tap"] - counts["Macros and hard blocks"]

    results = [
        ("block cells", placed(top) + TILES * placed(tile), targets["block"]["cells"], "{:d}"),
        ("block ties", top["Ties"] + TILES * tile["Ties"], targets["block"]["ties"], "{:d}"),
        ("tile tree buffers", tile["Clock tree buffers"], targets["tile"]["tree_buffers"], "{:d}"),
        ("top clock spread (ns)", span, targets["top"]["clock_spread_ns"], "{:.3f}"),
        ("top clock mean (ns)", mean, targets["top"]["clock_mean_ns"], "{:.3f}"),
    ]
    failed = []
    for name, value, limit, style in results:
        verdict = "pass" if value <= limit else "FAIL"
        print(f"{name:24s} {style.format(value):>10s}  at most {style.format(limit):>8s}  {verdict}")
        if value > limit:
            failed.append(name)
    if failed:
        print(f"targets_check: FAIL, {', '.join(failed)}")
        return 1
    print("targets_check: every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
