# Markers at a bank's edge: the last step of the top's ECO stage, run by
# openroad -python with MARKERS_IN (routed database), MARKERS_DRC (its
# router's report) and MARKERS_OUT.
#
# The bank's abstract obstructs each metal up to its outline. On the pin edge
# of u_bank0 and u_bank1 the first M2 track runs 31 nm above the outline, so
# where a net on that track climbs to M3 away from a pin, VIA23's M3 end cap
# stands 17 nm from the obstruction, under M3's 18 nm spacing. The lanes along
# that edge are full, and the router can leave such a marker.
#
# The kit asks of an M2-M3 via an M3 end cap of 5 nm on one side only (the
# drc deck's V2.M3.EN.2), and the technology LEF sets no enclosure. For each
# such marker the via is replaced by a copy whose M3 shape stops at the cut on
# the side facing the bank and keeps its end cap on the other, so that the M3
# stands at the track's own 22 nm from the outline. No wire moves. Any other
# marker, or a via that this does not clear, stops the step; without markers
# the database is written unchanged.
import os
import re
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["MARKERS_IN"])
block = db.getChip().getBlock()
tech = db.getTech()
END_CAP = 5  # nm, one side of the cut, from the drc deck's V2.M3.EN.2
dbu_per_nm = block.getDbUnitsPerMicron() // 1000


def fail(text):
    raise SystemExit("markers: " + text)


def um(text):
    return int(round(float(text) * block.getDbUnitsPerMicron()))


# THE ROUTER'S REPORT
markers = []
current = None
with open(os.environ["MARKERS_DRC"]) as report:
    for line in report:
        text = line.strip()
        if not text:
            continue
        match = re.match(r"violation type: (.*)$", text)
        if match:
            current = {"type": match.group(1), "sources": []}
            continue
        match = re.match(r"srcs: (.*)$", text)
        if match and current is not None:
            current["sources"] = match.group(1).split()
            continue
        match = re.match(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$", text)
        if match and current is not None:
            current["box"] = tuple(um(value) for value in match.groups()[:4])
            current["layer"] = match.group(5)
            markers.append(current)
            current = None
            continue
        fail("unparsed line of the report: " + text)
print("MARKERS in the route %d" % len(markers))


def wire_shapes(net):
    """Every shape of the net's wire: (is_via, via or layer, box)."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        shape = odb.dbWirePathShape()
        while itr.getNextShape(shape):
            s = shape.shape
            box = (s.xMin(), s.yMin(), s.xMax(), s.yMax())
            if s.isVia():
                shapes.append((True, s.getTechVia() or s.getVia(), box))
            else:
                shapes.append((False, s.getTechLayer().getName(), box))
    return shapes


def via_boxes(via):
    """Boxes of a via by layer name, relative to its origin."""
    boxes = {}
    for box in via.getBoxes():
        layer = box.getTechLayer()
        boxes[layer.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return boxes


def capped_via(via, layer_name, facing):
    """A block via equal to `via` but with its `layer_name` shape stopped at
    the cut on the `facing` side (bottom or top)."""
    name = "%s_%s_CAP_%s" % (via.getName(), layer_name, "UP" if facing == "bottom" else "DOWN")
    made = block.findVia(name)
    if made is not None:
        return made
    boxes = via_boxes(via)
    cuts = [b for b in via.getBoxes() if b.getTechLayer().getType() == "CUT"]
    if len(cuts) != 1 or layer_name not in boxes:
        fail("via %s has not one cut and a %s shape" % (via.getName(), layer_name))
    cut = cuts[0]
    x0, y0, x1, y1 = boxes[layer_name]
    if facing == "bottom":
        y0 = cut.yMin()
        if y1 - cut.yMax() < END_CAP * dbu_per_nm:
            fail("via %s keeps no %d nm end cap on %s" % (via.getName(), END_CAP, layer_name))
    else:
        y1 = cut.yMax()
        if cut.yMin() - y0 < END_CAP * dbu_per_nm:
            fail("via %s keeps no %d nm end cap on %s" % (via.getName(), END_CAP, layer_name))
    boxes[layer_name] = (x0, y0, x1, y1)
    made = odb.dbVia_create(block, name)
    for layer, box in boxes.items():
        odb.dbBox_create(made, tech.findLayer(layer), *box)
    print("MARKERS via %s made from %s" % (name, via.getName()))
    return made


def rewrite_wire(net, at, old_via, new_via):
    """Encode the net's wire again, op by op, with new_via in place of the
    tech via old_via at point `at`."""
    wire = net.getWire()
    # The decoder gives a patch's rectangle only through references, which
    # the Python binding lacks: each is read from the wire's raw entries, an
    # opcode 14 with the first delta and three operands (opcode 11) after it,
    # in the order of the decoder's RECT operations.
    raw_rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            if any(wire.getOpcode(index + k) & 0x1F != 11 for k in (1, 2, 3)):
                fail("net %s: a patch's operands not found" % net.getName())
            raw_rects.append(tuple(wire.getData(index + k) for k in range(4)))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            ops.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.JUNCTION:
            ops.append(("junction", decoder.getJunctionValue(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.SHORT:
            ops.append(("short", decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.VWIRE:
            ops.append(("vwire", decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.POINT:
            ops.append(("point", tuple(decoder.getPoint())))
        elif op == odb.dbWireDecoder.POINT_EXT:
            ops.append(("point_ext", tuple(decoder.getPoint_ext())))
        elif op == odb.dbWireDecoder.TECH_VIA:
            ops.append(("tech_via", decoder.getTechVia()))
        elif op == odb.dbWireDecoder.VIA:
            ops.append(("via", decoder.getVia()))
        elif op == odb.dbWireDecoder.RECT:
            if not raw_rects:
                fail("net %s: more patches decoded than found" % net.getName())
            ops.append(("rect", raw_rects.pop(0)))
        elif op == odb.dbWireDecoder.ITERM:
            ops.append(("iterm", decoder.getITerm()))
        elif op == odb.dbWireDecoder.BTERM:
            ops.append(("bterm", decoder.getBTerm()))
        elif op == odb.dbWireDecoder.RULE:
            fail("net %s has a non-default rule in its wire" % net.getName())
        else:
            fail("net %s: wire op %s not handled" % (net.getName(), op))

    if raw_rects:
        fail("net %s: fewer patches decoded than found" % net.getName())
    before = sorted(shape[2] for shape in wire_shapes(net))

    point = None
    replaced = 0
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for op in ops:
        kind = op[0]
        if kind == "path":
            encoder.newPath(op[1], op[2])
        elif kind == "junction":
            encoder.newPath(op[1], op[2])
        elif kind == "short":
            encoder.newPathShort(op[1], op[2], op[3])
        elif kind == "vwire":
            encoder.newPathVirtualWire(op[1], op[2], op[3])
        elif kind == "point":
            point = op[1][:2]
            encoder.addPoint(*op[1][:2])
        elif kind == "point_ext":
            point = op[1][:2]
            encoder.addPoint(*op[1][:3])
        elif kind == "tech_via":
            if point == at and op[1].getName() == old_via.getName():
                encoder.addVia(new_via)
                replaced += 1
            else:
                encoder.addTechVia(op[1])
        elif kind == "via":
            encoder.addVia(op[1])
        elif kind == "rect":
            encoder.addRect(*op[1])
        elif kind == "iterm":
            encoder.addITerm(op[1])
        elif kind == "bterm":
            encoder.addBTerm(op[1])
    encoder.end()
    if replaced != 1:
        fail("net %s: %d vias replaced at %s" % (net.getName(), replaced, at))
    # Every shape but the via's stands where it stood.
    after = sorted(shape[2] for shape in wire_shapes(net))
    changed = [box for box in before if box not in after] + [box for box in after if box not in before]
    if len(before) != len(after) or len(changed) > 2:
        fail("net %s: the wire changed beyond its via: %s" % (net.getName(), changed))


def pin_columns(inst, layer_name):
    columns = []
    for iterm in inst.getITerms():
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                    bbox = iterm.getBBox()
                    columns.append((bbox.xMin(), bbox.xMax()))
    return columns


for marker in markers:
    insts = [s[5:] for s in marker["sources"] if s.startswith("inst:")]
    nets = [s[4:] for s in marker["sources"] if s.startswith("net:")]
    if marker["type"] != "Metal Spacing" or len(insts) != 1 or len(nets) != 1 \
            or len(insts) + len(nets) != len(marker["sources"]):
        fail("not a spacing marker between a block and one net: %s" % marker)
    inst = block.findInst(insts[0])
    net = block.findNet(nets[0])
    if inst is None or not inst.getMaster().isBlock() or net is None:
        fail("no block %s or net %s" % (insts[0], nets[0]))
    layer_name = marker["layer"]
    layer = tech.findLayer(layer_name)
    if layer.getDirection() != "VERTICAL":
        fail("%s is not a vertical layer" % layer_name)
    spacing = layer.getSpacing()
    x0, y0, x1, y1 = marker["box"]
    outline = inst.getBBox()
    if y0 == outline.yMax():
        facing, edge = "bottom", outline.yMax()
    elif y1 == outline.yMin():
        facing, edge = "top", outline.yMin()
    else:
        fail("the marker does not stand on the top or bottom edge of %s: %s" % (inst.getName(), marker))

    # The via whose shape on the layer reaches into the marker.
    found = []
    for is_via, what, box in wire_shapes(net):
        if not is_via or not isinstance(what, odb.dbTechVia):
            continue
        boxes = via_boxes(what)
        if layer_name not in boxes:
            continue
        if box[2] >= x0 and box[0] <= x1 and box[3] >= y0 and box[1] <= y1:
            found.append((what, box))
    if len(found) != 1:
        fail("net %s: %d tech vias on %s at the marker" % (net.getName(), len(found), layer_name))
    via, box = found[0]
    # The via's origin: its bounding box less its own boxes' extent.
    xs = [b.xMin() for b in via.getBoxes()] + [b.xMax() for b in via.getBoxes()]
    ys = [b.yMin() for b in via.getBoxes()] + [b.yMax() for b in via.getBoxes()]
    at = (box[0] - min(xs), box[1] - min(ys))
    rewrite_wire(net, at, via, capped_via(via, layer_name, facing))
    print("MARKERS %s at %.3f %.3f: %s's %s via capped towards %s"
          % (net.getName(), at[0] / 1000.0, at[1] / 1000.0, via.getName(), layer_name, inst.getName()))

    # The net's shapes on the layer now keep the spacing from the edge,
    # except where they stand on one of the block's pins.
    columns = pin_columns(inst, layer_name)
    for is_via, what, box in wire_shapes(net):
        if is_via:
            boxes = via_boxes(what)
            if layer_name not in boxes:
                continue
            vx0, vy0, vx1, vy1 = boxes[layer_name]
            xs = [b.xMin() for b in what.getBoxes()] + [b.xMax() for b in what.getBoxes()]
            ys = [b.yMin() for b in what.getBoxes()] + [b.yMax() for b in what.getBoxes()]
            ox, oy = box[0] - min(xs), box[1] - min(ys)
            box = (ox + vx0, oy + vy0, ox + vx1, oy + vy1)
        elif what != layer_name:
            continue
        if box[2] < outline.xMin() or box[0] > outline.xMax() \
                or box[3] <= outline.yMin() or box[1] >= outline.yMax() + spacing if facing == "bottom" \
                else box[3] <= outline.yMin() - spacing or box[1] >= outline.yMax():
            continue
        if any(box[0] >= c0 and box[2] <= c1 for c0, c1 in columns):
            continue
        gap = box[1] - edge if facing == "bottom" else edge - box[3]
        if gap < spacing:
            fail("net %s: %s shape %s stands %d from %s's edge after the change"
                 % (net.getName(), layer_name, box, gap, inst.getName()))

odb.write_db(db, os.environ["MARKERS_OUT"])
print("MARKERS written, %d vias capped" % len(markers))
