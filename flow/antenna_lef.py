# ============================================================================
# antenna_lef.py : antenna figures of an abstract from its routed layout
# ============================================================================
# Run as: openroad -exit -no_init -python flow/antenna_lef.py DB LEF_IN LEF_OUT

import re
import sys

import odb

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
db_file, lef_in, lef_out = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, db_file)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def union_area(rects):
    """Area covered by a list of (x0, y0, x1, y1) rectangles, in dbu squared."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    ys = sorted({y for r in rects for y in (r[1], r[3])})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def net_shapes(net):
    """Routed rectangles of a net by layer name: wires, via enclosures and cuts."""
    shapes = {}
    wire = net.getWire()
    if wire is None:
        return shapes
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                layer = shape.getTechLayer().getName()
                shapes.setdefault(layer, []).append(
                    (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                continue
            via = shape.getTechVia() or shape.getVia()
            bbox = via.getBBox()
            x0 = shape.xMin() - bbox.xMin()
            y0 = shape.yMin() - bbox.yMin()
            for box in via.getBoxes():
                layer = box.getTechLayer().getName()
                shapes.setdefault(layer, []).append(
                    (x0 + box.xMin(), y0 + box.yMin(), x0 + box.xMax(), y0 + box.yMax()))

    # The path iterator skips the router's patches (RECT in a DEF). Their
    # layer and anchor point come from the decoder, and their offsets from
    # the raw wire data, since the binding of getRect returns nothing.
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            offsets.append([wire.getData(index + k) for k in range(4)])
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    count = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            dx0, dy0, dx1, dy1 = offsets[count]
            count += 1
            shapes.setdefault(decoder.getLayer().getName(), []).append(
                (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
    if count != len(offsets):
        sys.exit(f"antenna_lef: {count} patches decoded, {len(offsets)} in the wire of {net.getName()}")
    return shapes


def pin_figures(bterm):
    """Gate area, diffusion area and metal areas behind one pin, in um2."""
    net = bterm.getNet()
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            areas = mterm.getDefaultAntennaModel().getGateArea()
            if areas:
                gate += max(area for area, _ in areas)
        diff += sum(area for area, _ in mterm.getDiffArea())
    metal = {}
    for layer, rects in net_shapes(net).items():
        metal[layer] = union_area(rects) / (dbu * dbu)
    return gate, diff, metal


# ----------------------------------------------------------------------------
# Figures of every signal pin
# ----------------------------------------------------------------------------
tech = db.getTech()
figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND") or bterm.getNet() is None:
        continue
    figures[bterm.getName()] = pin_figures(bterm)


def antenna_lines(name, pin_layer):
    gate, diff, metal = figures[name]
    lines = []
    for layer in sorted(metal, key=lambda n: tech.findLayer(n).getNumber()):
        if metal[layer] <= 0:
            continue
        keyword = "ANTENNAPARTIALCUTAREA" if tech.findLayer(layer).getType() == "CUT" \
            else "ANTENNAPARTIALMETALAREA"
        lines.append(f"    {keyword} {metal[layer]:.4f} LAYER {layer} ;")
    if diff > 0:
        lines.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {pin_layer} ;")
    if gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {pin_layer} ;")
    return lines


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The figures go after each pin's USE line. The pin's layer is the first
# LAYER of its first PORT.
with open(lef_in) as file:
    text = file.read()

pin_pattern = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.S | re.M)
annotated = 0


def annotate(match):
    global annotated
    name, body = match.group(1), match.group(2)
    if name not in figures:
        return match.group(0)
    layer = re.search(r"^\s+LAYER (\S+) ;", body, re.M)
    use = re.search(r"^    USE \S+ ;\n", body, re.M)
    if layer is None or use is None:
        sys.exit(f"antenna_lef: pin {name} has no LAYER or USE line")
    annotated += 1
    lines = "".join(line + "\n" for line in antenna_lines(name, layer.group(1)))
    body = body[:use.end()] + lines + body[use.end():]
    return f"  PIN {name}\n{body}  END {name}\n"


text = pin_pattern.sub(annotate, text)
if annotated != len(figures):
    sys.exit(f"antenna_lef: {annotated} pins annotated, the layout has {len(figures)} signal pins")

with open(lef_out, "w") as file:
    file.write(text)
print(f"antenna_lef: {annotated} pins of {block.getName()} annotated into {lef_out}")
