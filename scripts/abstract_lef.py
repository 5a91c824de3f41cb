# ============================================================================
# abstract_lef.py  Abstract LEF of the block, written from the final layout
# ============================================================================
#
# RFD_DEF=.../6_final.def RFD_LEF=build/views/recifo_rfd.lef
# openroad -python -exit scripts/abstract_lef.py
#
# The rule (Recifo-RFD Integration Notes, section 5.5):
#
# - A routing layer that holds no pin is obstructed over the whole die.
# - A signal pin is its DEF shape together with the metal of its own net on
#   its layer that touches that shape, directly or through other such metal.
#   It must touch the die edge, from which a top's router reaches it.
# - A supply pin is its DEF shape. Its channel runs along its layer's
#   direction from one die edge to the other, over the pin's width.
# - The keep-out of a pin is its shapes, and a supply pin's channel, grown by
#   the spacing that the layer's table gives for the pin's width at the
#   longest parallel run. A layer that holds pins is obstructed over the
#   die less the keep-outs.
# - No shape of another net may lie in a keep-out, or the generator stops.
# - The obstructions of a layer that holds signal pins carry the layer's
#   minimum width as their rule width, so that a router keeps the minimum
#   spacing from them, not the wide-metal spacing of a shape as large as the
#   die. The generator stops unless each shape of that layer wider than the
#   minimum lies at least its wide-metal spacing from the die edge and from
#   every pin, which makes the rule width true of what a top's wire can near.
#
# The threshold-voltage implant layers are obstructed over the whole die.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402  (OpenROAD's Python)
import layout_geometry as lg  # noqa: E402

DESIGN = "recifo_rfd"
IMPLANT_LAYERS = ["LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP"]
LONGEST_RUN = 10 ** 9


def um(value):
    text = "%.3f" % (value / 1000.0)
    return text.rstrip("0").rstrip(".") if "." in text else text


def rect_text(rect):
    return "RECT  %s %s %s %s ;" % tuple(um(v) for v in rect)


def spacing(layer, width):
    """The layer's spacing for a shape of this width at the longest run."""
    if layer.hasV55SpacingRules():
        return layer.findV55Spacing(width, LONGEST_RUN)
    return layer.getSpacing()


def pin_geometry(pin_rect, net_name, metal, grid):
    """The pin's shape and its net's metal on the layer that touches it,
    directly or through other such metal."""
    shapes = [pin_rect]
    seen = set()
    queue = [pin_rect]
    while queue:
        rect = queue.pop()
        for index in grid.near_indices(rect):
            owner, other = metal[index]
            if index in seen or owner != net_name or not lg.touches(other, rect):
                continue
            seen.add(index)
            shapes.append(other)
            queue.append(other)
    shapes = sorted(set(shapes))
    return [s for s in shapes if not any(o != s and o[0] <= s[0] and o[1] <= s[1] and o[2] >= s[2] and o[3] >= s[3]
                                         for o in shapes)]


def main():
    def_path = lg.need_env("RFD_DEF")
    lef_path = lg.need_env("RFD_LEF")
    db, block = lg.read_layout(odb, def_path)
    tech = db.getTech()
    die_box = block.getDieArea()
    if die_box.xMin() != 0 or die_box.yMin() != 0:
        lg.fail("the die does not start at the origin")
    die = (0, 0, die_box.xMax(), die_box.yMax())

    # Pins of the final layout, by layer
    pins = []   # (name, direction, use, layer, [rects])
    for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
        shapes = {}
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.setdefault(box.getTechLayer().getName(), []).append(lg.box_rect(box))
        if len(shapes) != 1:
            lg.fail("%s has shapes on %d layers" % (bterm.getName(), len(shapes)))
        layer, rects = next(iter(shapes.items()))
        pins.append([bterm.getName(), bterm.getIoType(), bterm.getSigType(), layer, sorted(rects)])
    pin_layers = sorted({pin[3] for pin in pins})
    metal = lg.block_metal(odb, block, pin_layers)
    grids = {layer: lg.Grid([r for n, r in metal[layer]]) for layer in pin_layers}

    # Pin shapes and keep-outs
    keepouts = {layer: [] for layer in pin_layers}
    for pin in pins:
        name, direction, use, layer_name, rects = pin
        layer = tech.findLayer(layer_name)
        vertical = layer.getDirection() == "VERTICAL"
        net_name = block.findBTerm(name).getNet().getName()
        if use not in ("POWER", "GROUND"):
            if len(rects) != 1:
                lg.fail("signal pin %s has %d shapes" % (name, len(rects)))
            rect = rects[0]
            if not (rect[0] == die[0] or rect[1] == die[1] or rect[2] == die[2] or rect[3] == die[3]):
                lg.fail("signal pin %s touches no die edge" % name)
            shapes = pin_geometry(rect, net_name, metal[layer_name], grids[layer_name])
            width = min(rect[2] - rect[0], rect[3] - rect[1])
            grow = spacing(layer, width)
            zones = [lg.bloat(s, grow, die) for s in shapes]
        else:
            shapes = rects
            zones = []
            for rect in rects:
                width = (rect[2] - rect[0]) if vertical else (rect[3] - rect[1])
                grow = spacing(layer, width)
                if vertical:
                    zones.append((max(die[0], rect[0] - grow), die[1], min(die[2], rect[2] + grow), die[3]))
                else:
                    zones.append((die[0], max(die[1], rect[1] - grow), die[2], min(die[3], rect[3] + grow)))
        pin[4] = shapes
        for zone in zones:
            keepouts[layer_name].append((zone, net_name, shapes))

    # No other net's metal may lie in a keep-out
    for layer_name in pin_layers:
        for zone, net_name, shapes in keepouts[layer_name]:
            for index in grids[layer_name].near_indices(zone):
                owner, rect = metal[layer_name][index]
                if owner != net_name and lg.overlaps(rect, zone):
                    lg.fail("%s metal of %s at %s lies in the keep-out of %s" % (layer_name, owner, rect, net_name))

    # Rule width of the obstructions on layers with signal pins
    rule_widths = {}
    for layer_name in sorted({pin[3] for pin in pins if pin[2] not in ("POWER", "GROUND")}):
        layer = tech.findLayer(layer_name)
        minimum = layer.getWidth()
        pin_shapes = [shape for pin in pins if pin[3] == layer_name for shape in pin[4]]
        pin_grid = lg.Grid(pin_shapes)
        for owner, rect in metal[layer_name]:
            width = min(rect[2] - rect[0], rect[3] - rect[1])
            if width <= minimum:
                continue
            apart = spacing(layer, width)
            edge = min(rect[0] - die[0], rect[1] - die[1], die[2] - rect[2], die[3] - rect[3])
            if edge < apart:
                lg.fail("%s metal of %s at %s, %d wide, lies %d from the die edge" % (layer_name, owner, rect, width, edge))
            for shape in pin_grid.near(rect, apart):
                if lg.distance(rect, shape) < apart and not lg.touches(rect, shape):
                    lg.fail("%s metal of %s at %s, %d wide, lies %.0f from pin shape %s"
                            % (layer_name, owner, rect, width, lg.distance(rect, shape), shape))
        rule_widths[layer_name] = minimum

    # Obstructions
    obstructions = []
    for layer_name in IMPLANT_LAYERS:
        if tech.findLayer(layer_name) is not None:
            obstructions.append((layer_name, [die]))
    for layer_name in lg.ROUTING_LAYERS:
        if layer_name in keepouts:
            vertical = tech.findLayer(layer_name).getDirection() == "VERTICAL"
            holes = [zone for zone, net_name, shapes in keepouts[layer_name]]
            obstructions.append((layer_name, lg.subtract(die, holes, vertical)))
        else:
            obstructions.append((layer_name, [die]))

    # LEF
    lines = [
        "# %s.lef  Abstract of %s, generated from the final layout by scripts/abstract_lef.py" % (DESIGN, DESIGN),
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        "    DATABASE MICRONS 1000 ;",
        "END UNITS",
        "",
        "MACRO %s" % DESIGN,
        "  FOREIGN %s 0 0 ;" % DESIGN,
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  SIZE %s BY %s ;" % (um(die[2]), um(die[3])),
    ]
    for name, direction, use, layer_name, shapes in pins:
        lines += [
            "  PIN %s" % name,
            "    DIRECTION %s ;" % direction,
            "    USE %s ;" % use,
            "    PORT",
            "      LAYER %s ;" % layer_name,
        ]
        lines += ["        " + rect_text(rect) for rect in shapes]
        lines += ["    END", "  END %s" % name]
    lines.append("  OBS")
    for layer_name, rects in obstructions:
        if layer_name in rule_widths:
            lines.append("    LAYER %s DESIGNRULEWIDTH %s ;" % (layer_name, um(rule_widths[layer_name])))
        else:
            lines.append("    LAYER %s ;" % layer_name)
        lines += ["      " + rect_text(rect) for rect in sorted(rects)]
    lines += ["  END", "END %s" % DESIGN, "", "END LIBRARY", ""]
    with open(lef_path, "w") as channel:
        channel.write("\n".join(lines))

    counts = {layer: len(rects) for layer, rects in obstructions if len(rects) > 1}
    print("abstract_lef: %d pins, obstruction rectangles on pin layers %s, written to %s"
          % (len(pins), counts, lef_path))


main()
