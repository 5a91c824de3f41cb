# ============================================================================
# check_abstract_access.py  Pin access and cover of the abstract LEF
# ============================================================================
#
# RFD_LEF=build/views/recifo_rfd.lef RFD_DEF=.../6_final.def
# openroad -python -exit scripts/check_abstract_access.py
#
# Holds the abstract against the final layout:
#   pin_shapes     each pin of the layout is in the abstract, its shape inside
#                  the abstract's, whose shapes are the pin and its own net's
#                  metal on the pin's layer
#   clearance      no pin shape is overlapped by an obstruction of its layer
#                  or closer to one than the spacing that the layer's table
#                  gives for the pin's width at the longest parallel run
#   edge_access    each signal pin has a path to a die edge on its layer, as
#                  wide as the pin, with that spacing kept free on each side
#   supply_access  no obstruction of a layer above a supply pin covers it
#   full_layers    each routing layer with no pin is obstructed over the die
#   metal_covered  each shape of the layout on M1 to M9 lies under an
#                  obstruction or a pin of its layer
#   rule_width     where obstructions carry a rule width, metal of the
#                  layer wider than that lies at least its wide-metal
#                  spacing from the die edge and from every pin
# Exit 1 on any failure or on an input that cannot be read.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402  (OpenROAD's Python)
import layout_geometry as lg  # noqa: E402

DESIGN = "recifo_rfd"
LONGEST_RUN = 10 ** 9
results = []


def result(name, ok, detail, faults=()):
    results.append(ok)
    print("%-4s %-14s %s" % ("PASS" if ok else "FAIL", name, detail))
    for fault in list(faults)[:10]:
        print("     " + fault)
    if len(faults) > 10:
        print("     and %d more" % (len(faults) - 10))


def spacing(layer, width):
    if layer.hasV55SpacingRules():
        return layer.findV55Spacing(width, LONGEST_RUN)
    return layer.getSpacing()


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def main():
    lef_path = lg.need_env("RFD_LEF")
    def_path = lg.need_env("RFD_DEF")
    if not os.path.isfile(lef_path):
        lg.fail("%s cannot be read" % lef_path)

    # Abstract, in a database of its own
    lef_db = odb.dbDatabase.create()
    odb.read_lef(lef_db, lg.TECH_LEF)
    odb.read_lef(lef_db, lef_path)
    tech = lef_db.getTech()
    master = lef_db.findMaster(DESIGN)
    if master is None:
        lg.fail("no MACRO %s in %s" % (DESIGN, lef_path))
    die = (0, 0, master.getWidth(), master.getHeight())
    lef_pins = {}   # name: (use, direction, {layer: [rects]})
    for mterm in master.getMTerms():
        shapes = {}
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                shapes.setdefault(box.getTechLayer().getName(), []).append(lg.box_rect(box))
        lef_pins[mterm.getName()] = (mterm.getSigType(), mterm.getIoType(), shapes)
    obstructions = {}   # layer: [rects]
    rule_width = {}
    for box in master.getObstructions():
        layer = box.getTechLayer().getName()
        obstructions.setdefault(layer, []).append(lg.box_rect(box))
        if box.getDesignRuleWidth() > 0:
            rule_width[layer] = box.getDesignRuleWidth()
    obstruction_grids = {layer: lg.Grid(rects) for layer, rects in obstructions.items()}

    # Layout
    db, block = lg.read_layout(odb, def_path)
    die_box = block.getDieArea()
    if (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax()) != die:
        lg.fail("the abstract's size %s differs from the die %s" % (die, lg.box_rect(die_box)))
    metal = lg.block_metal(odb, block, lg.ROUTING_LAYERS)
    grids = {layer: lg.Grid([r for n, r in metal[layer]]) for layer in lg.ROUTING_LAYERS}

    # pin_shapes
    faults = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if name not in lef_pins:
            faults.append("%s is missing from the abstract" % name)
            continue
        use, direction, shapes = lef_pins[name]
        if use != bterm.getSigType() or direction != bterm.getIoType():
            faults.append("%s is %s %s in the abstract, %s %s in the layout"
                          % (name, direction, use, bterm.getIoType(), bterm.getSigType()))
        net = bterm.getNet().getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                rect = lg.box_rect(box)
                if not any(contains(shape, rect) for shape in shapes.get(layer, [])):
                    faults.append("%s: layout shape %s %s lies in no shape of the abstract" % (name, layer, rect))
        for layer, rects in shapes.items():
            for rect in rects:
                nearby = [metal[layer][i] for i in grids[layer].near_indices(rect)]
                pieces = [r for n, r in nearby if n == net and lg.overlaps(r, rect)]
                rest = lg.subtract(rect, pieces, vertical=True)
                if rest:
                    faults.append("%s: abstract shape %s %s is not all metal of %s, e.g. %s" % (name, layer, rect, net, rest[0]))
    for name in lef_pins:
        if block.findBTerm(name) is None:
            faults.append("%s is in the abstract only" % name)
    result("pin_shapes", not faults, "%d pins in the abstract, %d in the layout" % (len(lef_pins), len(block.getBTerms())), faults)

    # clearance, edge_access, supply_access
    clear_faults, edge_faults, supply_faults = [], [], []
    routing_order = [layer.getName() for layer in tech.getLayers()]
    for name, (use, direction, shapes) in sorted(lef_pins.items()):
        for layer_name, rects in shapes.items():
            layer = tech.findLayer(layer_name)
            grid = obstruction_grids.get(layer_name)
            for rect in rects:
                width = min(rect[2] - rect[0], rect[3] - rect[1])
                apart = spacing(layer, width)
                if grid is not None:
                    near = [o for o in grid.near(rect, apart) if lg.distance(o, rect) < apart or lg.overlaps(o, rect)]
                    if near:
                        clear_faults.append("%s %s %s: obstruction %s within %d" % (name, layer_name, rect, near[0], apart))
        if use in ("POWER", "GROUND"):
            for layer_name, rects in shapes.items():
                above = routing_order[routing_order.index(layer_name) + 1:]
                for rect in rects:
                    for upper in above:
                        covering = [o for o in obstructions.get(upper, []) if lg.overlaps(o, rect)]
                        if covering:
                            supply_faults.append("%s %s %s: covered by an obstruction of %s" % (name, layer_name, rect, upper))
                            break
            continue
        reachable = False
        for layer_name, rects in shapes.items():
            layer = tech.findLayer(layer_name)
            grid = obstruction_grids.get(layer_name)
            for rect in rects:
                width = min(rect[2] - rect[0], rect[3] - rect[1])
                apart = spacing(layer, width)
                corridors = [
                    (rect[0] - apart, die[1], rect[2] + apart, rect[3]),      # to the south edge
                    (rect[0] - apart, rect[1], rect[2] + apart, die[3]),      # to the north edge
                    (die[0], rect[1] - apart, rect[2], rect[3] + apart),      # to the west edge
                    (rect[0], rect[1] - apart, die[2], rect[3] + apart),      # to the east edge
                ]
                for corridor in corridors:
                    if grid is None or not any(lg.overlaps(o, corridor) for o in grid.near(corridor)):
                        reachable = True
        if not reachable:
            edge_faults.append("%s: every path to a die edge crosses an obstruction" % name)
    signal_count = sum(1 for use, d, s in lef_pins.values() if use not in ("POWER", "GROUND"))
    supply_shapes = sum(len(r) for use, d, s in lef_pins.values() if use in ("POWER", "GROUND") for r in s.values())
    result("clearance", not clear_faults, "%d pin shapes too near an obstruction" % len(clear_faults), clear_faults)
    result("edge_access", not edge_faults, "%d of %d signal pins without a free path to a die edge"
           % (len(edge_faults), signal_count), edge_faults)
    result("supply_access", not supply_faults, "%d of %d supply pin shapes covered from above"
           % (len(supply_faults), supply_shapes), supply_faults)

    # full_layers
    pin_layers = {layer for use, d, s in lef_pins.values() for layer in s}
    faults = []
    for layer in lg.ROUTING_LAYERS:
        if layer in pin_layers:
            continue
        open_rects = lg.subtract(die, obstructions.get(layer, []), vertical=True)
        if open_rects:
            faults.append("%s: %d regions open, e.g. %s" % (layer, len(open_rects), open_rects[0]))
    result("full_layers", not faults, "layers without pins: %s" % " ".join(l for l in lg.ROUTING_LAYERS if l not in pin_layers), faults)

    # metal_covered
    faults = []
    counts = []
    for layer in lg.ROUTING_LAYERS:
        covers = obstructions.get(layer, []) + [r for use, d, s in lef_pins.values() for r in s.get(layer, [])]
        vertical = tech.findLayer(layer).getDirection() == "VERTICAL"
        open_rects = lg.subtract(die, covers, vertical)
        open_grid = lg.Grid(open_rects)
        bad = 0
        for owner, rect in metal[layer]:
            outside = rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]
            if outside or any(lg.overlaps(o, rect) for o in open_grid.near(rect)):
                bad += 1
                if bad <= 3:
                    faults.append("%s metal of %s at %s is neither obstructed nor a pin" % (layer, owner, rect))
        counts.append("%s %d" % (layer, len(metal[layer])))
        if bad > 3:
            faults.append("%s: %d shapes in all" % (layer, bad))
    result("metal_covered", not faults, "shapes by layer: %s" % ", ".join(counts), faults)

    # rule_width
    faults = []
    for layer_name, width_rule in sorted(rule_width.items()):
        layer = tech.findLayer(layer_name)
        pin_shapes = [r for use, d, s in lef_pins.values() for r in s.get(layer_name, [])]
        pin_grid = lg.Grid(pin_shapes)
        for owner, rect in metal[layer_name]:
            width = min(rect[2] - rect[0], rect[3] - rect[1])
            if width <= width_rule:
                continue
            apart = spacing(layer, width)
            edge = min(rect[0] - die[0], rect[1] - die[1], die[2] - rect[2], die[3] - rect[3])
            if edge < apart:
                faults.append("%s metal of %s at %s, %d wide, %d from the die edge" % (layer_name, owner, rect, width, edge))
            for shape in pin_grid.near(rect, apart):
                if not lg.touches(rect, shape) and lg.distance(rect, shape) < apart:
                    faults.append("%s metal of %s at %s, %d wide, %.0f from pin shape %s"
                                  % (layer_name, owner, rect, width, lg.distance(rect, shape), shape))
    result("rule_width", not faults, "obstructions with a rule width: %s"
           % (", ".join("%s %d" % item for item in sorted(rule_width.items())) or "none"), faults)

    failed = results.count(False)
    print("check_abstract_access: %d passed, %d failed" % (results.count(True), failed))
    sys.exit(1 if failed else 0)


main()
