# ============================================================================
# check_top_trial.py  Routing and power of the layout trial's top
# ============================================================================
#
# RFD_TRIAL_DIR=build/top_trial RFD_TRIAL_LEF=handoff/recifo_rfd.lef
# openroad -python -exit scripts/check_top_trial.py
#
# Reads the routed top (rfd_top.def) and the router's violation report
# (drc.rpt) that scripts/top_trial.tcl wrote:
#   ports       one top port for each signal pin of the block
#   violations  the router's report exists and lists no violation
#   signals     each signal pin of the block and its top port lie in one
#               connected piece of the net's routing
#   supplies    each rail's special wiring and the block's pins of that rail
#               form one connected piece that holds every such pin
#   signal_obs  no routing shape of the top overlaps an obstruction of the
#               block on its layer (the router does not flag a wire that
#               reaches a pin inside an obstruction)
#   supply_obs  no special wire of the top overlaps an obstruction of the
#               block on its layer, or a block pin of the other rail
# Exit 1 on any failure or on an input that cannot be read.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402  (OpenROAD's Python)
import layout_geometry as lg  # noqa: E402

DESIGN = "recifo_rfd"
results = []


def result(name, ok, detail, faults=()):
    results.append(ok)
    print("%-4s %-11s %s" % ("PASS" if ok else "FAIL", name, detail))
    for fault in list(faults)[:10]:
        print("     " + fault)
    if len(faults) > 10:
        print("     and %d more" % (len(faults) - 10))


class Pieces:
    """Union-find over shapes."""

    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def connect(shapes, groups):
    """shapes: [(layer, rect)], groups: [[indices]] that are joined by a via.
    Returns the piece of each shape."""
    pieces = Pieces()
    for _ in shapes:
        pieces.add()
    for group in groups:
        for index in group[1:]:
            pieces.join(group[0], index)
    by_layer = {}
    for index, (layer, rect) in enumerate(shapes):
        by_layer.setdefault(layer, []).append(index)
    for layer, indices in by_layer.items():
        grid = lg.Grid([shapes[i][1] for i in indices])
        for position, index in enumerate(indices):
            for other in grid.near_indices(shapes[index][1]):
                if lg.touches(shapes[index][1], shapes[indices[other]][1]):
                    pieces.join(index, indices[other])
    return [pieces.find(index) for index in range(len(shapes))]


def net_routing(net):
    """Shapes of a net's routing and the groups that its vias join."""
    shapes, groups = [], []
    wire = net.getWire()
    if wire is None:
        return shapes, groups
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
                group = []
                for box in via.getBoxes():
                    group.append(len(shapes))
                    shapes.append((box.getTechLayer().getName(), lg.box_rect(box, point.x(), point.y())))
                groups.append(group)
            else:
                shapes.append((shape.getTechLayer().getName(), lg.box_rect(shape)))
    return shapes, groups


def special_routing(net):
    shapes, groups = [], []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                group = []
                for cut in via.getBoxes():
                    group.append(len(shapes))
                    shapes.append((cut.getTechLayer().getName(), lg.box_rect(cut, x, y)))
                groups.append(group)
            else:
                shapes.append((box.getTechLayer().getName(), lg.box_rect(box)))
    return shapes, groups


def main():
    trial = lg.need_env("RFD_TRIAL_DIR")
    lef_path = lg.need_env("RFD_TRIAL_LEF")
    def_path = os.path.join(trial, "rfd_top.def")
    drc_path = os.path.join(trial, "drc.rpt")
    for path in (lef_path, def_path, drc_path):
        if not os.path.isfile(path):
            lg.fail("%s cannot be read" % path)

    db = odb.dbDatabase.create()
    odb.read_lef(db, lg.TECH_LEF)
    odb.read_lef(db, lg.CELL_LEFS[1])
    odb.read_lef(db, lef_path)
    odb.read_def(db.getTech(), def_path)
    block = db.getChip().getBlock()
    inst = block.findInst("u_rfd")
    master = db.findMaster(DESIGN)
    if inst is None or master is None:
        lg.fail("no instance u_rfd of %s in %s" % (DESIGN, def_path))

    def pin_shapes(mterm):
        return [(box.getTechLayer().getName(), lg.transform(inst, box))
                for mpin in mterm.getMPins() for box in mpin.getGeometry()]

    # ports
    signal_pins = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
    missing = [m.getName() for m in signal_pins if block.findBTerm(m.getName()) is None
               or not block.findBTerm(m.getName()).getBPins()]
    result("ports", not missing, "%d signal pins on the block, %d top ports with a shape"
           % (len(signal_pins), len(signal_pins) - len(missing)), ["no placed port for " + n for n in missing])

    # violations
    with open(drc_path) as channel:
        text = channel.read()
    count = len(re.findall(r"^violation type:", text, re.M))
    unparsed = [line for line in text.splitlines()
                if line.strip() and not re.match(r"^(violation type:|\s+srcs:|\s+bbox =|\s+comment:)", line)]
    result("violations", count == 0 and not unparsed, "%d in the router's report, %d lines not understood"
           % (count, len(unparsed)), unparsed)

    obstructions = {}
    for box in master.getObstructions():
        obstructions.setdefault(box.getTechLayer().getName(), []).append(lg.transform(inst, box))
    obstruction_grids = {layer: lg.Grid(rects) for layer, rects in obstructions.items()}

    # signals, signal_obs
    faults = []
    signal_obs = []
    for mterm in signal_pins:
        name = mterm.getName()
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            faults.append("%s has no top net" % name)
            continue
        shapes, groups = net_routing(bterm.getNet())
        routed = len(shapes)
        for layer, rect in shapes:
            grid = obstruction_grids.get(layer)
            if grid is not None and any(lg.overlaps(rect, o) for o in grid.near(rect)):
                signal_obs.append("%s: %s %s overlaps an obstruction of the block" % (name, layer, rect))
        port = [(box.getTechLayer().getName(), lg.box_rect(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins = pin_shapes(mterm)
        shapes = shapes + port + pins
        groups = groups + [list(range(routed, routed + len(port))), list(range(routed + len(port), len(shapes)))]
        piece = connect(shapes, groups)
        if not routed or piece[routed] != piece[routed + len(port)]:
            faults.append("%s: the block pin and the top port are not joined (%d routing shapes)" % (name, routed))
    result("signals", not faults, "%d of %d block signal pins joined to their top port"
           % (len(signal_pins) - len(faults), len(signal_pins)), faults)
    result("signal_obs", not signal_obs, "%d routing shapes overlap an obstruction" % len(signal_obs), signal_obs)

    # supplies
    faults = []
    obstruction_faults = []
    supply = {m.getName(): m for m in master.getMTerms() if m.getSigType() in ("POWER", "GROUND")}
    summary = []
    for name, mterm in sorted(supply.items()):
        net = block.findNet(name)
        if net is None:
            faults.append("no top net %s" % name)
            continue
        shapes, groups = special_routing(net)
        wired = len(shapes)
        pins = pin_shapes(mterm)
        shapes = shapes + pins
        piece = connect(shapes, groups)
        parts = len(set(piece))
        loose = sum(1 for index in range(wired, len(shapes)) if piece[index] != piece[0])
        if parts != 1 or loose:
            faults.append("%s: %d pieces, %d of %d block pin shapes apart from the first wire" % (name, parts, loose, len(pins)))
        summary.append("%s %d wires and vias, %d block pin shapes, %d piece(s)" % (name, wired, len(pins), parts))
        others = [shape for other, m in supply.items() if other != name for shape in pin_shapes(m)]
        for layer, rect in shapes[:wired]:
            for blockage in obstructions.get(layer, []):
                if lg.overlaps(rect, blockage):
                    obstruction_faults.append("%s %s %s overlaps the block's obstruction %s" % (name, layer, rect, blockage))
            for other_layer, other in others:
                if other_layer == layer and lg.overlaps(rect, other):
                    obstruction_faults.append("%s %s %s overlaps a block pin of the other rail" % (name, layer, rect))
    result("supplies", not faults and len(summary) == 2, "; ".join(summary), faults)
    result("supply_obs", not obstruction_faults, "%d overlaps" % len(obstruction_faults), obstruction_faults)

    failed = results.count(False)
    print("check_top_trial: %d passed, %d failed" % (results.count(True), failed))
    sys.exit(1 if failed else 0)


main()
