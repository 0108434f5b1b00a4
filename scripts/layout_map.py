#!/usr/bin/env python3
# ============================================================================
# layout_map.py : unit, clock tree and congestion pictures of a level
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Units of the top, in data-flow order
UNIT_TITLES = {
    "u_regs": "register port",
    "u_seq": "line sequencer",
    "u_txd": "transmit distance",
    "u_feed": "element feeders",
    "u_bcast": "broadcast",
    "u_collect": "output collector",
}

UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x17becf,
                0xbcbd22, 0xe377c2, 0x8c564b]
CLOCK_COLOUR = 0x000000
SPARE_COLOUR = 0xff00ff
OTHER_COLOUR = 0xc8c8c8
BLOCK_FILL = 0xf0f0f0
BLOCK_FRAME = 0x505050

CLOCK_NAME = re.compile(r"^(clkbuf|clkload|delaybuf|clkleaf|clkmid|clkroot|clkgroup|clkpad|clktrunk|clktrim)")
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|max_length|max_cap|place|fanout|load_slew|input|output|clone|hold)\d+$")
LEFT_OUT_MASTER = re.compile(r"fill|decap|tap")
GREY_MASTER = re.compile(r"antenna|tiehi|tielo")
SPARE_NAME = re.compile(r"^spare_(g\d+)_")

# A spare group is a few pixels wide, so it is drawn with a frame this many
# pixels around its cells.
SPARE_FRAME = 7

# A net with more pins than this (reset, scan enable, broadcast) does not
# carry a cell's unit to its neighbours.
UNIT_NET_LIMIT = 24


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The LEF files are those that the level's flow reads, taken from its own
# settings. kit.tcl makes a reports folder under BUILD, so BUILD points to a
# scratch folder here.
def flow_lefs(level):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "lefs.tcl")
        with open(script, "w") as out:
            out.write("source flow/kit.tcl\n"
                      "source flow/$level/settings.tcl\n"
                      "puts [join [concat [list $cell_lef] $macro_lefs] \\n]\n")
        env = dict(os.environ, LEVEL=level, BUILD=scratch)
        result = subprocess.run(["tclsh", script], env=env, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise MapError(f"settings of {level} unreadable: {result.stderr.strip().splitlines()[0]}")
    return [os.path.join(ROOT, path) for path in result.stdout.split()]


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise MapError(f"missing LEF {path}")
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "CORE", "size": None}
                # A macro's own CLASS comes ahead of its SIZE, a port's after it
                elif name and words[0] == "CLASS" and masters[name]["size"] is None:
                    masters[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise MapError(f"no {section} section")
    for statement in match.group(1).split(";"):
        words = statement.split()
        if words:
            if words[0] != "-":
                raise MapError(f"unparsed {section} statement: {' '.join(words[:6])}")
            yield words


def read_def(path, masters):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not (units and die and design):
        raise MapError(f"{path} has no UNITS, DIEAREA or DESIGN line")
    scale = 1.0 / int(units.group(1))
    layout = {
        "design": design.group(1),
        "die": db.DBox(*(int(value) * scale for value in die.groups())),
        "cells": {},
        "nets": {},
    }

    for words in def_statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        if master not in masters or masters[master]["size"] is None:
            raise MapError(f"master {master} of {name} is in no LEF")
        if "PLACED" in words:
            at = words.index("PLACED")
        elif "FIXED" in words:
            at = words.index("FIXED")
        else:
            continue
        x, y, orient = int(words[at + 2]) * scale, int(words[at + 3]) * scale, words[at + 5]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        layout["cells"][name] = {"master": master, "box": db.DBox(x, y, x + width, y + height),
                                 "block": masters[master]["class"] == "BLOCK"}

    for words in def_statements(text, "NETS"):
        net = {"cells": [], "ports": [], "clock": False, "wires": []}
        position = 2
        while position < len(words) and words[position] == "(":
            if words[position + 1] == "PIN":
                net["ports"].append(words[position + 2])
            else:
                net["cells"].append(words[position + 1])
            position += 4
        rest = words[position:]
        if "USE" in rest and rest[rest.index("USE") + 1] == "CLOCK":
            net["clock"] = True
            net["wires"] = def_wires(rest, scale)
        layout["nets"][words[1]] = net
    return layout


# Segments of a ROUTED clause as (layer, x0, y0, x1, y1). A "*" repeats the
# coordinate of the point before. Via names, RECT patches and VIRTUAL
# points are skipped.
def def_wires(words, scale):
    wires = []
    layer = None
    last = None
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[position + 1]
            last = None
            position += 2
        elif word == "(" and layer:
            end = words.index(")", position)
            x = last[0] if words[position + 1] == "*" else int(words[position + 1]) * scale
            y = last[1] if words[position + 2] == "*" else int(words[position + 2]) * scale
            if last is not None and (x, y) != last:
                wires.append((layer, last[0], last[1], x, y))
            last = (x, y)
            position = end + 1
        elif word in ("RECT", "VIRTUAL"):
            position = words.index(")", position) + 1
        else:
            position += 1
    return wires


# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------
class Canvas:
    def __init__(self, frame, width):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("map")
        self.styles = []
        self.frame = frame
        self.width = width
        self.pixel = frame.width() / width

    def layer(self, fill, frame=None, hollow=False, line_width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, hollow, line_width))
        return index

    # The view marks each text origin in the layer's frame colour, so text
    # layers take the background colour. The glyphs use text-color.
    def text_layer(self):
        return self.layer(0xffffff)

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def path(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath(points, width))

    def text(self, layer, string, x, y, centred=False):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.valign = db.VAlign.VAlignCenter
        if centred:
            text.halign = db.HAlign.HAlignCenter
        self.top.shapes(layer).insert(text)

    def save(self, png):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.set_config("default-font-size", "1")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, hollow, line_width in self.styles:
            style = lay.LayerPropertiesNode()
            style.source = f"{self.layout.get_info(index).layer}/0"
            style.fill_color = fill
            style.frame_color = frame
            style.dither_pattern = 1 if hollow else 0
            style.width = line_width
            view.insert_layer(view.end_layers(), style)
        view.max_hier()
        height = int(round(self.width * self.frame.height() / self.frame.width()))
        view.zoom_box(self.frame)
        view.save_image(png, self.width, height)
        return height


# Frame of the die with room for the legend rows and the caption below it
def frame_for(die, width, legend_rows):
    pixel = die.width() * 1.02 / width
    row = 18 * pixel
    bottom = die.bottom - (legend_rows + 1.5) * row - 8 * pixel
    margin = die.width() * 0.01
    return db.DBox(die.left - margin, bottom, die.right + margin, die.top + margin), row


def draw_legend(canvas, text_layer, entries, die, row, columns=3):
    pitch = die.width() / columns
    swatch = row * 0.6
    for number, (layer, label) in enumerate(entries):
        x = die.left + (number % columns) * pitch
        y = die.bottom - row * (1 + number // columns)
        canvas.box(layer, db.DBox(x, y - swatch / 2, x + swatch * 2, y + swatch / 2))
        canvas.text(text_layer, label, x + swatch * 2.6, y)
    return die.bottom - row * (1 + (len(entries) + columns - 1) // columns)


def draw_blocks(canvas, cells, fill_layer, text_layer):
    for name, cell in sorted(cells.items()):
        if not cell["block"]:
            continue
        canvas.box(fill_layer, cell["box"])
        centre = cell["box"].center()
        canvas.text(text_layer, block_label(name, cell["master"]), centre.x, centre.y, centred=True)


def block_label(name, master):
    short = name.replace("\\", "")
    short = re.sub(r"\.u_sram$", "", short)
    return short if not master.startswith("RM_") else short.split(".")[-1]


# ----------------------------------------------------------------------------
# Unit map
# ----------------------------------------------------------------------------
def unit_of_name(name):
    if "." in name:
        return name.split(".")[0].replace("\\", "")
    return None


# Clock cells have a clock net on both sides, as a tree buffer or a clock
# gate has, or carry a name of the tree builder.
def clock_cells(layout):
    clock_pins = Counter()
    for net in layout["nets"].values():
        if net["clock"]:
            for name in net["cells"]:
                clock_pins[name] += 1
    return {name for name, cell in layout["cells"].items()
            if not cell["block"] and (CLOCK_NAME.match(name) or clock_pins[name] >= 2)}


def classify_units(layout):
    cells = layout["cells"]
    clock = clock_cells(layout)
    kind = {}
    for name, cell in cells.items():
        if cell["block"] or LEFT_OUT_MASTER.search(cell["master"]):
            continue
        if SPARE_NAME.match(name):
            kind[name] = "spare"
        elif name in clock:
            kind[name] = "clock"
        elif GREY_MASTER.search(cell["master"]):
            kind[name] = "other"
        else:
            kind[name] = "logic"

    # Seeds are the cells named in the RTL hierarchy. Every other logic cell
    # and repair buffer takes, wave by wave, the unit held by most of its
    # neighbours that have one, so a cell with a generated name joins the
    # unit of the registers nearest to it in the netlist.
    neighbours = defaultdict(set)
    for net in layout["nets"].values():
        if net["clock"] or len(net["cells"]) > UNIT_NET_LIMIT:
            continue
        members = [name for name in net["cells"] if kind.get(name) == "logic"]
        for name in members:
            neighbours[name].update(member for member in members if member != name)

    unit = {}
    for name, what in kind.items():
        if what == "logic":
            found = unit_of_name(name)
            if found:
                unit[name] = found
    seeded = len(unit)

    waiting = [name for name, what in kind.items() if what == "logic" and name not in unit]
    while waiting:
        found = {}
        for name in waiting:
            votes = Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                best = max(votes.values())
                found[name] = min(candidate for candidate, count in votes.items() if count == best)
        if not found:
            break
        unit.update(found)
        waiting = [name for name in waiting if name not in found]

    # Repair buffers carried units across the netlist, but are drawn grey
    for name in list(unit):
        if REPAIR_NAME.match(name):
            del unit[name]
            kind[name] = "other"
    isolated = sum(1 for name in waiting if not REPAIR_NAME.match(name))
    return kind, unit, seeded, isolated


def unit_map(layout, png, width, source):
    kind, unit, seeded, isolated = classify_units(layout)
    counts = Counter(unit.values())
    total = sum(counts.values())
    known = [name for name in UNIT_TITLES if name in counts]
    others = sorted(name for name, count in counts.items()
                    if name not in UNIT_TITLES and count >= 0.01 * total)
    shown = known + others

    legend_rows = (len(shown) + 2 + 2) // 3
    frame, row = frame_for(layout["die"], width, legend_rows)
    canvas = Canvas(frame, width)
    die_layer = canvas.layer(0xffffff, 0x000000, hollow=True)
    block_layer = canvas.layer(BLOCK_FILL, BLOCK_FRAME)
    other_layer = canvas.layer(OTHER_COLOUR)
    unit_layers = {name: canvas.layer(UNIT_COLOURS[number % len(UNIT_COLOURS)])
                   for number, name in enumerate(shown)}
    clock_layer = canvas.layer(CLOCK_COLOUR)
    spare_layer = canvas.layer(SPARE_COLOUR)
    spare_frame_layer = canvas.layer(SPARE_COLOUR, hollow=True, line_width=2)
    text_layer = canvas.text_layer()

    canvas.box(die_layer, layout["die"])
    draw_blocks(canvas, layout["cells"], block_layer, text_layer)
    for name, what in kind.items():
        box = layout["cells"][name]["box"]
        if what == "spare":
            canvas.box(spare_layer, box)
        elif what == "clock":
            canvas.box(clock_layer, box)
        elif unit.get(name) in unit_layers:
            canvas.box(unit_layers[unit[name]], box)
        else:
            canvas.box(other_layer, box)

    groups = {}
    for name, what in kind.items():
        if what == "spare":
            group = SPARE_NAME.match(name).group(1)
            box = layout["cells"][name]["box"]
            groups[group] = box if group not in groups else groups[group] + box
    for box in groups.values():
        canvas.box(spare_frame_layer, box.enlarged(SPARE_FRAME * canvas.pixel, SPARE_FRAME * canvas.pixel))

    entries = []
    for name in shown:
        title = f"{name} {UNIT_TITLES[name]}" if name in UNIT_TITLES else name
        entries.append((unit_layers[name], f"{title} ({counts[name]:,})"))
    clock_count = sum(1 for what in kind.values() if what == "clock")
    spare_count = sum(1 for what in kind.values() if what == "spare")
    other_count = sum(1 for name, what in kind.items()
                      if what not in ("clock", "spare") and unit.get(name) not in unit_layers)
    entries.append((clock_layer, f"clock tree and gates ({clock_count:,})"))
    if groups:
        entries.append((spare_layer, f"spare groups ({len(groups)}, {spare_count:,} cells)"))
    entries.append((other_layer, f"repair and hold buffers, ties, diodes ({other_count:,})"))
    bottom = draw_legend(canvas, text_layer, entries, layout["die"], row)
    canvas.text(text_layer, f"{layout['design']}: standard cells by unit, from {source}", layout["die"].left, bottom)

    height = canvas.save(png)
    print(f"layout_map: {png} {width} x {height}, {seeded:,} cells named by unit, "
          f"{total - seeded:,} given the unit of their neighbours, {isolated:,} without a unit left grey")
    for name in shown:
        print(f"  {name:<12} {counts[name]:>7,}")


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Levels count the clock cells from the port. Each net is reached from the
# cell that drives it, so the direction of the pins is not needed.
def clock_levels(layout):
    on_net = defaultdict(list)
    for name, net in layout["nets"].items():
        if net["clock"]:
            for cell in net["cells"]:
                on_net[cell].append(name)
    clock = clock_cells(layout)

    levels = {}
    cell_levels = {}
    roots = {}
    cell_roots = {}
    for name, net in layout["nets"].items():
        if net["clock"] and net["ports"]:
            levels[name] = 0
            roots[name] = net["ports"][0]
    waiting = list(levels)
    while waiting:
        following = []
        for name in waiting:
            for cell in layout["nets"][name]["cells"]:
                if cell not in clock or cell in cell_levels:
                    continue
                cell_levels[cell] = levels[name] + 1
                cell_roots[cell] = roots[name]
                for other in on_net[cell]:
                    if other not in levels:
                        levels[other] = levels[name] + 1
                        roots[other] = roots[name]
                        following.append(other)
        waiting = following
    return levels, cell_levels, roots, cell_roots


# Turbo colour map, five anchors
def turbo_colour(fraction):
    anchors = [(0.0, (48, 18, 59)), (0.25, (40, 188, 235)), (0.5, (164, 252, 60)),
               (0.75, (251, 129, 34)), (1.0, (122, 4, 3))]
    for (low, low_colour), (high, high_colour) in zip(anchors, anchors[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            channels = [round(a + share * (b - a)) for a, b in zip(low_colour, high_colour)]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return 0x7a0403


def clock_map(layout, png, width, source):
    levels, cell_levels, roots, cell_roots = clock_levels(layout)
    if not levels:
        raise MapError("no clock net starts at a port")

    # The clock with the most nets is coloured by level, any other in one colour
    main = Counter(roots.values()).most_common(1)[0][0]
    deepest = max(1, max(level for net, level in levels.items() if roots[net] == main))

    legend_rows = 3
    frame, row = frame_for(layout["die"], width, legend_rows)
    canvas = Canvas(frame, width)
    die_layer = canvas.layer(0xffffff, 0x000000, hollow=True)
    block_layer = canvas.layer(0xffffff, 0xb0b0b0, hollow=True)
    # Deep levels are drawn first, so that the trunks stay on top of the leaves
    level_layers = {level: canvas.layer(turbo_colour(level / deepest)) for level in range(deepest, -1, -1)}
    other_layer = canvas.layer(0xe377c2)
    gate_layer = canvas.layer(0xffffff, 0x000000, line_width=2)
    text_layer = canvas.text_layer()

    canvas.box(die_layer, layout["die"])
    draw_blocks(canvas, layout["cells"], block_layer, text_layer)

    wire_width = 1.5 * canvas.pixel
    wires = 0
    for name, level in levels.items():
        layer = level_layers[level] if roots[name] == main else other_layer
        for _, x0, y0, x1, y1 in layout["nets"][name]["wires"]:
            canvas.path(layer, [db.DPoint(x0, y0), db.DPoint(x1, y1)], wire_width)
            wires += 1

    # Cells are drawn a few pixels wide, since a buffer is below one pixel
    size = 3 * canvas.pixel
    gates = 0
    for name, level in cell_levels.items():
        centre = layout["cells"][name]["box"].center()
        if "lgcp" in layout["cells"][name]["master"]:
            canvas.box(gate_layer, db.DBox(centre.x - size, centre.y - size, centre.x + size, centre.y + size))
            gates += 1
        else:
            layer = level_layers[level] if cell_roots[name] == main else other_layer
            canvas.box(layer, db.DBox(centre.x - size / 2, centre.y - size / 2,
                                      centre.x + size / 2, centre.y + size / 2))

    steps = sorted({1, deepest // 4, deepest // 2, 3 * deepest // 4, deepest} - {0})
    entries = [(level_layers[level], f"{main} level {level}") for level in steps]
    for other in sorted(set(roots.values()) - {main}):
        entries.append((other_layer, f"{other}, every level"))
    entries.append((gate_layer, f"clock gate ({gates})"))
    bottom = draw_legend(canvas, text_layer, entries, layout["die"], row)
    canvas.text(text_layer, f"{layout['design']}: clock nets and buffers by level from the port, from {source}",
                layout["die"].left, bottom)

    height = canvas.save(png)
    print(f"layout_map: {png} {width} x {height}, {len(levels):,} clock nets, {wires:,} wire segments, "
          f"{len(cell_levels):,} clock cells, {main} {deepest} levels deep")


# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# Upper limits of usage over capacity. A gcell with any layer over its
# capacity goes to the last bin, whatever its ratio.
CONGESTION_BINS = [(0.50, 0xfff7bc, "below 50%"), (0.70, 0xfee391, "50 to 70%"),
                   (0.85, 0xfec44f, "70 to 85%"), (1.00, 0xfe9929, "85 to 100%"),
                   (None, 0xcc4c02, "full"), (None, 0x7a0177, "a layer over capacity")]


def read_congestion(path):
    dump = {"design": "", "layers": [], "blocks": [], "gcells": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "design" and len(words) == 2:
                dump["design"] = words[1]
            elif words[0] == "die" and len(words) == 5:
                dump["die"] = db.DBox(*map(float, words[1:]))
            elif words[0] == "layer" and len(words) == 3:
                dump["layers"].append((words[1], words[2]))
            elif words[0] == "block" and len(words) == 7:
                dump["blocks"].append((words[1], words[2], db.DBox(*map(float, words[3:]))))
            elif words[0] == "gcell" and len(words) == 5 + 2 * len(dump["layers"]):
                box = db.DBox(*map(float, words[1:5]))
                numbers = list(map(int, words[5:]))
                dump["gcells"].append((box, numbers[0::2], numbers[1::2]))
            else:
                raise MapError(f"{path} line {number} unparsed: {line.strip()}")
    if "die" not in dump or not dump["gcells"]:
        raise MapError(f"{path} has no die or no gcells")
    return dump


def congestion_map(dump, png, width, source):
    directions = [direction for _, direction in dump["layers"]]
    frame, row = frame_for(dump["die"], width, 3)
    canvas = Canvas(frame, width)
    bin_layers = [canvas.layer(colour) for _, colour, _ in CONGESTION_BINS]
    block_layer = canvas.layer(BLOCK_FILL, BLOCK_FRAME)
    die_layer = canvas.layer(0xffffff, 0x000000, hollow=True)
    text_layer = canvas.text_layer()

    # A gcell reads the worse of its two directions, usage over capacity
    # summed over the layers of that direction. Blockages count as usage,
    # so the gcells under the macros are left to the block outlines.
    binned = Counter()
    worst = 0.0
    overflow = 0
    for box, capacities, usages in dump["gcells"]:
        if any(block.contains(box.center()) for _, _, block in dump["blocks"]):
            continue
        ratio = 0.0
        for direction in set(directions):
            capacity = sum(c for c, d in zip(capacities, directions) if d == direction)
            usage = sum(u for u, d in zip(usages, directions) if d == direction)
            if capacity:
                ratio = max(ratio, usage / capacity)
        over = any(u > c for c, u in zip(capacities, usages))
        overflow += over
        worst = max(worst, ratio)
        number = len(CONGESTION_BINS) - 1 if over else \
            next(index for index, (limit, _, _) in enumerate(CONGESTION_BINS) if limit is None or ratio < limit)
        binned[number] += 1
        canvas.box(bin_layers[number], box)

    for name, master, box in dump["blocks"]:
        canvas.box(block_layer, box)
        centre = box.center()
        canvas.text(text_layer, block_label(name, master), centre.x, centre.y, centred=True)
    canvas.box(die_layer, dump["die"])

    entries = [(bin_layers[index], f"{label} ({binned[index]:,})")
               for index, (_, _, label) in enumerate(CONGESTION_BINS)]
    bottom = draw_legend(canvas, text_layer, entries, dump["die"], row)
    layers = f"{dump['layers'][0][0]} to {dump['layers'][-1][0]}"
    canvas.text(text_layer, f"{dump['design']}: global route usage per gcell ({layers}, worse direction), "
                f"from {source}", dump["die"].left, bottom)

    height = canvas.save(png)
    print(f"layout_map: {png} {width} x {height}, {sum(binned.values()):,} gcells outside blocks, "
          f"worst {100 * worst:.1f}%, {overflow} over capacity")


# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------
# A source inside the checkout is named from its root, as in build/fdg/...
def shown_path(path):
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return os.path.abspath(path) if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser(description="Unit, clock tree and congestion pictures of a level")
    parser.add_argument("view", choices=["units", "clock", "congestion"])
    parser.add_argument("--level", default="fdg")
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF (units, clock)")
    parser.add_argument("--dump", help="dump of scripts/congestion_dump.tcl (congestion)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    try:
        if args.view == "congestion":
            if not args.dump:
                raise MapError("the congestion view needs --dump")
            congestion_map(read_congestion(args.dump), args.png, args.width, shown_path(args.dump))
            return 0
        if not args.def_file:
            raise MapError(f"the {args.view} view needs --def")
        masters = read_lefs(flow_lefs(args.level))
        layout = read_def(args.def_file, masters)
        source = shown_path(args.def_file)
        if args.view == "units":
            unit_map(layout, args.png, args.width, source)
        else:
            clock_map(layout, args.png, args.width, source)
    except (MapError, OSError, RuntimeError) as error:
        print(f"layout_map: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
