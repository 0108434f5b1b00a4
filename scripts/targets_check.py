#!/usr/bin/env python3
# ============================================================================
# targets_check.py : cell, tie, clock tree and spare targets
# ============================================================================
"""Checks the reports of scripts/cell_counts.tcl and scripts/spare_check.tcl
for both levels and of scripts/clock_report.tcl for the top against
scripts/targets.toml."""

import argparse
import re
import sys
import tomllib

TILES = 4
TIE_PINS = 7
SHOWN_FAULTS = 20


def fail(message):
    print(f"targets_check: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def target(targets, table, key):
    try:
        return targets[table][key]
    except KeyError:
        fail(f"no [{table}] {key} in the targets")


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def cell_counts(path, design):
    counts = {}
    lines = read(path).splitlines()
    if not lines or not lines[0].startswith(f"cells of {design} "):
        fail(f"{path} is not a cell count report of {design}")
    for line in lines[2:]:
        match = re.fullmatch(r"(.+?)\s+(\d+)\s+([\d.]+)", line.strip())
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        counts[match.group(1)] = int(match.group(2))
    for row in ("Spare cells", "Ties", "Clock tree buffers", "Fill, decap and tap",
                "Macros and hard blocks", "Total"):
        if row not in counts:
            fail(f"{path}: no row '{row}'")
    return counts


# Every line of a spare report matches one of these, and each line after
# the faults is given exactly once.
SPARE_LINES = [
    ("group",    "group row",           r"(spare_g\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(yes|no)"),
    ("fault",    "fault",               r"fault (group|tie) (.+)"),
    ("cells",    "spare cells",         r"spare cells\s+(\d+)"),
    ("groups",   "groups",              r"groups\s+(\d+)"),
    ("complete", "complete groups",     r"complete groups\s+(\d+)"),
    ("ties",     "spare ties",          r"spare ties\s+(\d+)"),
    ("tie_most", "most pins on a tie",  r"most pins on a tie\s+(?:none|(\d+) (\S+))"),
    ("logic",    "logic cells",         r"logic cells\s+(\d+)"),
    ("farthest", "farthest logic cell", r"farthest logic cell\s+(?:none|(\S+) ([\d.]+) um from (\S+))"),
    ("end",      "end of spare report", r"end of spare report"),
]


def spare_report(path, design):
    lines = read(path).splitlines()
    if len(lines) < 2 or not lines[0].startswith(f"spares of {design} "):
        fail(f"{path} is not a spare report of {design}")
    report = {"group": [], "fault": []}
    for line in lines[2:]:
        for key, label, pattern in SPARE_LINES:
            match = re.fullmatch(pattern, line.strip())
            if match:
                break
        else:
            fail(f"{path}: unparsed line '{line}'")
        if key in ("group", "fault"):
            report[key].append(match.groups())
        elif key in report:
            fail(f"{path}: '{line}' given twice")
        else:
            report[key] = match.groups()
    for key, label, pattern in SPARE_LINES:
        if key not in report:
            fail(f"{path}: no line '{label}'")
    if int(report["groups"][0]) != len(report["group"]):
        fail(f"{path}: {report['groups'][0]} groups counted, {len(report['group'])} listed")
    return report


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


# ----------------------------------------------------------------------------
# Spare checks of one level
# ----------------------------------------------------------------------------
def spare_results(name, counts, report, targets, table):
    cells = placed(counts)
    spares = counts["Spare cells"]
    if int(report["cells"][0]) > spares:
        fail(f"{name}: {report['cells'][0]} spares in the spare report, {spares} in the cell counts")
    groups = int(report["groups"][0])
    complete = int(report["complete"][0])
    group_faults = [text for kind, text in report["fault"] if kind == "group"]
    tie_faults = [text for kind, text in report["fault"] if kind == "tie"]
    spacing = target(targets, table, "spare_spacing_um")
    share = target(targets, table, "spare_share")

    results = [(f"{name} spare share (%)", 100.0 * spares / cells if cells else 0.0,
                100.0 * share, "{:.2f}", None)]

    if groups == 0:
        results.append((f"{name} spare groups", 0, "", "{:d}", "no spare groups"))
    elif group_faults or complete < groups:
        results.append((f"{name} spare groups", complete, "", "{:d}",
                        f"{groups - complete} of {groups} incomplete"))
    else:
        results.append((f"{name} spare groups", complete, "", "{:d}", ""))

    most, tie = report["tie_most"]
    if groups == 0:
        results.append((f"{name} pins on a spare tie", "n/a", TIE_PINS, "{:d}", "no spare groups"))
    elif tie_faults:
        results.append((f"{name} pins on a spare tie", int(most or 0), TIE_PINS, "{:d}",
                        f"{len(tie_faults)} faults"))
    elif most is not None:
        results.append((f"{name} pins on a spare tie", int(most), TIE_PINS, "{:d}", None))
    else:
        results.append((f"{name} pins on a spare tie", "n/a", TIE_PINS, "{:d}", "no spare ties"))

    cell, distance, nearest = report["farthest"]
    if groups == 0:
        results.append((f"{name} spare spacing (um)", "n/a", spacing, "{:.2f}", "no spare groups"))
    elif cell is None:
        results.append((f"{name} spare spacing (um)", "n/a", spacing, "{:.2f}", "no complete group"))
    else:
        results.append((f"{name} spare spacing (um)", float(distance), spacing, "{:.2f}", None,
                        f"{cell}, nearest {nearest}"))

    return results, group_faults + tie_faults


def placed(counts):
    return counts["Total"] - counts["Fill, decap and tap"] - counts["Macros and hard blocks"]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", default="scripts/targets.toml")
    parser.add_argument("--tile-cells", required=True)
    parser.add_argument("--top-cells", required=True)
    parser.add_argument("--tile-spares", required=True)
    parser.add_argument("--top-spares", required=True)
    parser.add_argument("--clock", required=True)
    args = parser.parse_args()

    try:
        with open(args.targets, "rb") as file:
            targets = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.targets}: {error}")

    tile = cell_counts(args.tile_cells, "fdg_tile")
    top = cell_counts(args.top_cells, "fdg")
    tile_spares = spare_report(args.tile_spares, "fdg_tile")
    top_spares = spare_report(args.top_spares, "fdg")
    mean, span = clock_row(args.clock, "clk_core, all sinks")

    # Spares
    block_spares = top["Spare cells"] + TILES * tile["Spare cells"]
    print(f"{'spare cells':28s} {'tile':>6s} {tile['Spare cells']:6d}  "
          f"{'top':>4s} {top['Spare cells']:6d}  {'block':>6s} {block_spares:6d}")

    # Release 1.2 targets, spares left out
    def own(counts):
        return placed(counts) - counts["Spare cells"]

    results = [
        ("block cells, no spares", own(top) + TILES * own(tile),
         target(targets, "block", "cells"), "{:d}", None),
        ("block ties, no spares", top["Ties"] + TILES * tile["Ties"],
         target(targets, "block", "ties"), "{:d}", None),
        ("tile tree buffers", tile["Clock tree buffers"],
         target(targets, "tile", "tree_buffers"), "{:d}", None),
        ("top clock spread (ns)", span, target(targets, "top", "clock_spread_ns"), "{:.3f}", None),
        ("top clock mean (ns)", mean, target(targets, "top", "clock_mean_ns"), "{:.3f}", None),
    ]
    faults = []
    for name, counts, report, table in (("tile", tile, tile_spares, "tile"),
                                        ("top", top, top_spares, "top")):
        level_results, level_faults = spare_results(name, counts, report, targets, table)
        results += level_results
        faults += [f"{name}: {fault}" for fault in level_faults]

    failed = []
    for name, value, limit, style, reason, *note in results:
        if reason is None:
            reason = "" if value <= limit else f"over {style.format(limit)}"
        shown = value if isinstance(value, str) else style.format(value)
        bound = f"at most {style.format(limit):>8s}" if limit != "" else " " * 16
        verdict = "FAIL, " + reason if reason else "pass"
        extra = f"  ({note[0]})" if note else ""
        print(f"{name:28s} {shown:>10s}  {bound}  {verdict}{extra}")
        if reason:
            failed.append(name)

    for fault in faults[:SHOWN_FAULTS]:
        print(f"  {fault}")
    if len(faults) > SHOWN_FAULTS:
        print(f"  and {len(faults) - SHOWN_FAULTS} more faults")

    if failed:
        print(f"targets_check: FAIL, {', '.join(failed)}")
        return 1
    print("targets_check: every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
