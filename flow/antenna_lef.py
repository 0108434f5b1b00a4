# ============================================================================
# antenna_lef.py : antenna figures of an abstract from its routed layout
# ============================================================================
# Run as: openroad -exit -no_init -python flow/antenna_lef.py DB LEF_IN LEF_OUT
#
# LEF_OUT gives each pin's figures as the layout has them. Its copy
# NAME_checker.lef beside it gives them as OpenROAD's antenna checker must
# read them for the level above to be judged right (run record 17), and
# only the flow reads it.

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
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()

# Metal1 and every layer above it, in the order in which the kit's antenna
# deck joins them
stack = []
layer = tech.findRoutingLayer(1)
while layer is not None:
    stack.append(layer.getName())
    layer = layer.getUpperLayer()
position = {name: index for index, name in enumerate(stack)}
is_cut = {name: tech.findLayer(name).getType() == "CUT" for name in stack}

metal_limit = min(tech.findLayer(name).getDefaultAntennaRule().getCAR() for name in stack
                  if not is_cut[name] and tech.findLayer(name).hasDefaultAntennaRule())
cut_limit = min(tech.findLayer(name).getDefaultAntennaRule().getPAR() for name in stack
                if is_cut[name] and tech.findLayer(name).hasDefaultAntennaRule())


def union_area(rects):
    """Area covered by a list of (x0, y0, x1, y1) rectangles, in dbu squared."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0
    for i in range(len(xs) - 1):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= xs[i] and r[2] >= xs[i + 1])
        covered = 0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (xs[i + 1] - xs[i])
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


# The Python binding of dbTransform::apply takes no Rect, so pin shapes are
# placed by the instance's orientation here
def placed(inst, rect):
    x0, y0, x1, y1 = rect
    ox, oy = inst.getOrigin()
    orient = inst.getOrient()
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"antenna_lef: instance {inst.getName()} has orientation {orient}")
    if flip_x:
        x0, x1 = -x1, -x0
    if flip_y:
        y0, y1 = -y1, -y0
    return (x0 + ox, y0 + oy, x1 + ox, y1 + oy)


def gate_area(mterm):
    if mterm.getIoType() != "INPUT" or not mterm.hasDefaultAntennaModel():
        return 0.0
    return max([area for area, _ in mterm.getDefaultAntennaModel().getGateArea()] or [0.0])


def touching(a, b, cut):
    if cut:
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# ----------------------------------------------------------------------------
# Antenna figures of one pin, layer by layer
# ----------------------------------------------------------------------------
# The net is joined one layer at a time from Metal1 up, as the kit's deck
# does it. A gate's ratio on a layer counts only while no diffusion has
# joined the gate, and the pin's diffusion is the one that has joined the
# pin by its own layer.
def pin_figures(bterm):
    net = bterm.getNet()
    wires = net_shapes(net)
    shapes = []
    for layer, rects in wires.items():
        shapes += [(layer, rect, None) for rect in rects]
    pin_layer = None
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pin_layer = pin_layer or box.getTechLayer().getName()
            shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "pin"))
    terms = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        terms.append((gate_area(mterm), sum(area for area, _ in mterm.getDiffArea()),
                      iterm.getInst().getName() + "/" + mterm.getName()))
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() not in position:
                    continue
                rect = placed(iterm.getInst(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                shapes.append((box.getTechLayer().getName(), rect, len(terms) - 1))

    # Joins between shapes, each at the step of its upper layer
    joins = []
    by_layer = {}
    for index, (layer, rect, _) in enumerate(shapes):
        by_layer.setdefault(position[layer], []).append(index)
    for step, members in by_layer.items():
        cut = is_cut[stack[step]]
        pairs = [(members, members, True)]
        if cut:
            pairs += [(members, by_layer.get(step - 1, []), False), (members, by_layer.get(step + 1, []), False)]
        for first, second, same in pairs:
            ordered = sorted(second, key=lambda i: shapes[i][1][0])
            for i in first:
                a = shapes[i][1]
                for j in ordered:
                    b = shapes[j][1]
                    if b[0] > a[2]:
                        break
                    if (same and j <= i) or not touching(a, b, cut):
                        continue
                    joins.append((max(step, position[shapes[j][0]]), i, j))
    joins.sort()

    parent = list(range(len(shapes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    pin_shape = next(i for i, shape in enumerate(shapes) if shape[2] == "pin")
    gate_shapes = {}
    for index, shape in enumerate(shapes):
        if isinstance(shape[2], int) and terms[shape[2]][0] > 0:
            gate_shapes.setdefault(shape[2], index)
    ratios = {term: [0.0, 0.0] for term in gate_shapes}
    pin_diff = 0.0
    join_layer = None
    next_join = 0
    for step, layer in enumerate(stack):
        while next_join < len(joins) and joins[next_join][0] <= step:
            _, i, j = joins[next_join]
            parent[root(i)] = root(j)
            next_join += 1
        groups = {}
        for index, shape in enumerate(shapes):
            if position[shape[0]] <= step:
                groups.setdefault(root(index), []).append(index)

        members = groups.get(root(pin_shape), [])
        diff = sum(terms[t][1] for t in {shapes[i][2] for i in members if isinstance(shapes[i][2], int)})
        if diff > 0 and join_layer is None:
            join_layer = layer
        if layer == pin_layer:
            pin_diff = diff

        for term, shape in gate_shapes.items():
            members = groups[root(shape)]
            joined = {shapes[i][2] for i in members if isinstance(shapes[i][2], int)}
            if sum(terms[t][1] for t in joined) > 0:
                continue
            gate = sum(terms[t][0] for t in joined)
            area = union_area([shapes[i][1] for i in members if shapes[i][0] == layer]) / (dbu * dbu)
            ratios[term][1 if is_cut[layer] else 0] += area / gate

    # The checker reads neither partial metal area nor the layer of a gate
    # area, so each gate's own share of the limits is taken out of its gate
    # area: a wire outside that reaches the limit on the written area
    # reaches it on the gate once added to the wire inside.
    gate = 0.0
    worst = None
    for term, (metal, cut) in ratios.items():
        share = max(0.05, min(1.0 - metal / metal_limit, 1.0 - cut / cut_limit))
        if worst is None or terms[term][0] * share < gate:
            gate = terms[term][0] * share
            worst = (terms[term][2], metal, cut)
    metal_areas = {layer: union_area(rects) / (dbu * dbu) for layer, rects in wires.items()}
    return dict(gate=sum(term[0] for term in terms), diff=sum(term[1] for term in terms), metal=metal_areas,
                checker_gate=gate, checker_diff=pin_diff, worst=worst, join=join_layer, pin_layer=pin_layer)


# ----------------------------------------------------------------------------
# Figures of every signal pin
# ----------------------------------------------------------------------------
figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND") or bterm.getNet() is None:
        continue
    figures[bterm.getName()] = pin_figures(bterm)

for name, pin in sorted(figures.items()):
    if pin["join"] is not None and pin["checker_diff"] == 0:
        print(f"antenna_lef: {name} diffusion joins on {pin['join']}, above {pin['pin_layer']}, "
              f"no diffusion in the checker's copy")
    if pin["worst"] is not None:
        inside, metal, cut = pin["worst"]
        print(f"antenna_lef: {name} gate area {pin['checker_gate']:.4f} of {pin['gate']:.4f} for {inside}, "
              f"ratios inside {metal:.1f} metal, {cut:.2f} cut")


def antenna_lines(name, pin_layer, checker):
    pin = dict(figures[name])
    if checker:
        pin.update(gate=pin["checker_gate"], diff=pin["checker_diff"])
    lines = []
    for layer in sorted(pin["metal"], key=lambda n: tech.findLayer(n).getNumber()):
        if pin["metal"][layer] <= 0:
            continue
        keyword = "ANTENNAPARTIALCUTAREA" if is_cut.get(layer) else "ANTENNAPARTIALMETALAREA"
        lines.append(f"    {keyword} {pin['metal'][layer]:.4f} LAYER {layer} ;")
    if pin["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {pin['diff']:.4f} LAYER {pin_layer} ;")
    if pin["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {pin['gate']:.4f} LAYER {pin_layer} ;")
    return lines


# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------
# The figures go after each pin's USE line. The pin's layer is the first
# LAYER of its first PORT.
with open(lef_in) as file:
    bare = file.read()

pin_pattern = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.S | re.M)


def annotated(checker):
    count = 0

    def annotate(match):
        nonlocal count
        name, body = match.group(1), match.group(2)
        if name not in figures:
            return match.group(0)
        layer = re.search(r"^\s+LAYER (\S+) ;", body, re.M)
        use = re.search(r"^    USE \S+ ;\n", body, re.M)
        if layer is None or use is None:
            sys.exit(f"antenna_lef: pin {name} has no LAYER or USE line")
        count += 1
        lines = "".join(line + "\n" for line in antenna_lines(name, layer.group(1), checker))
        body = body[:use.end()] + lines + body[use.end():]
        return f"  PIN {name}\n{body}  END {name}\n"

    text = pin_pattern.sub(annotate, bare)
    if count != len(figures):
        sys.exit(f"antenna_lef: {count} pins annotated, the layout has {len(figures)} signal pins")
    return text


checker_out = re.sub(r"\.lef$", "", lef_out) + "_checker.lef"
for path, checker in ((lef_out, False), (checker_out, True)):
    with open(path, "w") as file:
        file.write(annotated(checker))
    print(f"antenna_lef: {len(figures)} pins of {block.getName()} annotated into {path}")
