# ============================================================================
# floorplan_image.py  Floorplan PNG of a layout DEF, coloured by unit
# ============================================================================
#
# $PYTHON_EXE scripts/floorplan_image.py [DEF [PNG]], or with RFD_DEF and
# RFD_IMAGE set in the environment, and RFD_IMAGE_WIDTH in pixels (default
# 1000). Exits 1 when the DEF or a LEF is missing, a master is unknown, the
# SRAM count is not 14 or a unit other than the aligner has no cell.

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"floorplan_image: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Name, legend text, fill colour and instance-name patterns. Names are
# matched with the DEF escapes removed and either hierarchy separator.
UNITS = [
    ("sbrf",   "register file (u_sbrf)",                  0xd62728, [r"u_sbrf"]),
    ("lane0",  "lane 0 (g_lane[0])",                      0x2ca02c, [r"g_lane\[0\]"]),
    ("lane1",  "lane 1 (g_lane[1])",                      0x17becf, [r"g_lane\[1\]"]),
    ("lane2",  "lane 2 (g_lane[2])",                      0x1f5fd0, [r"g_lane\[2\]"]),
    ("lane3",  "lane 3 (g_lane[3])",                      0x7f7f00, [r"g_lane\[3\]"]),
    ("align",  "aligner (u_align)",                       0xbcbd22, [r"u_align"]),
    ("obuf",   "output registers (u_obuf)",               0xff7f0e, [r"u_obuf"]),
    ("fetch",  "gate, fetch (u_gate u_fetch u_wm u_tbuf)", 0x9467bd,
     [r"u_gate", r"u_fetch", r"u_wm", r"u_tbuf"]),
    ("disp",   "dispatch (u_disp)",                       0x8c564b, [r"u_disp"]),
    ("cfg",    "configuration node (u_cfg*)",             0xe35fbf, [r"u_cfg\w*"]),
]
SPARES = ("spares", "spare-cell groups (spare_*)", 0x000000)
OTHER = ("other", "clock tree, repair, glue, reset", 0x8e8e8e)
FILLER = ("filler", "tap, fill, decap", 0xdadada)

# The aligner is wiring and a read select. Synthesis dissolves its boundary,
# and the select lands among the u_obuf cells, so an empty aligner is
# reported in the legend rather than failed.
OPTIONAL = {"align"}

# Release 1.x has three lanes, so lane 3 is drawn and listed only where the
# layout has one.
PRESENT_ONLY = {"lane3"}

MACRO_COUNT = 14
MACRO_FILL  = 0xffffff
MACRO_FRAME = 0x202020
TEXT_COLOUR = 0x101010

patterns = [(name, re.compile(r"(?:%s)[./]" % "|".join(alternatives)))
            for name, _, _, alternatives in UNITS]


def unit_of(instance):
    plain = instance.replace("\\", "")
    if plain.startswith("spare_"):
        return SPARES[0]
    for name, pattern in patterns:
        if pattern.match(plain):
            return name
    return OTHER[0]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

arguments = sys.argv[1:]
def_path   = arguments[0] if len(arguments) > 0 else os.environ.get("RFD_DEF")
image_path = arguments[1] if len(arguments) > 1 else os.environ.get("RFD_IMAGE")
width      = int(os.environ.get("RFD_IMAGE_WIDTH", "1000"))
if not def_path or not image_path:
    fail("give the DEF and the PNG as arguments or as RFD_DEF and RFD_IMAGE")
if not os.path.isfile(def_path):
    fail(f"no DEF at {def_path}")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lef_files += ["fakeregfile_64x64.lef", "fakeregfile_128x64.lef"]

# ----------------------------------------------------------------------------
# LEF masters
# ----------------------------------------------------------------------------

masters = {}
for lef in lef_files:
    path = os.path.join(lef_dir, lef)
    if not os.path.isfile(path):
        fail(f"no LEF at {path}")
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = [0.0, 0.0, ""]
            elif words[0] == "CLASS" and name:
                masters[name][2] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and name:
                masters[name][0:2] = float(words[1]), float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None

# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------

units_per_micron = None
die = None
components = []
with open(def_path) as handle:
    section, entry = None, ""
    for line in handle:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = [int(v) for v in re.findall(r"-?\d+", text)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif text.startswith("COMPONENTS"):
                section = "components"
            continue
        if text.startswith("END COMPONENTS"):
            break
        entry += " " + text
        if not text.endswith(";"):
            continue
        words = entry.split()
        entry = ""
        if words[0] != "-":
            continue
        match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                          " ".join(words))
        if not match:
            fail(f"component {words[1]} is not placed")
        components.append((words[1], words[2], int(match.group(1)), int(match.group(2)),
                           match.group(3)))

if units_per_micron is None or die is None:
    fail(f"{def_path} has no UNITS or DIEAREA line")
if not components:
    fail(f"{def_path} has no placed component")

# ----------------------------------------------------------------------------
# Shapes by unit
# ----------------------------------------------------------------------------

boxes = {name: [] for name, *_ in UNITS}
boxes[SPARES[0]] = []
boxes[OTHER[0]] = []
boxes[FILLER[0]] = []
macros = []
for instance, master, x, y, orient in components:
    if master not in masters:
        fail(f"master {master} of {instance} is in no LEF")
    size_x, size_y, master_class = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = db.Box(x, y, x + round(size_x * units_per_micron), y + round(size_y * units_per_micron))
    if master_class == "BLOCK":
        macros.append((instance.replace("\\", ""), box))
    elif master_class in ("CORE SPACER", "CORE WELLTAP"):
        boxes[FILLER[0]].append(box)
    else:
        boxes[unit_of(instance)].append(box)

print(f"floorplan_image: {len(components)} components in {def_path}")
for name, legend, _, _ in UNITS:
    print(f"  {legend:42s} {len(boxes[name]):7d}")
for name, legend, _ in (SPARES, OTHER, FILLER):
    print(f"  {legend:42s} {len(boxes[name]):7d}")
print(f"  {'SRAM macros':42s} {len(macros):7d}")

missing = [legend for name, legend, _, _ in UNITS
           if not boxes[name] and name not in OPTIONAL | PRESENT_ONLY]
if missing:
    fail("no cell of " + ", ".join(missing))
if len(macros) != MACRO_COUNT:
    fail(f"{len(macros)} SRAM macros, {MACRO_COUNT} expected")

# ----------------------------------------------------------------------------
# Picture geometry
# ----------------------------------------------------------------------------

# Sizes are set in pixels and turned into layout units by scale. The legend
# is in KLayout's bitmap font (8 px a character), which cannot be turned, so
# the macro labels use its vector font instead.
margin        = 12
char_width    = 8
row_height    = 18
label_height  = 10
label_advance = 0.9
die_width     = die[2] - die[0]
scale         = die_width / (width - 2 * margin)


def pixel(count):
    return round(count * scale)


layout = db.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("recifo_rfd")
layer_index = {}
for number, name in enumerate([FILLER[0], OTHER[0]] + [name for name, *_ in UNITS] + [SPARES[0]] +
                              ["macro", "die", "swatch", "text"]):
    layer_index[name] = layout.layer(number + 1, 0)
text_shapes = top.shapes(layer_index["text"])

for name, shapes in boxes.items():
    for box in shapes:
        top.shapes(layer_index[name]).insert(box)
top.shapes(layer_index["die"]).insert(db.Box(*die))

# Macros and labels
for name, box in macros:
    top.shapes(layer_index["macro"]).insert(box)
    label = re.sub(r"\.u_ram\.u_macro$", "", name)
    size = min(pixel(label_height), round((box.height() - pixel(8)) / len(label) / label_advance))
    text = db.Text(label, db.Trans(db.Trans.R90, box.center().x, box.center().y), size, 2)
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    text_shapes.insert(text)

# Title
title = f"recifo_rfd  {die_width / units_per_micron:.1f} x " \
        f"{(die[3] - die[1]) / units_per_micron:.1f} um  {os.path.basename(def_path)}"
text = db.Text(title, db.Trans(die[0], die[3] + pixel(5)))
text.valign = db.VAlign.VAlignBottom
text_shapes.insert(text)

# Legend under the die, in as many columns as fit
entries = [(name, legend, len(boxes[name])) for name, legend, _, _ in UNITS
           if boxes[name] or name not in PRESENT_ONLY]
entries += [(name, legend, len(boxes[name])) for name, legend, _ in (SPARES, OTHER, FILLER)]
entries.append(("macro", "SRAM macro", len(macros)))
entries = [(name, f"{legend}  {count:,}" if count else f"{legend}  none")
           for name, legend, count in entries]
for columns in range(4, 0, -1):
    rows = -(-len(entries) // columns)
    spans = [max(len(legend) for _, legend in entries[start:start + rows]) * char_width + 48
             for start in range(0, len(entries), rows)]
    if sum(spans) <= width - 2 * margin:
        break

legend_top = die[1] - pixel(12)
x = die[0]
for column, span in enumerate(spans):
    for row, (name, legend) in enumerate(entries[column * rows:(column + 1) * rows]):
        y = legend_top - row * pixel(row_height)
        swatch = db.Box(x, y - pixel(12), x + pixel(12), y)
        top.shapes(layer_index[name]).insert(swatch)
        top.shapes(layer_index["swatch"]).insert(swatch)
        text = db.Text(legend, db.Trans(x + pixel(18), y - pixel(6)))
        text.valign = db.VAlign.VAlignCenter
        text_shapes.insert(text)
    x += pixel(span)

bottom = legend_top - rows * pixel(row_height)
target = db.Box(die[0] - pixel(margin), bottom, die[2] + pixel(margin), die[3] + pixel(22))
height = round(target.height() / scale)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_layer(name, fill, frame, frame_width=1, hollow=False):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index[name]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)


for name, _, colour in (FILLER, OTHER):
    add_layer(name, colour, colour, 0)
for name, _, colour, _ in UNITS:
    add_layer(name, colour, colour, 0)
add_layer(SPARES[0], SPARES[2], SPARES[2], 0)
add_layer("macro", MACRO_FILL, MACRO_FRAME, 2)
add_layer("die", 0, MACRO_FRAME, 1, hollow=True)
add_layer("swatch", 0, MACRO_FRAME, 1, hollow=True)

# Text is drawn in the text-color setting. The layer's frame colour only
# marks each text origin with a dot, so it is set to the background.
add_layer("text", 0xffffff, 0xffffff, 0)

os.makedirs(os.path.dirname(os.path.abspath(image_path)), exist_ok=True)
if os.path.exists(image_path):
    os.remove(image_path)
view.save_image_with_options(image_path, width, height, 0, 1, 0,
                             target.to_dtype(layout.dbu), False)
if not os.path.isfile(image_path):
    fail(f"no picture written to {image_path}")
print(f"floorplan_image: {image_path}, {width} x {height} px, "
      f"{os.path.getsize(image_path) // 1024} KB")
