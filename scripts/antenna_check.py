#!/usr/bin/env python3
# ============================================================================
# antenna_check.py : stricter kit antenna deck on both levels
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LEVELS = {"fdg": "fdg/7_final", "fdg_tile": "fdg_tile/7_final"}
HARD_BLOCKS = {"fdg_tile": "fdg_tile"}

# The sign-off command's notes let a ratio up to 220 stand against the
# kit's limit of 200
RATIO_LIMIT = 200.0
RATIO_STANDS = 220.0

# Cumulative property that each Ant.b step of the deck compares
STEPS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"antenna_check: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Marker to instance and pin, in OpenROAD's Python
# ----------------------------------------------------------------------------
# Run as: openroad -exit -no_init -python scripts/antenna_check.py --map IN OUT
def map_markers(build, markers_file, out_file):
    import odb

    blocks = {}
    for level, stem in LEVELS.items():
        db = odb.dbDatabase.create()
        odb.read_db(db, f"{build}/{stem}.odb")
        blocks[level] = db.getChip().getBlock()

    def unplaced(inst, x, y):
        ox, oy = inst.getOrigin()
        x, y = x - ox, y - oy
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            raise SystemExit(f"antenna_check: {inst.getName()} has orientation {orient}")
        return (-x if orient in ("MY", "R180") else x), (-y if orient in ("MX", "R180") else y)

    def holding(block, x, y):
        dbu = block.getDbUnitsPerMicron()
        px, py = round(x * dbu), round(y * dbu)
        found = []
        for inst in block.getInsts():
            box = inst.getBBox()
            if box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax() and not inst.getMaster().isFiller():
                found.append(inst)
        return found

    results = []
    for marker in json.load(open(markers_file)):
        level, x, y = marker["level"], marker["x"], marker["y"]
        block, path, outer = blocks[level], "", None
        found = holding(block, x, y)
        tiles = [inst for inst in found if inst.getMaster().getName() in HARD_BLOCKS]
        if level == "fdg" and tiles:
            outer = tiles[0]
            dbu = block.getDbUnitsPerMicron()
            tx, ty = unplaced(outer, round(x * dbu), round(y * dbu))
            block = blocks[HARD_BLOCKS[outer.getMaster().getName()]]
            x, y = tx / block.getDbUnitsPerMicron(), ty / block.getDbUnitsPerMicron()
            path = outer.getName() + "/"
            found = holding(block, x, y)
        cells = [inst for inst in found if not inst.getMaster().isBlock()]
        macros = [inst for inst in found if inst.getMaster().isBlock()]
        entry = dict(marker, instance=None)
        if len(cells) == 1:
            inst = cells[0]
            dbu = block.getDbUnitsPerMicron()
            cx, cy = unplaced(inst, round(x * dbu), round(y * dbu))
            pins = {}
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getIoType() != "INPUT" or mterm.getSigType() != "SIGNAL" or iterm.getNet() is None:
                    continue
                net = iterm.getNet()
                name = net.getName()
                if outer is not None:
                    for bterm in net.getBTerms():
                        top_net = outer.findITerm(bterm.getName()).getNet()
                        name += f" (top {top_net.getName() if top_net else 'open'})"
                pins[mterm.getName()] = name
            entry.update(instance=path + inst.getName(), cell=inst.getMaster().getName(),
                         local=[cx / dbu, cy / dbu], pins=pins)
        elif len(macros) == 1 and not cells:
            entry.update(instance=path + macros[0].getName(), cell=macros[0].getMaster().getName(),
                         local=None, pins={})
        results.append(entry)
    json.dump(results, open(out_file, "w"), indent=1)


# ----------------------------------------------------------------------------
# Pin of a gate shape, from the kit's cell layout
# ----------------------------------------------------------------------------
# The gate's poly is followed through its contacts to the Metal1 shape that
# carries the pin's label
def pin_of_gate(layout, cell_name, x, y, pins):
    import klayout.db as kdb

    if len(pins) == 1:
        return next(iter(pins))
    cell = layout.cell(cell_name)
    if cell is None:
        return None
    region = {}
    for name, (number, datatype) in {"poly": (5, 0), "cont": (6, 0), "metal1": (8, 0)}.items():
        region[name] = kdb.Region(cell.begin_shapes_rec(layout.layer(number, datatype))).merged()
    point = kdb.Box(kdb.Point(round(x / layout.dbu) - 1, round(y / layout.dbu) - 1),
                    kdb.Point(round(x / layout.dbu) + 1, round(y / layout.dbu) + 1))
    poly = region["poly"].interacting(kdb.Region(point))
    metal = region["metal1"].interacting(region["cont"].interacting(poly))
    names = set()
    for text in cell.begin_shapes_rec(layout.layer(8, 25)):
        shape = text.shape()
        if not shape.is_text():
            continue
        spot = shape.text.trans.disp
        spot = text.trans() * kdb.Point(spot.x, spot.y)
        if not metal.interacting(kdb.Region(kdb.Box(spot.x - 1, spot.y - 1, spot.x + 1, spot.y + 1))).is_empty():
            names.add(shape.text.string)
    names &= set(pins)
    return names.pop() if len(names) == 1 else None


# ----------------------------------------------------------------------------
# Deck
# ----------------------------------------------------------------------------
# The kit's deck counts a diffusion anywhere on the net as protection. The
# stricter copy counts it only once a layer up to the one checked joins it
# to the gate, and never applies the with-diode rule.
def write_deck(out):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    edits = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
        (r"^ *script_dir = .*", f"script_dir = '{kit}'"),
    ]
    lines = (kit / "antenna.drc").read_text().split("\n")
    for pattern, replacement in edits:
        hits = 0
        for index, line in enumerate(lines):
            changed = re.sub(pattern, replacement, line, count=1)
            if changed != line:
                lines[index] = changed
                hits += 1
        if hits != 1:
            fail(f"the kit's antenna.drc matched '{pattern}' {hits} times, not once")
    deck = out / "strict.drc"
    deck.write_text("\n".join(lines))
    return deck


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def read_report(level, report, top_cell):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{level}: report {report} not read ({error})")
    categories = {node.findtext("name") for node in root.iter("category")}
    missing = [f"Ant.b_{step}" for step in STEPS if f"Ant.b_{step}" not in categories]
    if missing:
        fail(f"{level}: report {report} has no section {', '.join(missing)}")

    gates = {}
    others = []
    for item in root.find("items"):
        category = item.findtext("category").strip("'")
        if item.findtext("cell") != top_cell:
            fail(f"{level}: item of {category} in cell {item.findtext('cell')}, not {top_cell}")
        polygon = None
        values = {}
        for value in item.find("values"):
            text = value.text or ""
            number = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            shape = re.fullmatch(r"polygon: \((.*)\)", text)
            if number:
                values[number.group(1)] = float(number.group(2))
            elif shape:
                polygon = [tuple(map(float, point.split(","))) for point in shape.group(1).split(";")]
            else:
                fail(f"{level}: value '{text}' of {category} not parsed")
        if polygon is None:
            fail(f"{level}: item of {category} has no polygon")
        step = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
        if step not in STEPS:
            others.append((category, polygon))
            continue
        if STEPS[step] not in values:
            fail(f"{level}: item of {category} has no {STEPS[step]}")
        key = tuple(polygon)
        gate = gates.setdefault(key, dict(level=level, ratio=0.0, layer=step, polygon=polygon, layers={}))
        if values[STEPS[step]] > gate["ratio"]:
            gate["ratio"] = values[STEPS[step]]
        if list(STEPS).index(step) < list(STEPS).index(gate["layer"]):
            gate["layer"] = step
        gate["layers"] = {name: value for name, value in values.items()
                          if re.fullmatch(r"(m\d|tm\d)_ratio", name) and value > 0}
    return list(gates.values()), others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default=None)
    parser.add_argument("--map", nargs=2, metavar=("MARKERS", "RESULT"))
    args = parser.parse_args()
    if args.map:
        map_markers(args.build, *args.map)
        return

    # KLayout takes a relative report path from the layout's folder
    out = Path(args.out or f"{args.build}/checks/antenna").resolve()
    out.mkdir(parents=True, exist_ok=True)
    threads = max(1, int(os.environ.get("THREADS", "4")) // 2)
    timeout = int(os.environ.get("ANTENNA_TIMEOUT", "7200"))
    for level, stem in LEVELS.items():
        for suffix in ("gds", "odb"):
            if not Path(f"{args.build}/{stem}.{suffix}").is_file():
                fail(f"{args.build}/{stem}.{suffix} is missing")

    # Both levels at once, half the threads each
    deck = write_deck(out)
    runs = {}
    start = time.time()
    for level, stem in LEVELS.items():
        report = out / f"{level}.lyrdb"
        report.unlink(missing_ok=True)
        log = open(out / f"{level}.log", "w")
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.build, stem).resolve()}.gds",
                   "-rd", f"topcell={level}", "-rd", f"report={report}", "-rd", f"threads={threads}"]
        try:
            runs[level] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), report, log)
        except OSError as error:
            fail(f"klayout did not start ({error})")
    # A failed level stops the other one too
    try:
        for level, (process, report, log) in runs.items():
            try:
                code = process.wait(timeout=max(1, timeout - (time.time() - start)))
            except subprocess.TimeoutExpired:
                fail(f"{level}: the deck ran past {timeout} s")
            log.close()
            if code != 0:
                fail(f"{level}: klayout exit {code}, see {out}/{level}.log")
            errors = [line for line in open(out / f"{level}.log") if "ERROR" in line]
            if errors:
                fail(f"{level}: {errors[0].strip()}")
            if not report.is_file():
                fail(f"{level}: klayout wrote no report {report}")
    finally:
        for process, _, _ in runs.values():
            if process.poll() is None:
                process.kill()
    print(f"antenna_check: deck ran in {time.time() - start:.0f} s on {threads} threads a level")

    gates = []
    others = []
    for level in LEVELS:
        level_gates, level_others = read_report(level, runs[level][1], level)
        gates += level_gates
        others += [(level, category, polygon) for category, polygon in level_others]

    # Instances and pins from the routed databases
    markers = []
    for gate in gates:
        xs = [point[0] for point in gate["polygon"]]
        ys = [point[1] for point in gate["polygon"]]
        markers.append(dict(level=gate["level"], x=(min(xs) + max(xs)) / 2, y=(min(ys) + max(ys)) / 2))
    (out / "markers.json").write_text(json.dumps(markers))
    mapped = out / "mapped.json"
    mapped.unlink(missing_ok=True)
    command = ["openroad", "-exit", "-no_init", "-python", sys.argv[0], "--build", args.build,
               "--map", str(out / "markers.json"), str(mapped)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not mapped.is_file():
        fail(f"marker mapping stopped ({result.returncode}): {result.stdout[-400:]} {result.stderr[-400:]}")
    places = json.loads(mapped.read_text())
    if len(places) != len(gates):
        fail(f"{len(places)} markers mapped of {len(gates)}")

    import klayout.db as kdb
    cells = kdb.Layout()
    cells.read(str(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))

    # One row per cell input: its n and p gate shapes come together
    rows = {}
    for gate, place in zip(gates, places):
        if place["instance"] is None:
            fail(f"{gate['level']}: marker at {place['x']:.3f} {place['y']:.3f} lies in no single instance")
        if place["local"] is None:
            pin, net = "(inside the macro)", "-"
        else:
            pin = pin_of_gate(cells, place["cell"], *place["local"], place["pins"])
            if pin is None:
                fail(f"{gate['level']}: marker at {place['x']:.3f} {place['y']:.3f} in {place['instance']} "
                     f"({place['cell']}) matches no single input pin")
            net = place["pins"][pin]
        key = (gate["level"], place["instance"], pin)
        row = rows.setdefault(key, dict(level=gate["level"], instance=place["instance"], cell=place["cell"],
                                        pin=pin, net=net, ratio=0.0, x=place["x"], y=place["y"]))
        if gate["ratio"] >= row["ratio"]:
            row.update(ratio=gate["ratio"], layer=gate["layer"], layers=gate["layers"])

    # List
    listed = sorted(rows.values(), key=lambda row: -row["ratio"])
    over = [row for row in listed if row["ratio"] > RATIO_STANDS]
    lines = [f"{'ratio':>7}  {'from':<9} {'level':<8} {'x':>9} {'y':>8}  instance (cell) pin, net, layer ratios"]
    for row in listed:
        layers = " ".join(f"{name[:-6]} {value:.1f}" for name, value in sorted(row["layers"].items()))
        lines.append(f"{row['ratio']:7.1f}  {row['layer']:<9} {row['level']:<8} {row['x']:9.3f} {row['y']:8.3f}  "
                     f"{row['instance']} ({row['cell']}) {row['pin']}, {row['net']}, {layers}")
    for level, category, polygon in others:
        lines.append(f"other rule {category} at {polygon[0][0]:.3f} {polygon[0][1]:.3f} in {level}")
    summary = (f"{len(listed)} gates over {RATIO_LIMIT:.0f}, {len(over)} over {RATIO_STANDS:.0f}, "
               f"{len(others)} items of other rules")
    if listed:
        summary += f", worst {listed[0]['ratio']:.1f} at {listed[0]['instance']}/{listed[0]['pin']}"
    lines.append(summary)
    (out / "antenna_gates.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if over or others:
        fail(summary)
    print(f"antenna_check: PASS, {summary}")


if __name__ == "__main__":
    main()
