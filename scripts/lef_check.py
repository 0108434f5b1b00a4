#!/usr/bin/env python3
# ============================================================================
# lef_check.py : LEF abstracts against the GDS and netlists
# ============================================================================

import argparse
import os
import re
import sys

# Frozen outline of the top, in um
DIE_WIDTH = 4252.32
DIE_HEIGHT = 1065.96
GRID = 0.001

# Highest layer and supply layer of each level
LEVELS = {
    "fdg":      {"top_layer": "TopMetal1", "supply_layer": "TopMetal1"},
    "fdg_tile": {"top_layer": "Metal5",    "supply_layer": "Metal5"},
}

# Pin plan of the top: edge and layer of each port, first match wins
PLAN = [
    ("dly_*", "north", "Metal4"),
    ("cmd_*", "south", "Metal4"),
    ("cfg_*", "west", "Metal3"),
    ("clk_core", "west", "Metal3"),
    ("clk_cfg", "west", "Metal3"),
    ("rst_core_n", "west", "Metal3"),
    ("rst_cfg_n", "west", "Metal3"),
    ("scan_*", "west", "Metal3"),
    ("test_mode", "west", "Metal3"),
]

# West edge: scan beside the tile row, the register port, clocks and
# resets beside the logic band between the macro row and the tiles
SCAN_GROUP = ("scan_*", "test_mode")
PORT_GROUP = ("cfg_*", "clk_*", "rst_*")

# Antenna figures are written with four decimals. The netlist sums and the
# GDS areas on the 1 nm grid are exact, so the written figure may differ
# from either by half its last digit only.
FIGURE_TOLERANCE = 0.00005 + 1e-9

ANTENNA_AREAS = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA")


class CheckError(Exception):
    pass


def matches(name, pattern):
    if pattern.endswith("*"):
        return name.startswith(pattern[:-1])
    return name == pattern


def same(a, b):
    return abs(a - b) < GRID / 2


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# Antenna statements are taken only between a pin's USE line and its first
# PORT, with the metal and cut areas first
def read_antenna(pin, keyword, words, where):
    antenna = pin["antenna"]
    if not pin["used"] or pin["ported"]:
        raise CheckError(f"{keyword} outside the place after USE and before PORT at {where}")
    if keyword == "ANTENNAMODEL":
        if words[1:] != ["OXIDE1"] or antenna["model"]:
            raise CheckError(f"unexpected antenna model at {where}: {' '.join(words)}")
        antenna["model"] = where
        return
    if len(words) != 4 or words[2] != "LAYER":
        raise CheckError(f"unparsed antenna statement at {where}: {' '.join(words)}")
    try:
        value = float(words[1])
    except ValueError:
        raise CheckError(f"antenna figure {words[1]} is not a number at {where}")
    if keyword == "ANTENNAGATEAREA":
        if not antenna["model"] or antenna["gate"]:
            raise CheckError(f"ANTENNAGATEAREA without its own ANTENNAMODEL OXIDE1 line at {where}")
        antenna["gate"].append((words[3], value))
    elif keyword == "ANTENNADIFFAREA":
        antenna["diff"].append((words[3], value))
    else:
        if antenna["model"] or antenna["diff"]:
            raise CheckError(f"{keyword} after the diffusion or gate figures at {where}")
        antenna["partial"].append((keyword, words[3], value))


# Every statement must be one of these, so that nothing in the abstract
# goes unread
def read_lef(path):
    macro = None
    pins = {}
    obstructions = []
    state = []
    pin = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            where = f"line {number} of {path}"
            block = state[-1] if state else None

            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and block is None:
                continue
            if keyword == "UNITS" and block is None:
                state.append("UNITS")
            elif keyword == "DATABASE" and block == "UNITS":
                pass
            elif keyword == "MACRO" and block is None:
                if macro is not None:
                    raise CheckError(f"second MACRO {words[1]} at {where}")
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0)}
                state.append("MACRO")
            elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and block == "MACRO":
                pass
            elif keyword == "ORIGIN" and block == "MACRO":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "SIZE" and block == "MACRO":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and block == "MACRO":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [],
                       "used": False, "ported": False,
                       "antenna": {"partial": [], "diff": [], "model": None, "gate": []}}
                if pin["name"] in pins:
                    raise CheckError(f"pin {pin['name']} twice, at {where}")
                pins[pin["name"]] = pin
                state.append("PIN")
            elif keyword == "DIRECTION" and block == "PIN":
                pin["direction"] = words[1]
            elif keyword == "USE" and block == "PIN":
                pin["use"] = words[1]
                pin["used"] = True
            elif keyword == "SHAPE" and block == "PIN":
                pass
            elif (keyword in ANTENNA_AREAS or keyword == "ANTENNAMODEL") and block == "PIN":
                read_antenna(pin, keyword, words, where)
            elif keyword == "PORT" and block == "PIN":
                if pin["antenna"]["model"] and not pin["antenna"]["gate"]:
                    raise CheckError(f"ANTENNAMODEL without ANTENNAGATEAREA in pin {pin['name']}, before {where}")
                state.append("PORT")
                pin["ported"] = True
                layer = None
            elif keyword == "OBS" and block == "MACRO":
                state.append("OBS")
                layer = None
            elif keyword == "LAYER" and block in ("PORT", "OBS"):
                layer = words[1]
            elif keyword == "RECT" and block in ("PORT", "OBS"):
                if layer is None:
                    raise CheckError(f"RECT before any LAYER at {where}")
                box = tuple(float(value) for value in words[-4:])
                if block == "PORT":
                    pin["shapes"].append((layer, box))
                else:
                    obstructions.append((layer, box))
            elif keyword == "END":
                if not state:
                    if words[1:] == ["LIBRARY"]:
                        continue
                    raise CheckError(f"END without a block at {where}")
                closed = state.pop()
                if closed == "MACRO" and words[1:] != [macro["name"]]:
                    raise CheckError(f"END {' '.join(words[1:])} closes MACRO {macro['name']} at {where}")
                if closed == "PIN" and words[1:] != [pin["name"]]:
                    raise CheckError(f"END {' '.join(words[1:])} closes PIN {pin['name']} at {where}")
            else:
                raise CheckError(f"unparsed statement at {where}: {line}")
    if state:
        raise CheckError(f"{path} ends inside {state[-1]}")
    if macro is None or macro["size"] is None:
        raise CheckError(f"{path} holds no MACRO with a SIZE")
    return macro, pins, obstructions


# Routing and cut layers in the order of the technology LEF, with their type
def read_layer_order(path, top_layer):
    order = []
    types = {}
    name = None
    with open(path) as lef:
        for line in lef:
            found = re.match(r"^LAYER\s+(\S+)\s*$", line)
            if found:
                name = found.group(1)
                order.append(name)
                continue
            found = re.match(r"^\s+TYPE\s+(\S+)\s*;", line)
            if found and name is not None:
                types[name] = found.group(1)
            elif re.match(r"^END\s", line):
                name = None
    if top_layer not in order:
        raise CheckError(f"{path} has no layer {top_layer}")
    return order, types


# GDS numbers of each layer: drawn, pin and label purposes
def read_layer_map(path):
    layers = {}
    with open(path) as mapping:
        for line in mapping:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            name, purposes, number, datatype = fields
            entry = layers.setdefault(name.split("/")[0], {"numbers": set()})
            entry["numbers"].add(int(number))
            if name == "NAME":
                entry = layers.setdefault(purposes.split("/")[0], {"numbers": set()})
                entry["label"] = (int(number), int(datatype))
            elif purposes == "PIN,LEFPIN":
                entry["pin"] = (int(number), int(datatype))
            elif name == "DIEAREA":
                entry["boundary"] = (int(number), int(datatype))
            elif "NET" in purposes.split(",") or purposes == "VIA":
                entry["drawn"] = (int(number), int(datatype))
    return layers


# ----------------------------------------------------------------------------
# Cell, SRAM and tile abstracts
# ----------------------------------------------------------------------------
# Only the OXIDE1 model counts, which is the default model of a LEF pin.
# A pin's gate area is its largest entry and its diffusion area the sum.
def read_masters(path, masters):
    macro = None
    pin = None
    model = None
    with open(path) as lef:
        for raw in lef:
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO" and macro is None and not raw[0].isspace():
                macro = masters.setdefault(words[1], {"file": path, "pins": {}})
                macro["file"] = path
                macro_name = words[1]
            elif macro is None:
                continue
            elif keyword == "PIN" and pin is None:
                pin = {"direction": "INPUT", "gate": None, "diff": None}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
                model = None
            elif keyword == "END" and pin is not None and words[1:] == [pin_name]:
                pin = None
            elif keyword == "END" and pin is None and words[1:] == [macro_name]:
                macro = None
            elif pin is None:
                continue
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "ANTENNAMODEL":
                model = words[1]
            elif keyword == "ANTENNAGATEAREA" and model in (None, "OXIDE1"):
                pin["gate"] = max(pin["gate"] or 0.0, float(words[1]))
            elif keyword == "ANTENNADIFFAREA":
                pin["diff"] = (pin["diff"] or 0.0) + float(words[1])
    if macro is not None:
        raise CheckError(f"{path} ends inside MACRO {macro_name}")
    return masters


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def read_ports(path, module):
    with open(path) as netlist:
        text = netlist.read()
    found = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise CheckError(f"{path} has no module {module}")
    header = [name.strip() for name in found.group(1).split(",")]
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", found.group(2), re.M):
        if msb:
            step = 1 if int(lsb) >= int(msb) else -1
            for bit in range(int(msb), int(lsb) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    missing = [name for name in header if name not in declared]
    if missing:
        raise CheckError(f"{path}: ports without a declaration: {', '.join(missing[:5])}")
    return ports


TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S")


def bit_range(msb, lsb):
    step = 1 if lsb >= msb else -1
    return range(msb, lsb + step, step)


# Bits of one connection, most significant first, None for a constant
def read_expression(tokens, index, vectors, where):
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while True:
            part, index = read_expression(tokens, index, vectors, where)
            bits += part
            if tokens[index] == "}":
                return bits, index + 1
            if tokens[index] != ",":
                raise CheckError(f"unexpected {tokens[index]} in a concatenation in {where}")
            index += 1
    if "'" in token:
        return [None] * int(token.split("'")[0]), index + 1
    if token.startswith("\\"):
        name = token[1:]
    elif re.match(r"[A-Za-z_]", token):
        name = token
    else:
        raise CheckError(f"unexpected {token} in a connection in {where}")
    index += 1
    if tokens[index] == "[":
        msb = int(tokens[index + 1])
        if tokens[index + 2] == ":":
            lsb = int(tokens[index + 3])
            index += 5
        else:
            lsb = msb
            index += 3
        return [f"{name}[{bit}]" for bit in bit_range(msb, lsb)], index
    if name in vectors:
        return [f"{name}[{bit}]" for bit in bit_range(*vectors[name])], index
    return [name], index


# Instances of a module with their connections, bit by bit. Nets joined
# by an assign are merged.
def read_instances(path, module):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", netlist.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    where = f"module {module} of {path}"
    vectors = {}
    instances = []
    aliases = {}

    def root(net):
        while aliases.get(net, net) != net:
            net = aliases[net]
        return net

    index = 0
    inside = False
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            inside = tokens[index + 1] == module
            index = tokens.index(";", index) + 1
            continue
        if token == "endmodule":
            inside = False
            index += 1
            continue
        end = tokens.index(";", index)
        statement = tokens[index:end] + [";"]
        index = end + 1
        if not inside:
            continue
        if token in ("input", "output", "inout", "wire"):
            if statement[1] == "[":
                msb, lsb = int(statement[2]), int(statement[4])
                for name in statement[6:-1:2]:
                    vectors[name.lstrip("\\")] = (msb, lsb)
            continue
        if token == "assign":
            split = statement.index("=")
            left, _ = read_expression(statement[:split] + [";"], 1, vectors, where)
            right, _ = read_expression(statement, split + 1, vectors, where)
            if len(left) != len(right):
                raise CheckError(f"assign of {len(right)} bits to {len(left)} in {where}")
            for a, b in zip(left, right):
                if a is not None and b is not None and root(a) != root(b):
                    aliases[root(a)] = root(b)
            continue
        if len(statement) < 4 or statement[2] != "(":
            raise CheckError(f"unparsed statement in {where}: {' '.join(statement[:6])}")
        master, name = token, statement[1].lstrip("\\")
        connections = {}
        position = 3
        while statement[position] != ")":
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise CheckError(f"instance {name} in {where} connects by position")
            pin = statement[position + 1]
            if statement[position + 2] != "(":
                raise CheckError(f"unparsed connection of {name}.{pin} in {where}")
            if statement[position + 3] == ")":
                bits, position = [], position + 4
            else:
                bits, position = read_expression(statement, position + 3, vectors, where)
                if statement[position] != ")":
                    raise CheckError(f"unparsed connection of {name}.{pin} in {where}")
                position += 1
            connections[pin] = bits
        instances.append((master, name, connections))
    if not instances:
        raise CheckError(f"{path} has no instances in module {module}")
    return instances, root


# Every instance pin on each net, with the master's own pin name
def net_members(instances, root, masters, where):
    members = {}
    unknown = set()
    for master, name, connections in instances:
        if master not in masters:
            unknown.add(master)
            continue
        pins = masters[master]["pins"]
        for pin, bits in connections.items():
            if pin in pins:
                names = [pin]
            else:
                indices = sorted((int(found.group(1)) for found in
                                  (re.match(rf"^{re.escape(pin)}\[(\d+)\]$", key) for key in pins) if found),
                                 reverse=True)
                if not indices:
                    raise CheckError(f"{name}.{pin} in {where}: {master} has no such pin")
                names = [f"{pin}[{bit}]" for bit in indices]
            if len(names) != len(bits):
                raise CheckError(f"{name}.{pin} in {where} connects {len(bits)} bits to {len(names)}")
            for pin_name, net in zip(names, bits):
                if net is not None:
                    members.setdefault(root(net), []).append((name, master, pin_name))
    if unknown:
        raise CheckError(f"no abstract for {', '.join(sorted(unknown))} in {where}")
    return members


# ----------------------------------------------------------------------------
# Metal of each pin from the GDS
# ----------------------------------------------------------------------------
# The wiring is the top cell's own shapes and via cells, which hold shapes
# on the stack's drawn layers only. Cells, tiles and SRAMs are left out,
# as the abstract's figures hold the level's own wiring only. The pin's
# own drawn shape joins the label to its wire but is not wiring, so only
# the part of it that the wiring covers is counted.
def gds_metal(db, layout, top, stack, layers, pins, labels):
    drawn = {name: layout.layer(*layers[name]["drawn"]) for name in stack}
    allowed = set(drawn.values())
    wiring = layout.create_cell(f"{top.name}__wiring")
    via_cells = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if instance.cell_index not in via_cells:
            via_cells[instance.cell_index] = (cell.child_cells() == 0 and all(
                cell.shapes(index).is_empty() or index in allowed for index in layout.layer_indexes()))
        if via_cells[instance.cell_index]:
            wiring.insert(instance.cell_inst)
    for index in allowed:
        wiring.shapes(index).insert(top.shapes(index))

    netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, wiring, []))
    regions = {name: netlist.make_layer(drawn[name], name) for name in stack}
    for name in stack:
        netlist.connect(regions[name])
    for lower, cut, upper in zip(stack[0::2], stack[1::2], stack[2::2]):
        netlist.connect(regions[lower], regions[cut])
        netlist.connect(regions[cut], regions[upper])
    netlist.extract_netlist()

    scale = layout.dbu * layout.dbu
    areas = {}
    for name, (layer, position) in labels.items():
        net = netlist.probe_net(regions[layer], position)
        if net is None:
            areas[name] = None
            continue
        found = {}
        for other in stack:
            region = netlist.shapes_of_net(net, regions[other], True).merged()
            if not region.is_empty():
                found[other] = region
        for other, box in pins[name]["shapes"]:
            if other not in found:
                continue
            pin_box = db.Box(*(round(value / layout.dbu) for value in box))
            covered = db.Region()
            shapes = wiring.begin_shapes_rec_touching(drawn[other], pin_box)
            while not shapes.at_end():
                shape = shapes.shape()
                if not (shapes.cell_index() == wiring.cell_index() and shape.is_box() and shape.box == pin_box):
                    covered.insert(shape.polygon.transformed(shapes.trans()))
                shapes.next()
            found[other] = (found[other] - db.Region(pin_box)) + (covered & db.Region(pin_box))
        areas[name] = {other: region.merged().area() * scale for other, region in found.items()}
        areas[name] = {other: area for other, area in areas[name].items() if area > 0}
    return areas


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def edge_of(box):
    x0, y0, x1, y1 = box
    if same(y1, DIE_HEIGHT):
        return "north"
    if same(y0, 0.0):
        return "south"
    if same(x0, 0.0):
        return "west"
    if same(x1, DIE_WIDTH):
        return "east"
    return "inside"


# Gate and diffusion area behind each signal pin, from the netlist
def recompute(pins, members, masters, supplies):
    figures = {}
    for name, pin in pins.items():
        if name in supplies:
            continue
        gate = 0.0
        diff = 0.0
        for _, master, pin_name in members.get(name, []):
            cell_pin = masters[master]["pins"][pin_name]
            if cell_pin["gate"] is not None and cell_pin["direction"] != "OUTPUT":
                gate += cell_pin["gate"]
            if cell_pin["diff"] is not None:
                diff += cell_pin["diff"]
        figures[name] = (gate, diff, len(members.get(name, [])))
    return figures


def check_antenna(pins, figures, order, types, top_layer, failures):
    worst = {"gate": (0.0, None), "diff": (0.0, None)}
    unloaded = []
    limit = order.index(top_layer)
    for name, (gate, diff, loads) in figures.items():
        pin = pins[name]
        antenna = pin["antenna"]
        pin_layers = {layer for layer, _ in pin["shapes"]}
        if loads == 0:
            unloaded.append(name)

        # Gate and diffusion
        for kind, expected, written in (("gate", gate, antenna["gate"]), ("diff", diff, antenna["diff"])):
            label = "ANTENNAGATEAREA" if kind == "gate" else "ANTENNADIFFAREA"
            if len(written) > 1:
                failures.append(f"pin {name}: {len(written)} {label} lines")
            if expected > 0 and not written:
                failures.append(f"pin {name}: no {label} line, the netlist gives {expected:.4f} um2")
                continue
            if not written:
                continue
            layer, value = written[0]
            if layer not in pin_layers:
                failures.append(f"pin {name}: {label} on {layer}, the pin is on {', '.join(sorted(pin_layers))}")
            difference = abs(value - expected)
            if difference > FIGURE_TOLERANCE:
                failures.append(f"pin {name}: {label} {value:.4f} um2, the netlist gives {expected:.4f} um2")
            if difference > worst[kind][0] + 1e-9:
                worst[kind] = (difference, name)

        # Metal and cut figures
        seen = []
        for keyword, layer, value in antenna["partial"]:
            if layer not in order:
                failures.append(f"pin {name}: {keyword} on {layer}, which the technology LEF does not define")
                continue
            wanted = "CUT" if keyword == "ANTENNAPARTIALCUTAREA" else "ROUTING"
            if types.get(layer) != wanted:
                failures.append(f"pin {name}: {keyword} on {layer}, a {types.get(layer)} layer")
            if order.index(layer) > limit:
                failures.append(f"pin {name}: {keyword} on {layer}, above {top_layer}")
            if seen and order.index(layer) <= order.index(seen[-1]):
                failures.append(f"pin {name}: {keyword} on {layer} follows {seen[-1]}, out of layer order")
            if value < 0:
                failures.append(f"pin {name}: {keyword} {value} on {layer} is negative")
            seen.append(layer)
        if loads and not pin_layers & set(seen):
            failures.append(f"pin {name}: no ANTENNAPARTIALMETALAREA on its own layer "
                            f"{', '.join(sorted(pin_layers))}, though its net reaches "
                            f"{loads} cell pin{'s' if loads > 1 else ''}")
        for _, value in antenna["gate"] + antenna["diff"]:
            if value < 0:
                failures.append(f"pin {name}: negative antenna figure {value}")
    return worst, unloaded


def check_metal(pins, areas, failures):
    worst = (0.0, None, None)
    for name, found in areas.items():
        written = {layer: value for _, layer, value in pins[name]["antenna"]["partial"]}
        if found is None:
            failures.append(f"pin {name}: no GDS wiring under its label")
            continue
        for layer in sorted(set(written) | set(found)):
            measured = found.get(layer, 0.0)
            value = written.get(layer, 0.0)
            difference = abs(value - measured)
            if difference > FIGURE_TOLERANCE:
                failures.append(f"pin {name}: {layer} area {value:.4f} um2 in the LEF, {measured:.4f} um2 in the GDS")
            if difference > worst[0] + 1e-9:
                worst = (difference, name, layer)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="fdg")
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--netlist")
    parser.add_argument("--physical")
    parser.add_argument("--tile-lef", default="build/fdg_tile/views/fdg_tile.lef")
    parser.add_argument("--cell-lef", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--sram-lefs", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef"))
    parser.add_argument("--tech-lef", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--map", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map"))
    args = parser.parse_args()

    top_level = args.level == "fdg"
    if top_level:
        defaults = ("build/handoff/fdg.lef", "build/handoff/fdg.gds",
                    "build/handoff/fdg_logical.v", "build/handoff/fdg_physical.v")
    else:
        defaults = ("build/fdg_tile/views/fdg_tile.lef", "build/fdg_tile/7_final.gds",
                    "build/handoff/fdg_tile_logical.v", "build/handoff/fdg_tile_physical.v")
    args.lef = args.lef or defaults[0]
    args.gds = args.gds or defaults[1]
    args.netlist = args.netlist or defaults[2]
    args.physical = args.physical or defaults[3]
    top_layer = LEVELS[args.level]["top_layer"]
    supply_layer = LEVELS[args.level]["supply_layer"]

    inputs = [args.lef, args.gds, args.netlist, args.physical, args.tech_lef, args.map, args.cell_lef]
    if top_level:
        inputs.append(args.tile_lef)
    for path in inputs:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")

    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("the klayout module is missing (run with $PYTHON_EXE)")

    failures = []
    macro, pins, obstructions = read_lef(args.lef)
    order, types = read_layer_order(args.tech_lef, top_layer)
    layers = read_layer_map(args.map)
    signal_ports = read_ports(args.netlist, args.level)
    physical_ports = read_ports(args.physical, args.level)
    print(f"lef_check: {args.lef} against {args.gds}, {args.netlist} and {args.physical}")

    # Outline
    if macro["name"] != args.level:
        failures.append(f"the LEF's macro is {macro['name']}, not {args.level}")
    width, height = macro["size"]
    if macro["origin"] != (0.0, 0.0):
        failures.append(f"LEF ORIGIN {macro['origin']}, not 0 0")
    if top_level and not (same(width, DIE_WIDTH) and same(height, DIE_HEIGHT)):
        failures.append(f"LEF SIZE {width} x {height}, the frozen die is {DIE_WIDTH} x {DIE_HEIGHT}")

    # Layers up to the level's highest only
    limit = order.index(top_layer)
    above = order[limit + 1:]
    for name, box in obstructions:
        if name not in order:
            failures.append(f"obstruction on {name}, which the technology LEF does not define")
        elif name in above:
            failures.append(f"obstruction on {name} at {box}, above {top_layer}")
    for pin in pins.values():
        for name, box in pin["shapes"]:
            if name not in order:
                failures.append(f"pin {pin['name']} on {name}, which the technology LEF does not define")
            elif name in above:
                failures.append(f"pin {pin['name']} on {name}, above {top_layer}")

    # Ports of the netlists
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    lef_directions = {name: pin["direction"].lower() for name, pin in pins.items() if pin["direction"]}
    for name, direction in signal_ports.items():
        if name not in pins:
            failures.append(f"port {name} of {args.netlist} is not in the LEF")
        elif name in supplies:
            failures.append(f"port {name} of {args.netlist} is a supply pin in the LEF")
        elif lef_directions.get(name) != direction:
            failures.append(f"port {name} is {direction} in {args.netlist} and {lef_directions.get(name)} in the LEF")
    for name in pins:
        if name not in physical_ports:
            failures.append(f"LEF pin {name} is not a port of {args.physical}")
        elif name not in signal_ports and name not in supplies:
            failures.append(f"LEF pin {name} is neither a port of {args.netlist} nor a supply")
    for name in physical_ports:
        if name not in pins:
            failures.append(f"port {name} of {args.physical} is not in the LEF")

    # Antenna figures against the netlist and the cell abstracts
    masters = read_masters(args.cell_lef, {})
    instances, root = read_instances(args.netlist, args.level)
    for master in sorted({master for master, _, _ in instances} - set(masters)):
        path = os.path.join(args.sram_lefs, f"{master}.lef")
        if top_level and master == "fdg_tile":
            path = args.tile_lef
        if os.path.isfile(path):
            read_masters(path, masters)
    members = net_members(instances, root, masters, args.netlist)
    for name in pins:
        if name not in supplies and root(name) != name:
            members[name] = members.get(root(name), [])
    figures = recompute(pins, members, masters, supplies)
    for name in sorted(supplies):
        antenna = pins[name]["antenna"]
        if antenna["partial"] or antenna["diff"] or antenna["gate"]:
            failures.append(f"supply {name} carries antenna figures")
    worst, unloaded = check_antenna(pins, figures, order, types, top_layer, failures)
    used = sorted({os.path.basename(masters[master]["file"]) for master, _, _ in instances})

    # GDS
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.level)
    if top is None:
        raise CheckError(f"{args.gds} has no cell {args.level}")
    if len(layout.top_cells()) != 1:
        failures.append(f"{args.gds} has {len(layout.top_cells())} top cells")

    def shapes_on(number, datatype):
        index = layout.find_layer(number, datatype)
        return [] if index is None else list(top.shapes(index).each())

    boundary_layer = layers.get("DIEAREA", {}).get("boundary")
    if boundary_layer is None:
        raise CheckError(f"{args.map} maps no DIEAREA")
    boundaries = [shape.dbox for shape in shapes_on(*boundary_layer) if shape.is_box()]
    if len(boundaries) != 1:
        failures.append(f"the GDS top cell has {len(boundaries)} boundary boxes on {boundary_layer}")
    else:
        outline = boundaries[0]
        if not (same(outline.left, 0) and same(outline.bottom, 0)
                and same(outline.right, width) and same(outline.top, height)):
            failures.append(f"GDS boundary {outline} differs from the LEF SIZE {width} x {height}")
        if not outline.contains(top.dbbox().p1) or not outline.contains(top.dbbox().p2):
            failures.append(f"GDS shapes reach {top.dbbox()}, beyond the boundary {outline}")

    # Nothing above the highest layer anywhere in the hierarchy
    forbidden = set()
    for name in above:
        if name not in layers:
            raise CheckError(f"{args.map} maps no {name}")
        forbidden |= layers[name]["numbers"]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in forbidden and not top.dbbox_per_layer(index).empty():
            failures.append(f"GDS shapes on {info.layer}/{info.datatype} ({', '.join(above)}) "
                            f"within {top.dbbox_per_layer(index)}")

    # Pin shapes and labels in the top cell
    gds_pins = {}
    gds_labels = {}
    for name in order:
        entry = layers.get(name, {})
        if "pin" in entry:
            for shape in shapes_on(*entry["pin"]):
                box = shape.dbox
                key = (name, round(box.left / GRID), round(box.bottom / GRID),
                       round(box.right / GRID), round(box.top / GRID))
                gds_pins[key] = False
        if "label" in entry:
            for shape in shapes_on(*entry["label"]):
                if shape.is_text():
                    gds_labels.setdefault(shape.text_string, []).append([name, shape.text_dpos, False])

    pin_labels = {}
    for pin in pins.values():
        name = pin["name"]
        if not pin["shapes"]:
            failures.append(f"LEF pin {name} has no shape")
        for layer, box in pin["shapes"]:
            key = (layer,) + tuple(round(value / GRID) for value in box)
            if key not in gds_pins:
                failures.append(f"pin {name}: no GDS pin shape on {layer} at {box}")
            else:
                gds_pins[key] = True
        for label in gds_labels.get(name, []):
            layer, position, _ = label
            for shape_layer, box in pin["shapes"]:
                x0, y0, x1, y1 = box
                if layer == shape_layer and x0 - GRID <= position.x <= x1 + GRID and y0 - GRID <= position.y <= y1 + GRID:
                    label[2] = True
                    pin_labels[name] = (layer, position)
        if name not in pin_labels:
            failures.append(f"pin {name}: no GDS label on its shape")
    strays = [key for key, used in gds_pins.items() if not used]
    if strays:
        first = ", ".join(f"{value * GRID:.3f}" for value in strays[0][1:])
        failures.append(f"{len(strays)} GDS pin shapes match no LEF pin, first on {strays[0][0]} at ({first})")
    stray_labels = [text for text, labels in gds_labels.items() for label in labels if not label[2]]
    if stray_labels:
        failures.append(f"{len(stray_labels)} GDS labels name no LEF pin on its shape, first {stray_labels[0]}")

    # Metal and cut areas of each signal pin from the GDS
    stack = order[order.index("Metal1"):limit + 1]
    for position, name in enumerate(stack):
        if types.get(name) != ("ROUTING", "CUT")[position % 2]:
            raise CheckError(f"{args.tech_lef}: {name} breaks the alternation of routing and cut layers")
        if "drawn" not in layers.get(name, {}):
            raise CheckError(f"{args.map} maps no drawn purpose of {name}")
    signal_labels = {name: place for name, place in pin_labels.items() if name not in supplies}
    areas = gds_metal(db, layout, top, stack, layers, pins, signal_labels)
    worst_metal = check_metal(pins, areas, failures)

    # Report of the antenna figures
    print(f"  antenna: {len(figures)} signal pins against {', '.join(used)}")
    for kind in ("gate", "diff"):
        difference, name = worst[kind]
        print(f"  worst {kind} area difference {difference:.6f} um2{f' on {name}' if name else ''}")
    difference, name, layer = worst_metal
    print(f"  worst metal or cut area difference {difference:.6f} um2"
          f"{f' on {name} {layer}' if name else ''}, {len(areas)} pins measured")
    if unloaded:
        print(f"  no cell pin on the net of {', '.join(unloaded)}, so no antenna figures are due")

    # Placement of the tiles and macros, and the pin plan, of the top only
    counts = {}
    if top_level:
        counts = check_plan(layout, top, pins, supplies, supply_layer, failures)
    else:
        for name in supplies:
            for layer, box in pins[name]["shapes"]:
                if layer != supply_layer:
                    failures.append(f"supply {name} on {layer}, not {supply_layer}")

    # Report
    covered = {}
    for layer, box in obstructions:
        covered.setdefault(layer, []).append(box)
    for layer in order:
        if layer in covered:
            x0 = min(box[0] for box in covered[layer])
            y0 = min(box[1] for box in covered[layer])
            x1 = max(box[2] for box in covered[layer])
            y1 = max(box[3] for box in covered[layer])
            print(f"  obstruction {layer:<10} {x0:9.2f} {y0:8.2f} {x1:9.2f} {y1:8.2f}")
    if counts:
        print(f"  pins: {', '.join(f'{count} {edge}' for edge, count in sorted(counts['edges'].items()))}, "
              f"{len(supplies)} supplies with {sum(len(pins[name]['shapes']) for name in supplies)} shapes; "
              f"{counts['tiles']}")

    for failure in failures[:30]:
        print(f"  {failure}")
    if len(failures) > 30:
        print(f"  and {len(failures) - 30} more")
    if failures:
        print(f"lef_check: FAIL, {len(failures)} faults")
        return 1
    print(f"lef_check: PASS, {len(pins)} pins, size {width} x {height} um, nothing above {top_layer}")
    return 0


# ----------------------------------------------------------------------------
# Pin plan of the top
# ----------------------------------------------------------------------------
def check_plan(layout, top, pins, supplies, supply_layer, failures):
    tiles = []
    macro_top = None
    for instance in top.each_inst():
        cell_name = layout.cell(instance.cell_index).name
        box = instance.dbbox()
        if cell_name == "fdg_tile":
            tiles.append(box)
        elif cell_name.startswith("RM_IHPSG13_"):
            macro_top = box.top if macro_top is None else max(macro_top, box.top)
    tiles.sort(key=lambda box: box.left)
    if len(tiles) != 4 or macro_top is None:
        raise CheckError(f"the GDS places {len(tiles)} tiles and {'no' if macro_top is None else 'some'} SRAMs, "
                         "so the pin plan cannot be placed")
    tile_bottom = min(box.bottom for box in tiles)
    tile_top = max(box.top for box in tiles)

    # Edges and layers of the pin plan
    delay_bits = sorted(int(re.search(r"\[(\d+)\]", name).group(1))
                        for name in pins if re.match(r"dly_data\[\d+\]$", name))
    per_tile = max(1, len(delay_bits) // len(tiles))
    counts = {}
    for pin in pins.values():
        name = pin["name"]
        if name in supplies:
            for layer, box in pin["shapes"]:
                if layer != supply_layer:
                    failures.append(f"supply {name} on {layer}, not {supply_layer}")
            continue
        plan = next(((edge, layer) for pattern, edge, layer in PLAN if matches(name, pattern)), None)
        if plan is None:
            failures.append(f"port {name} has no place in the pin plan")
            continue
        edge, layer = plan
        counts[edge] = counts.get(edge, 0) + 1
        for shape_layer, box in pin["shapes"]:
            found = edge_of(box)
            if found != edge or shape_layer != layer:
                failures.append(f"pin {name} on the {found} edge on {shape_layer}, the plan gives {edge} on {layer}")
                continue
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            bit = re.match(r"dly_data\[(\d+)\]$", name)
            if bit:
                tile = tiles[min(int(bit.group(1)) // per_tile, len(tiles) - 1)]
                if not tile.left <= x <= tile.right:
                    failures.append(f"pin {name} at x {x:.2f} is not above its tile ({tile.left:.2f} to {tile.right:.2f})")
            elif edge == "north":
                tile = tiles[0]
                if not tile.left <= x <= (tile.left + tile.right) / 2:
                    failures.append(f"pin {name} at x {x:.2f} is not above tile 0's west half")
            elif edge == "south":
                if abs(x - DIE_WIDTH / 2) > DIE_WIDTH / 10:
                    failures.append(f"pin {name} at x {x:.2f} is not in the middle fifth of the south edge")
            elif any(matches(name, pattern) for pattern in SCAN_GROUP):
                if not tile_bottom <= y <= tile_top:
                    failures.append(f"pin {name} at y {y:.2f} is not beside the tile row ({tile_bottom:.2f} to {tile_top:.2f})")
            elif any(matches(name, pattern) for pattern in PORT_GROUP):
                if not macro_top <= y <= tile_bottom:
                    failures.append(f"pin {name} at y {y:.2f} is not beside the logic band ({macro_top:.2f} to {tile_bottom:.2f})")
    summary = (f"{len(tiles)} tiles from {tiles[0].left:.2f} to {tiles[-1].right:.2f}, "
               f"tile row {tile_bottom:.2f} to {tile_top:.2f}, macro row up to {macro_top:.2f}")
    return {"edges": counts, "tiles": summary}


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"lef_check: FAIL, {error}")
        sys.exit(1)
