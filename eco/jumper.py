# ============================================================================
# jumper.py : Metal5 jumpers on long Metal4 runs at bank pins
# ============================================================================

import os
import re
import sys
import tempfile

import odb

# The strict antenna deck counts 258.2 at lane 2's A_ADDR[9] (net2189) and
# 202.1 at its A_ADDR[8] (net2190): each net rises from the pin on Metal4
# runs of about 190 um across the channel and meets its driver only through
# Metal5, so the whole run charges the macro's gate. A jumper to Metal5 near
# the pin cuts the run, so that only its first piece is joined to the gate
# while Metal4 is etched, and the rest joins the gate together with the
# driver. No other wire is touched, and no cell is added. Release 1.1 at v1.1
# ran the same jumper on net2042 of release 1.0's layout.
JUMPER_NETS = ["net2189", "net2190"]
JUMPER_VIA = "Via4_YX"
SPACING_NM = 210
GAP_TRACKS = 2
TRACK_NM = 420
FIRST_NM = 1000

build = os.environ["BUILD_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "start.odb"))
block = db.getChip().getBlock()
tech = db.getTech()
metal4 = tech.findLayer("Metal4")
metal5 = tech.findLayer("Metal5")
via = tech.findVia(JUMPER_VIA)
if via is None:
    sys.exit(f"jumper.py: no via {JUMPER_VIA}")
pad = {box.getTechLayer().getName(): box for box in via.getBoxes()}
names = {getattr(odb.dbWireDecoder, name): name for name in
         ["BTERM", "END_DECODE", "ITERM", "JUNCTION", "PATH", "POINT", "POINT_EXT",
          "RECT", "RULE", "SHORT", "TECH_VIA", "VIA", "VWIRE"]}


# ----------------------------------------------------------------------------
# Wires as paths
# ----------------------------------------------------------------------------
# The router writes every segment, via and patch as a path of its own, so a
# net's wire reads back as a list of (layer, type, points, via, patches)
# paths, each patch a rectangle about the path's last point. Any other form
# stops the script.
def read_paths(net, patches=None):
    paths = []
    patches = list(patches or [])
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        name = names[decoder.next()]
        if name == "END_DECODE":
            if patches:
                sys.exit(f"jumper.py: {net.getName()} has fewer patches than its DEF")
            return paths
        if name == "PATH":
            paths.append([decoder.getLayer(), decoder.getWireType(), [], None, []])
        elif name == "POINT":
            paths[-1][2].append(tuple(decoder.getPoint()))
        elif name == "POINT_EXT":
            x, y, ext = decoder.getPoint_ext()
            paths[-1][2].append((x, y, ext))
        elif name == "TECH_VIA":
            paths[-1][3] = decoder.getTechVia()
        elif name == "RECT":
            # The decoder's rectangle comes back through references that the
            # Python binding can't pass, so each patch is read, in order,
            # from the net's DEF, which must name the same point.
            if not patches:
                sys.exit(f"jumper.py: {net.getName()} has more patches than its DEF")
            point, patch = patches.pop(0)
            if point != paths[-1][2][-1][:2]:
                sys.exit(f"jumper.py: {net.getName()}: DEF patch at {point}, wire at {paths[-1][2][-1][:2]}")
            paths[-1][4].append(patch)
        else:
            sys.exit(f"jumper.py: {net.getName()} has a {name} item, which this script does not copy")


def def_patches(text, name):
    start = re.search(rf"\n\s*- {re.escape(name)} ", text).start()
    end = text.index(";", start)
    found = []
    for x, y, x0, y0, x1, y1 in re.findall(
            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)",
            text[start:end]):
        found.append(((int(x), int(y)), (int(x0), int(y0), int(x1), int(y1))))
    return found


def write_paths(net, paths):
    wire = net.getWire()
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer, wire_type, points, cut, patches in paths:
        encoder.newPath(layer, wire_type)
        for point in points:
            encoder.addPoint(*point)
        if cut is not None:
            encoder.addTechVia(cut)
        for patch in patches:
            encoder.addRect(*patch)
    encoder.end()


def rect(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# Metal5 in use
# ----------------------------------------------------------------------------
def metal5_shapes(window, skip):
    shapes = []
    for net in block.getNets():
        if net.getName() == skip:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() == metal5:
                    edge = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    if overlaps(edge, window):
                        shapes.append(edge)
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        started = False
        while True:
            name = names[decoder.next()]
            if name == "END_DECODE":
                break
            if name in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
                started = False
                continue
            if name in ("POINT", "POINT_EXT") and not started:
                started = True
                continue
            if name not in ("POINT", "POINT_EXT", "TECH_VIA", "VIA", "RECT"):
                continue
            shape = odb.dbShape()
            wire.getShape(decoder.getJunctionId(), shape)
            box = shape.getBox()
            if shape.isVia():
                cut = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else None
                if cut is None or metal5 not in (cut.getTopLayer(), cut.getBottomLayer()):
                    continue
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                for layer_box in cut.getBoxes():
                    if layer_box.getTechLayer() == metal5:
                        shapes.append((x + layer_box.xMin(), y + layer_box.yMin(),
                                       x + layer_box.xMax(), y + layer_box.yMax()))
            elif shape.getTechLayer() == metal5:
                shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for inst in block.getInsts():
        box = inst.getBBox()
        if not overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), window):
            continue
        for obstruction in inst.getMaster().getObstructions():
            if obstruction.getTechLayer() == metal5:
                shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return [shape for shape in shapes if overlaps(shape, window)]


# ----------------------------------------------------------------------------
# Jumpers
# ----------------------------------------------------------------------------
def macro_pin(net):
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isBlock():
            return iterm
    sys.exit(f"jumper.py: {net.getName()} has no macro pin")


for name in JUMPER_NETS:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"jumper.py: no net {name}")
    iterm = macro_pin(net)
    box = iterm.getBBox()
    pin = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    with tempfile.TemporaryDirectory() as scratch:
        odb.write_def(block, os.path.join(scratch, "start.def"))
        with open(os.path.join(scratch, "start.def")) as handle:
            text = handle.read()
    patches = def_patches(text, name)
    paths = read_paths(net, patches)
    print(f"jumper.py: {name}: {len(paths)} paths, {len(patches)} patches")

    # The Metal4 run that starts nearest the pin
    runs = [index for index, (layer, _, points, cut, patches) in enumerate(paths)
            if layer == metal4 and cut is None and not patches and len(points) == 2
            and points[0][0] == points[1][0]]
    if not runs:
        sys.exit(f"jumper.py: {name} has no upright Metal4 run")
    index = min(runs, key=lambda i: min(abs(p[1] - pin[1]) + abs(p[0] - pin[0]) for p in paths[i][2]))
    layer, wire_type, points, _, _ = paths[index]
    (x, y0), (_, y1) = sorted(point[:2] for point in points)
    upward = abs(y0 - pin[1]) <= abs(y1 - pin[1])
    print(f"jumper.py: {name} ({iterm.getInst().getName()}/{iterm.getMTerm().getName()}): "
          f"Metal4 run x {x / 1000:.2f} um, y {y0 / 1000:.2f} to {y1 / 1000:.2f} um")

    # The first place along the run, from the pin, where the jumper's Metal5
    # and its vias keep their spacing to every other Metal5 shape
    gap = GAP_TRACKS * TRACK_NM
    top = pad["Metal5"]
    window = (x - 5000, min(y0, y1) - 5000, x + 5000, max(y0, y1) + 5000)
    used = metal5_shapes(window, name)
    # Patches of every net on Metal5, from the DEF
    for px, py, left, bottom, right, top_edge in re.findall(
            r"Metal5\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", text):
        patch = (int(px) + int(left), int(py) + int(bottom), int(px) + int(right), int(py) + int(top_edge))
        if overlaps(patch, window):
            used.append(patch)
    found = None
    steps = range(FIRST_NM, y1 - y0 - gap - FIRST_NM, 10)
    for step in steps:
        near, far = (y0 + step, y0 + step + gap) if upward else (y1 - step - gap, y1 - step)
        footprint = (x + top.xMin() - SPACING_NM, near + top.yMin() - SPACING_NM,
                     x + top.xMax() + SPACING_NM, far + top.yMax() + SPACING_NM)
        if not any(overlaps(footprint, shape) for shape in used):
            found = (near, far)
            break
    if found is None:
        sys.exit(f"jumper.py: no free Metal5 along the Metal4 run of {name}")
    near, far = found
    first = (far - y0) if not upward else (near - y0)
    print(f"jumper.py: {name}: jumper on Metal5 from y {near / 1000:.2f} to {far / 1000:.2f} um, "
          f"{abs(first) / 1000:.2f} um of Metal4 left at the pin")

    # The run is cut between the two vias, which Metal5 joins
    lower, upper = (y0, y1)
    pieces = [
        [metal4, wire_type, [(x, lower), (x, near)], None, []],
        [metal4, wire_type, [(x, near)], via, []],
        [metal5, wire_type, [(x, near), (x, far)], None, []],
        [metal4, wire_type, [(x, far)], via, []],
        [metal4, wire_type, [(x, far), (x, upper)], None, []],
    ]
    paths[index:index + 1] = pieces
    write_paths(net, paths)

odb.write_db(db, os.path.join(build, "eco.odb"))
print(f"jumper.py: {len(JUMPER_NETS)} jumpers, database {os.path.join(build, 'eco.odb')}")
