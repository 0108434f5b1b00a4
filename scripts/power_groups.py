#!/usr/bin/env python3
# ============================================================================
# power_groups.py : sign-off power by cell group and by unit
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PORTS = ("clk_core", "clk_cfg")

GROUPS = [
    ("tree",      "Clock tree buffers"),
    ("gate",      "Clock gates"),
    ("clock_pin", "Register clock pins (estimate)"),
    ("register",  "Registers, other than clock pins"),
    ("clone",     "Register clones"),
    ("logic",     "Logic"),
    ("repair",    "Timing repair buffers"),
    ("hold",      "Hold buffers"),
    ("tie",       "Ties"),
    ("spare",     "Spare cells"),
    ("sram",      "SRAM macros"),
    ("tile",      "Tiles (own sign-off)"),
    ("physical",  "Fill, tap and diodes"),
    ("other",     "Other"),
]

# The rules of cell_counts.tcl, in its order. Clock cells that drive only
# spare flops stay with the tree here.
TREE_NAME = re.compile(r"^(clkbuf|clkload|delaybuf|clkleaf|clkmid|clkroot|clkgroup|clkpad|clktrunk|clktrim)")
HOLD_NAME = re.compile(r"^hold[0-9]+$")
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|max_length|max_cap|place|fanout|load_slew|input|output|clone)[0-9]+$")
CLONE_NAME = re.compile(r"_clone[0-9]+(_inverter)?$")
SYNTHESIS_NAME = re.compile(r"^_[0-9]+_$|\$")


def fail(message):
    print(f"power_groups: FAIL, {message}")
    sys.exit(1)


def read_file(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what} {path}")
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_power(path):
    text = read_file(path, "power table")
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: first line is not the header {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields, {len(HEADER)} expected")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: power is not a number")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = read_file(path, "netlist")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    bus_pattern = re.compile(r"\.(\w+)\(\{(.*?)\}\)", re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in keywords:
            continue
        pins = {pin: plain(net) for pin, net in pin_pattern.findall(body)}

        # A bus pin is written as a concatenation, most significant bit first
        for pin, nets in bus_pattern.findall(body):
            bits = [plain(net.strip()) for net in nets.split(",")]
            for index, net in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = net
        instances[plain(name)] = (cell, pins)
    if not instances:
        fail(f"{path}: no cell instances found")
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in read_file(path, "activity").splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity entries")
    return activity


def clock_pin_energy(liberty_path, cells, slew):
    """Mean energy (pJ) of one rise and one fall on the CLK pin of each cell."""
    text = read_file(liberty_path, "Liberty")
    energy = {}
    for cell in cells:
        start = text.find(f"cell ({cell})")
        if start < 0:
            fail(f"{liberty_path}: no cell {cell}")
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        pin = re.search(r"\n    pin \(CLK\) \{", body)
        if not pin:
            continue
        pin_end = re.search(r"\n    pin \((?!CLK)", body[pin.end():])
        pin_body = body[pin.end():pin.end() + (pin_end.start() if pin_end else len(body))]
        sums = []
        for group in re.finditer(r"internal_power \(\) \{(.*?)\n      \}", pin_body, re.S):
            total = 0.0
            for kind in ("rise_power", "fall_power"):
                table = re.search(kind + r" \((\w+)\) \{(.*?)\}", group.group(1), re.S)
                if not table:
                    continue
                values = [float(v) for v in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", re.search(r"values \((.*?)\);", table.group(2), re.S).group(1))]
                index = re.search(r'index_1 \("([^"]*)"\)', table.group(2))
                if index:
                    points = [float(v) for v in index.group(1).split(",")]
                    nearest = min(range(len(points)), key=lambda i: abs(points[i] - slew))
                    total += values[nearest]
                else:
                    total += values[0]
            sums.append(total)
        if sums:
            energy[cell] = sum(sums) / len(sums)
    return energy


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
def clock_nets(netlist):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    nets = set(CLOCK_PORTS)
    frontier = list(CLOCK_PORTS)
    while frontier:
        net = frontier.pop()
        for name in loads.get(net, []):
            cell, pins = netlist[name]
            if not (re.search(r"_(buf|inv)_[0-9]+$", cell) or "lgcp" in cell):
                continue
            for pin, out in pins.items():
                if pin in OUTPUT_PINS and out not in nets:
                    nets.add(out)
                    frontier.append(out)
    return nets


def group_of(name, cell, netlist, clocks, tile_master):
    if cell == tile_master:
        return "tile"
    if cell.startswith("RM_"):
        return "sram"
    if not cell.startswith("sg13g2_"):
        return "other"
    if name.startswith("spare_"):
        return "spare"
    if any(word in cell for word in ("fill", "decap", "tap", "antenna")):
        return "physical"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if "lgcp" in cell:
        return "gate"
    if TREE_NAME.search(name):
        return "tree"
    if re.search(r"_(buf|inv)_[0-9]+$", cell) and name in netlist:
        outputs = [net for pin, net in netlist[name][1].items() if pin in OUTPUT_PINS]
        if any(net in clocks for net in outputs):
            return "tree"
    if HOLD_NAME.search(name):
        return "hold"
    if REPAIR_NAME.search(name):
        return "repair"
    if CLONE_NAME.search(name):
        return "clone"
    if cell.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dl")):
        return "register"
    if SYNTHESIS_NAME.search(name):
        return "logic"
    return "other"


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def unit_of_name(name):
    """Unit from a hierarchical name, or None for a flat one."""
    name = re.sub(r"^(clkbuf|clkload|delaybuf)(_[0-9]+)+_", "", name.replace("\\", ""))
    if "." not in name:
        return None
    first, second = name.split(".")[:2]
    if first.startswith("g_lane"):
        return f"{first}.{second}"
    if first.startswith("g_gate"):
        return "g_gate"
    return first


def assign_units(rows, netlist):
    """Named cells keep their unit. A flat cell takes the unit of its output
    net, or else the most common unit among the cells it drives, then among
    the cells that drive it, repeated until nothing changes."""
    units = {}
    for name in rows:
        unit = unit_of_name(name)
        if unit is None and not rows[name][0].startswith("sg13g2_"):
            unit = name
        if unit is None and name in netlist:
            for pin, net in netlist[name][1].items():
                if pin in OUTPUT_PINS:
                    unit = unit_of_name(net)
                    break
        if unit is not None:
            units[name] = unit
    drivers, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)
    for _ in range(50):
        changed = 0
        for name in rows:
            if name in units or name not in netlist:
                continue
            votes = collections.Counter()
            for pin, net in netlist[name][1].items():
                neighbours = loads[net] if pin in OUTPUT_PINS else [drivers.get(net)]
                for other in neighbours:
                    if other in units:
                        votes[units[other]] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return units


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Sign-off power by cell group and by unit")
    parser.add_argument("power", help="sign-off power folder holding instances.tsv and power.tcl, or a power table")
    parser.add_argument("--netlist", help="final netlist (default: the sign-off layout's final.v)")
    parser.add_argument("--activity", help="activity.tcl (default: the sign-off activity folder's)")
    parser.add_argument("--liberty", help="typical standard cell Liberty (default: from power.tcl)")
    parser.add_argument("--tile-report", help="the tile's own sign-off report.json, for the top")
    parser.add_argument("--tile-master", default="fdg_tile")
    parser.add_argument("--clock-slew", type=float, default=0.08, help="clock slew in ns for the clock pin estimate")
    parser.add_argument("--run", default="run 12")
    options = parser.parse_args()

    if os.path.isfile(options.power):
        folder, table = os.path.dirname(os.path.abspath(options.power)), options.power
    elif os.path.isdir(options.power):
        folder, table = options.power, os.path.join(options.power, "instances.tsv")
    else:
        fail(f"missing power folder {options.power}")
    signoff = os.path.dirname(os.path.abspath(folder))
    rows = read_power(table)
    netlist = read_netlist(options.netlist or os.path.join(signoff, "layout", "final.v"))
    activity = read_activity(options.activity or os.path.join(signoff, "activity", "activity.tcl"))
    liberty = options.liberty
    if not liberty:
        script = read_file(os.path.join(folder, "power.tcl"), "power script")
        match = re.search(r'"([^"]*sg13g2_stdcell_typ[^"]*\.lib)"', script)
        if not match:
            fail("no typical standard cell Liberty named in power.tcl")
        liberty = match.group(1)

    # Fill and tap cells are left out of the logical netlist
    missing = [name for name in rows if name not in netlist
               and not any(word in rows[name][0] for word in ("fill", "decap", "tap"))]
    if len(missing) > len(rows) // 100:
        fail(f"{len(missing)} instances of the power table are not in the netlist, for example {missing[0]}")

    clocks = clock_nets(netlist)
    groups = {name: group_of(name, rows[name][0], netlist, clocks, options.tile_master) for name in rows}
    units = assign_units(rows, netlist)

    # Clock pin share of each register, from the CLK pin's own toggle rate
    flop_cells = sorted({rows[name][0] for name in rows if groups[name] in ("register", "clone")})
    energy = clock_pin_energy(liberty, flop_cells, options.clock_slew)
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    unit_power = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    no_clock_activity = 0
    for name, (cell, internal, switching, leakage, total) in rows.items():
        group = groups[name]
        unit = units.get(name, "(top glue)" if group != "physical" else "(none)")
        counts[group] += 1
        if group in ("register", "clone") and cell in energy:
            toggles = activity.get(f"{name}.CLK")
            if toggles is None:
                no_clock_activity += 1
            else:
                pin = min(internal, energy[cell] * 1e-12 * toggles[0] / 2)
                power["clock_pin"][0] += pin
                power["clock_pin"][3] += pin
                unit_power[unit]["clock_pin"] += pin
                internal -= pin
        for index, value in enumerate((internal, switching, leakage, internal + switching + leakage)):
            power[group][index] += value
        unit_power[unit][group] += internal + switching + leakage
    counts["clock_pin"] = sum(counts[g] for g in ("register", "clone"))

    tile_power = None
    if counts["tile"]:
        if options.tile_report:
            report = json.loads(read_file(options.tile_report, "tile report"))
            try:
                figures = report["figures"]
                tile_power = [figures[key] * 1e-3 for key in
                              ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]
            except (KeyError, TypeError):
                fail(f"{options.tile_report}: no power figures")
        tile_rows = [power["tile"][:]]

    # Report
    own = sum(power[g][3] for g, _ in GROUPS)
    print(f"power by group, {options.run}, {os.path.abspath(folder)}")
    print(f"{'group':34} {'cells':>7} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>10} {'share':>6}")
    for group, title in GROUPS:
        if not counts[group]:
            continue
        values = power[group]
        print(f"{title:34} {counts[group]:7d} {values[0]*1e3:12.3f} {values[1]*1e3:13.3f} {values[2]*1e3:11.4f} {values[3]*1e3:10.3f} {100*values[3]/own:5.1f}%")
    print(f"{'Total in the power table':34} {sum(counts[g] for g, _ in GROUPS if g != 'clock_pin'):7d} "
          f"{sum(power[g][0] for g, _ in GROUPS)*1e3:12.3f} {sum(power[g][1] for g, _ in GROUPS)*1e3:13.3f} "
          f"{sum(power[g][2] for g, _ in GROUPS)*1e3:11.4f} {own*1e3:10.3f}")
    clock_total = sum(power[g][3] for g in ("tree", "gate", "clock_pin"))
    print(f"{'Clock network (tree, gates, pins)':34} {'':7} {'':12} {'':13} {'':11} {clock_total*1e3:10.3f} {100*clock_total/own:5.1f}%")
    if counts["tile"]:
        print(f"tiles in the power table: {counts['tile']} instances, leakage only, {tile_rows[0][3]*1e3:.4f} mW in all")
        if tile_power:
            print(f"{'Tiles by their own sign-off':34} {counts['tile']:7d} {tile_power[0]*counts['tile']*1e3:12.3f} "
                  f"{tile_power[1]*counts['tile']*1e3:13.3f} {tile_power[2]*counts['tile']*1e3:11.4f} "
                  f"{tile_power[3]*counts['tile']*1e3:10.3f}")
            block = own - tile_rows[0][3] + tile_power[3] * counts["tile"]
            print(f"{'Block with the tiles':34} {'':7} {'':12} {'':13} {'':11} {block*1e3:10.3f}")
    if no_clock_activity:
        print(f"registers without a CLK pin activity: {no_clock_activity}")

    columns = [g for g, _ in GROUPS if counts[g] and g not in ("physical", "other")]
    print()
    print(f"power by unit (mW), {options.run}")
    print(f"{'unit':22} " + " ".join(f"{g:>9}" for g in columns) + f" {'total':>9}")
    for unit in sorted(unit_power, key=lambda u: -sum(unit_power[u].values())):
        values = unit_power[unit]
        print(f"{unit:22} " + " ".join(f"{values[g]*1e3:9.3f}" for g in columns) + f" {sum(values.values())*1e3:9.3f}")
    if missing:
        print(f"instances not in the netlist: {len(missing)}")


if __name__ == "__main__":
    main()
