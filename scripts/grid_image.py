# klayout -zz -r scripts/grid_image.py -rd lefs="MACRO.lef ..." -rd layout_def=IN.def -rd report=pdn_failed_vias.rpt
#   -rd ir=SIGNOFF/ir -rd run=NAME -rd out=OUT.png [-rd width=PIXELS]
import csv
import os
import re
import sys

import pya

width_px = int(globals().get("width", "1200"))
run_name = globals().get("run", "")

# static drop of the cell pins in mV, darkest last
DROP_CLASSES = [(2.0, 0xF2F2F2), (4.0, 0xFDD49E), (8.0, 0xFC8D59), (None, 0xB30000)]
STACK_COLOR = 0x2166AC
ARRAY_COLOR = 0x1B7837
STRAP_COLOR = 0xA0A0A0


def fail(text):
    print(f"grid_image: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = float(x) / units, float(y) / units
            macros.append((name.replace("\\", ""), (x0, y0, x0 + width, y0 + height)))
    straps = []
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for layer, width, x0, y0, x1, y1 in re.findall(r"(M6|M7) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", section):
        if int(width) < 200:
            continue
        x0, y0 = float(x0), float(y0)
        x1 = x0 if x1 == "*" else float(x1)
        y1 = y0 if y1 == "*" else float(y1)
        half = float(width) / 2
        if layer == "M6":
            straps.append((layer, x0 / units, (y0 - half) / units, x1 / units, (y1 + half) / units))
        else:
            straps.append((layer, (x0 - half) / units, y0 / units, (x1 + half) / units, y1 / units))
    return die, macros, straps


def read_report(path):
    entries = re.findall(r"violation type: (.*) - M2 -> (M\d)\n\s*srcs: net:(\w+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                         open(path).read())
    if not entries:
        fail(f"no failed vias in {path}")
    return [(top, net, *map(float, box)) for kind, top, net, *box in entries]


def read_drops(folder, bin_um, row_um):
    drops = {}
    for net, volts in (("VDD", 0.7), ("VSS", 0.0)):
        path = os.path.join(folder, f"{net}.voltage.csv")
        if not os.path.exists(path):
            fail(f"no {path}")
        for row in csv.DictReader(open(path)):
            if row["Layer"] != "M1":
                continue
            drop = abs(volts - float(row["Voltage"])) * 1000
            key = (int(float(row["X location"]) // bin_um), int(float(row["Y location"]) // row_um))
            drops[key] = max(drops.get(key, 0.0), drop)
    return drops


sizes = read_lef_sizes(lefs.split())
die, macros, straps = read_def(layout_def, sizes)
entries = read_report(report)
bin_um, row_um = 1.0, 0.54
drops = read_drops(ir, bin_um, row_um)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("grid")


def um_box(x0, y0, x1, y1):
    return pya.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))


view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)


def add_layer(region, fill, frame=None, width=0):
    layer = layout.layers() + 1
    top.shapes(layout.layer(layer, 0)).insert(region)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def text_region(text, height, x, y, rotate=False):
    region = pya.TextGenerator.default_generator().text(text, layout.dbu)
    region = region.transformed(pya.ICplxTrans(height / (region.bbox().height() * layout.dbu)))
    if rotate:
        region = region.transformed(pya.ICplxTrans.R90)
    return region.moved(round(x / layout.dbu) - region.bbox().left, round(y / layout.dbu) - region.bbox().bottom)


die_box = um_box(*die)
add_layer(pya.Region(die_box), 0xFFFFFF, 0x404040, 2)

# drop map
classes = [pya.Region() for _ in DROP_CLASSES]
for (column, row), drop in drops.items():
    for index, (limit, _) in enumerate(DROP_CLASSES):
        if limit is None or drop < limit:
            classes[index].insert(um_box(column * bin_um, row * row_um, (column + 1) * bin_um, (row + 1) * row_um))
            break
for region, (_, color) in zip(classes, DROP_CLASSES):
    add_layer(region.merged(), color)

strap_region = pya.Region()
for layer, x0, y0, x1, y1 in straps:
    strap_region.insert(um_box(x0, y0, x1, y1))
add_layer(strap_region, STRAP_COLOR)

macro_region = pya.Region()
for _, box in macros:
    macro_region.insert(um_box(*box))
add_layer(macro_region, 0xFFFFFF, 0x000000, 2)

# failed stacks as squares at the crossing, failed rail arrays as bars along the rail
stack_region = pya.Region()
array_region = pya.Region()
for top_layer, net, x0, y0, x1, y1 in entries:
    y = (y0 + y1) / 2
    if top_layer == "M7":
        x = (x0 + x1) / 2
        stack_region.insert(um_box(x - 0.9, y - 0.9, x + 0.9, y + 0.9))
    else:
        array_region.insert(um_box(x0, y - 0.6, x1, y + 0.6))
add_layer(array_region, ARRAY_COLOR)
add_layer(stack_region, STACK_COLOR)

labels = pya.Region()
for name, (x0, y0, x1, y1) in macros:
    short = re.sub(r"^u_\w+?/u_(\w+)_ram(?:_(\d))?/u_macro$", lambda m: m.group(1) + (" " + m.group(2) if m.group(2) else ""), name)
    text = text_region(short, 2.6, 0, 0, rotate=True)
    labels += text.moved(round((x0 + x1) / 2 / layout.dbu) - text.bbox().center().x,
                         round((y0 + y1) / 2 / layout.dbu) - text.bbox().center().y)

# legend below the die, markers on the first line and drop classes on the second
counts = {"M7": sum(1 for entry in entries if entry[0] == "M7"), "M6": sum(1 for entry in entries if entry[0] == "M6")}
lines = [[(STACK_COLOR, f"{counts['M7']} M2-M7 stacks"), (ARRAY_COLOR, f"{counts['M6']} M2-M6 rail arrays"),
          (STRAP_COLOR, "M6, M7 straps")], []]
low = 0.0
for limit, color in DROP_CLASSES:
    lines[1].append((color, f"{low:g}-{limit:g} mV" if limit else f"{low:g} mV or more"))
    low = limit or low
legend_y = die[1] - 5.0
for keys in lines:
    x = die[0]
    for color, text in keys:
        add_layer(pya.Region(um_box(x, legend_y, x + 2.6, legend_y + 2.6)), color, 0x404040, 1)
        words = text_region(text, 2.2, x + 3.6, legend_y + 0.2)
        labels += words
        x += 3.6 + words.bbox().width() * layout.dbu + 4.0
    legend_y -= 4.4
if run_name:
    labels += text_region(f"run {run_name}: static drop of the cell pins, worse of VDD and VSS", 2.2, die[0], legend_y)
    legend_y -= 2.0
add_layer(labels, 0x000000)

view.select_cell(top.cell_index(), 0)
view.max_hier()
frame = pya.Box(die_box.left - 2000, round((legend_y - 1.0) / layout.dbu), die_box.right + 2000, die_box.top + 2000)
height_px = round(width_px * frame.height() / frame.width())
view.save_image_with_options(out, width_px, height_px, 0, 2, 0, frame.to_dtype(layout.dbu), False)
print(f"grid_image: {len(entries)} failed vias, {len(macros)} macros, {len(drops)} drop bins, wrote {out}")
