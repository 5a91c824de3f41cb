# ============================================================================
# layout_geometry.py  Shapes of a layout and rectangle arithmetic
# ============================================================================
#
# Imported by scripts/abstract_lef.py and scripts/check_abstract_access.py,
# which run in OpenROAD's Python (openroad -python). Coordinates are integers
# in database units; a rectangle is (x0, y0, x1, y1).

import os
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeregfile_128x64.lef",
)]
ROUTING_LAYERS = ["M%d" % n for n in range(1, 10)]


def fail(message):
    print("error: " + message)
    sys.exit(1)


def need_env(name):
    value = os.environ.get(name)
    if not value:
        fail("%s is not set" % name)
    return value


def read_layout(odb, def_path):
    """The final layout with the kit's LEFs, as an odb database and block."""
    for path in [TECH_LEF] + CELL_LEFS + [def_path]:
        if not os.path.isfile(path):
            fail("%s cannot be read" % path)
    db = odb.dbDatabase.create()
    odb.read_lef(db, TECH_LEF)
    for path in CELL_LEFS:
        odb.read_lef(db, path)
    odb.read_def(db.getTech(), def_path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail("%s gave no block" % def_path)
    return db, db.getChip().getBlock()


# ----------------------------------------------------------------------------
# Shapes of the layout
# ----------------------------------------------------------------------------

def box_rect(box, dx=0, dy=0):
    return (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)


def wire_shapes(odb, net):
    """(layer, rect) of each metal and cut shape of a net's routing."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                point = item.point
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer().getName(), box_rect(box, point.x(), point.y())))
            else:
                shapes.append((shape.getTechLayer().getName(), box_rect(shape)))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for cut in via.getBoxes():
                    shapes.append((cut.getTechLayer().getName(), box_rect(cut, x, y)))
            else:
                shapes.append((box.getTechLayer().getName(), box_rect(box)))
    return shapes


# Orientations as DEF names them: the master's point (x, y) goes to these.
ORIENTATIONS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
}


def transform(inst, box):
    """A master's box in the block's frame. The Python binding of odb's own
    transform does not take a rectangle."""
    rotate = ORIENTATIONS[inst.getTransform().getOrient()]
    dx, dy = inst.getTransform().getOffset()
    xa, ya = rotate(box.xMin(), box.yMin())
    xb, yb = rotate(box.xMax(), box.yMax())
    return (min(xa, xb) + dx, min(ya, yb) + dy, max(xa, xb) + dx, max(ya, yb) + dy)


def instance_shapes(odb, inst):
    """(layer, rect, net name or None) of an instance's pins and obstructions."""
    shapes = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        name = net.getName() if net is not None else None
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None:
                    shapes.append((box.getTechLayer().getName(), transform(inst, box), name))
    for box in inst.getMaster().getObstructions():
        if box.getTechLayer() is not None:
            shapes.append((box.getTechLayer().getName(), transform(inst, box), None))
    return shapes


def block_metal(odb, block, layers):
    """{layer: [(net name or None, rect)]} of every shape of the given layers:
    routing, special routing, pins of the block and of its instances, and
    the instances' obstructions."""
    metal = {layer: [] for layer in layers}
    for net in block.getNets():
        name = net.getName()
        for layer, rect in wire_shapes(odb, net) + special_shapes(net):
            if layer in metal:
                metal[layer].append((name, rect))
    for bterm in block.getBTerms():
        name = bterm.getNet().getName() if bterm.getNet() is not None else bterm.getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer in metal:
                    metal[layer].append((name, box_rect(box)))
    for inst in block.getInsts():
        for layer, rect, name in instance_shapes(odb, inst):
            if layer in metal:
                metal[layer].append((name, rect))
    return metal


# ----------------------------------------------------------------------------
# Rectangles
# ----------------------------------------------------------------------------

def overlaps(a, b):
    """True where two rectangles share area."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    """True where two rectangles share area or an edge."""
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def distance(a, b):
    """Euclidean distance between two rectangles, 0 where they touch."""
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return (dx * dx + dy * dy) ** 0.5


def bloat(rect, amount, die):
    return (max(die[0], rect[0] - amount), max(die[1], rect[1] - amount),
            min(die[2], rect[2] + amount), min(die[3], rect[3] + amount))


def merge_intervals(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(interval) for interval in merged]


def subtract(die, holes, vertical):
    """Rectangles that cover die less the union of holes. The die is cut
    into strips across the layer's direction (in x for a vertical layer),
    and neighbouring strips with the same cover are joined."""
    a0, a1 = (0, 2) if vertical else (1, 3)   # axis that strips cut
    b0, b1 = (1, 3) if vertical else (0, 2)   # axis along a strip
    cuts = sorted({die[a0], die[a1]} | {h[a0] for h in holes} | {h[a1] for h in holes})
    cuts = [c for c in cuts if die[a0] <= c <= die[a1]]
    strips = []   # (low, high, covered intervals)
    for low, high in zip(cuts, cuts[1:]):
        covered = merge_intervals([(h[b0], h[b1]) for h in holes if h[a0] <= low and h[a1] >= high])
        free, start = [], die[b0]
        for c0, c1 in covered:
            if c0 > start:
                free.append((start, c0))
            start = max(start, c1)
        if start < die[b1]:
            free.append((start, die[b1]))
        if strips and strips[-1][1] == low and strips[-1][2] == free:
            strips[-1] = (strips[-1][0], high, free)
        else:
            strips.append((low, high, free))
    rects = []
    for low, high, free in strips:
        for f0, f1 in free:
            rects.append((low, f0, high, f1) if vertical else (f0, low, f1, high))
    return rects


class Grid:
    """Bins of rectangles for overlap queries."""

    def __init__(self, rects, size=2000):
        self.size = size
        self.bins = {}
        for index, rect in enumerate(rects):
            for key in self.keys(rect):
                self.bins.setdefault(key, []).append(index)
        self.rects = rects

    def keys(self, rect):
        s = self.size
        for i in range(rect[0] // s, rect[2] // s + 1):
            for j in range(rect[1] // s, rect[3] // s + 1):
                yield (i, j)

    def near_indices(self, rect, margin=0):
        found = set()
        grown = (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)
        for key in self.keys(grown):
            found.update(self.bins.get(key, ()))
        return sorted(found)

    def near(self, rect, margin=0):
        return [self.rects[index] for index in self.near_indices(rect, margin)]
