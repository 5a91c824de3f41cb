# ============================================================================
# eco_image.py  PNG of a metal fix's spares and new wires
# ============================================================================
#
# $PYTHON_EXE scripts/eco_image.py with RFD_DEF (the fixed layout),
# RFD_SPARES (the ECO stage's list of used spares), RFD_NETS (its list of
# touched nets) and RFD_IMAGE set, and RFD_IMAGE_WIDTH in pixels (default
# 1000). Exits 1 when an input is missing, a listed spare or net is not in
# the DEF, or a new net has no wire.

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"eco_image: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("RFD_DEF", "RFD_SPARES", "RFD_NETS", "RFD_IMAGE", "FLOW_HOME"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
def_path = os.environ["RFD_DEF"]
image_path = os.environ["RFD_IMAGE"]
width = int(os.environ.get("RFD_IMAGE_WIDTH", "1000"))
for path in (def_path, os.environ["RFD_SPARES"], os.environ["RFD_NETS"]):
    if not os.path.isfile(path):
        fail(f"no file at {path}")

with open(os.environ["RFD_SPARES"]) as handle:
    used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
with open(os.environ["RFD_NETS"]) as handle:
    touched = {line.strip() for line in handle if line.strip()}

# Tie and clock nets are long and drawn thin. The fix's own nets are drawn
# thick, and the existing nets that it joins at medium width.
new_nets = {name for name in touched if name.startswith("eco_")}
thin_nets = {name for name in touched if re.match(r"spare_\d+_(lo|hi)$", name) or name.startswith("clknet")}

# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for lef in [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
           ["fakeregfile_64x64.lef", "fakeregfile_128x64.lef"]:
    path = os.path.join(lef_dir, lef)
    if not os.path.isfile(path):
        fail(f"no LEF at {path}")
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "MACRO":
                name = words[1]
            elif words and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))

# ----------------------------------------------------------------------------
# DEF components and routes
# ----------------------------------------------------------------------------

units = None
components = []
routes = {}
with open(def_path) as handle:
    section, entry, net = None, "", None
    for line in handle:
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif text.startswith("COMPONENTS"):
            section = "components"
            continue
        elif text.startswith("NETS"):
            section = "nets"
            continue
        elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            entry += " " + text
            if not text.endswith(";"):
                continue
            words, entry = entry.split(), ""
            match = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(words))
            if words and words[0] == "-" and match:
                components.append((words[1].replace("\\", ""), words[2], int(match.group(1)),
                                   int(match.group(2)), match.group(3)))
        elif section == "nets":
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
            if net in touched:
                match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)", text)
                if match:
                    points, last = [], None
                    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", match.group(2)):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        last = (x, y)
                        points.append(db.Point(x, y))
                    if len(points) > 1:
                        routes.setdefault(net, []).append((match.group(1), points))
            if text.endswith(";"):
                net = None

if units is None:
    fail(f"{def_path} has no UNITS line")
names = {instance for instance, *_ in components}
missing = sorted(used - names)
if missing:
    fail("spares not in the DEF: " + " ".join(missing))
unrouted = sorted(new_nets - set(routes))
if unrouted:
    fail("new nets without a wire: " + " ".join(unrouted))

# ----------------------------------------------------------------------------
# Region and shapes
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("fix")
layers = {name: layout.layer(number + 1, 0)
          for number, name in enumerate(["cell", "spare", "used", "joined", "new", "thin", "frame", "text"])}

boxes = []
groups = {}
for instance, master, x, y, orient in components:
    size_x, size_y = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = db.Box(x, y, x + round(size_x * units), y + round(size_y * units))
    if instance in used:
        top.shapes(layers["used"]).insert(box)
        boxes.append(box)
        group = re.match(r"spare_(\d+)_", instance).group(1)
        groups[group] = groups.get(group, db.Box()) + box
    elif instance.startswith("spare_"):
        top.shapes(layers["spare"]).insert(box)
    else:
        top.shapes(layers["cell"]).insert(box)

for net, segments in routes.items():
    if net in new_nets:
        layer, path_width = "new", round(0.12 * units)
    elif net in thin_nets:
        layer, path_width = "thin", round(0.04 * units)
    else:
        layer, path_width = "joined", round(0.08 * units)
    for _, points in segments:
        shape = db.Path(points, path_width)
        top.shapes(layers[layer]).insert(shape)
        boxes.append(shape.bbox())

# The region holds every used spare and every wire of the fix's own nets.
region = db.Box()
for box in boxes:
    region += box
region = region.enlarged(round(6 * units), round(6 * units))
scale = region.width() / width
height = round(region.height() / scale)
top.shapes(layers["frame"]).insert(region)
for group, box in sorted(groups.items()):
    label = db.Text(f"group {group}", db.Trans(box.right + round(scale * 6), box.center().y))
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(label)
title = db.Text(f"metal fix in {os.path.basename(def_path)}: {len(used)} spares (red), "
                f"{len(new_nets)} new nets (blue), joined nets (green)",
                db.Trans(region.left + round(scale * 8), region.top - round(scale * 8)))
title.valign = db.VAlign.VAlignTop
top.shapes(layers["text"]).insert(title)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#101010")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_layer(name, fill, frame, hollow=False):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


add_layer("cell", 0xe4e4e4, 0xc8c8c8)
add_layer("spare", 0xf2b8b8, 0xd08080)
add_layer("used", 0xd62728, 0x801010)
add_layer("thin", 0x9a9a9a, 0x9a9a9a)
add_layer("joined", 0x2ca02c, 0x2ca02c)
add_layer("new", 0x1f5fd0, 0x1f5fd0)
add_layer("frame", 0, 0x202020, hollow=True)
add_layer("text", 0xffffff, 0xffffff)

os.makedirs(os.path.dirname(os.path.abspath(image_path)), exist_ok=True)
if os.path.exists(image_path):
    os.remove(image_path)
view.save_image_with_options(image_path, width, height, 0, 1, 0, region.to_dtype(layout.dbu), False)
if not os.path.isfile(image_path):
    fail(f"no picture written to {image_path}")
print(f"eco_image: {image_path}, {width} x {height} px, region {region.to_dtype(layout.dbu)} um, "
      f"{len(used)} spares, {len(routes)} of {len(touched)} touched nets drawn")
