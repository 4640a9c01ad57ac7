# klayout -zz -r scripts/layout_image.py -rd lefs="A.lef B.lef" -rd layout_def=IN.def -rd out=OUT.png [-rd width=PIXELS]
import re
import sys

import pya

# macro functions by instance name
MACROS = [
    (r"u_static_ram_(\d)", "static {}"),
    (r"u_hot_ram_(\d)", "hot {}"),
    (r"u_tag_ram", "tags"),
    (r"u_bitmap_ram", "bitmap"),
    (r"u_parked_ram", "parked"),
]

# unit regions by instance-name prefix; the first match wins, so the age matrix comes before its window
UNITS = [
    ("age matrix", ("u_sched_window/u_age_matrix/",), 0xB2182B),
    ("window", ("u_sched_window/",), 0xF4A582),
    ("line state", ("u_line_state/",), 0xC2A5CF),
    ("context pipe", ("u_context_pipe/",), 0x4393C3),
    ("tag logic", ("u_context_tags/",), 0x92C5DE),
    ("miss handler", ("u_miss_handler/",), 0x1B7837),
    ("doorbell, bitmap", ("u_doorbell_intake/", "u_ready_bitmap/"), 0xE08214),
    ("go-back-N", ("u_go_back_n/",), 0x762A83),
    ("descriptor out", ("u_descriptor_out/",), 0x01665E),
    ("AHB, bridge", ("u_ahb_regs/", "u_register_bridge/"), 0x8C510A),
]
OTHER_COLOR = 0xD9D9D9
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_\d+_\d+$")
SPARE_COLOR = 0xE7298A

width_px = int(globals().get("width", "960"))


# klayout exits 0 on a SystemExit with a message, so the status is given as a number
def fail(text):
    print(f"layout_image: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = [float(words[1]), float(words[3]), False]
            elif name and len(words) >= 2 and words[0] == "CLASS" and name in sizes:
                sizes[name][2] = words[1] == "BLOCK"
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    pins = {}
    section = None
    statement = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("PINS "):
            section = "pins"
        elif line.startswith("END "):
            section = None
        elif section:
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            head = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            if not head or not place:
                continue
            x, y = float(place.group(1)) / units, float(place.group(2)) / units
            if section == "components":
                components.append((head.group(1).replace("\\", ""), head.group(2), x, y, place.group(3)))
            else:
                pins[head.group(1)] = (x, y)
    if die is None:
        fail(f"no DIEAREA in {path}")
    return die, components, pins


sizes = read_lef_sizes(lefs.split())
die, components, pins = read_def(layout_def)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("image")


def um_box(x0, y0, x1, y1):
    return pya.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))


# cells by unit, macros by function
unit_regions = {name: pya.Region() for name, _, _ in UNITS}
unit_bins = {name: {} for name, _, _ in UNITS}
bin_size = round(6.0 / layout.dbu)
other_region = pya.Region()
spare_region = pya.Region()
macros = []
for name, master, x, y, orient in components:
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height, block = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = um_box(x, y, x + width, y + height)
    if block:
        label = None
        for pattern, text in MACROS:
            match = re.search(pattern, name)
            if match:
                label = text.format(*match.groups())
                break
        if label is None:
            fail(f"macro {name} has no function")
        macros.append((label, box))
        continue
    if PHYSICAL.match(master):
        continue
    if SPARE.match(name):
        spare_region.insert(box)
        continue
    for unit, prefixes, _ in UNITS:
        if name.startswith(prefixes):
            unit_regions[unit].insert(box)
            key = (box.center().x // bin_size, box.center().y // bin_size)
            unit_bins[unit][key] = unit_bins[unit].get(key, 0) + box.area()
            break
    else:
        other_region.insert(box)
if len(macros) != 8:
    fail(f"{len(macros)} macros found, 8 expected")

# each layer in its own color; later layers are drawn on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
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


def text_region(text, height, rotate=False):
    generator = pya.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu)
    region = region.transformed(pya.ICplxTrans(height / (region.bbox().height() * layout.dbu)))
    if rotate:
        region = region.transformed(pya.ICplxTrans.R90)
    return region.moved(-region.bbox().center().x, -region.bbox().center().y)


die_box = um_box(*die)
add_layer(pya.Region(die_box), 0xFAFAFA, 0x404040, 2)
add_layer(other_region, OTHER_COLOR)
for unit, _, color in reversed(UNITS):
    add_layer(unit_regions[unit], color)
# spare cells are one row high, so they are drawn 0.4 um larger all round to show at the image's scale
spare_marks = spare_region.sized(round(0.4 / layout.dbu)).merged()
if not spare_marks.is_empty():
    add_layer(spare_marks, SPARE_COLOR, 0x000000, 1)

macro_region = pya.Region()
for _, box in macros:
    macro_region.insert(box)
add_layer(macro_region, 0xFFFFFF, 0x000000, 3)

# clock entry
text_height = 4.6
clock = pins.get("clk_core")
if clock is None:
    fail("no clk_core pin")
cx, cy = round(clock[0] / layout.dbu), round(clock[1] / layout.dbu)
size = round(5.0 / layout.dbu)
marker = pya.Region(pya.Polygon([pya.Point(cx, cy), pya.Point(cx + 2 * size, cy + size // 2),
                                  pya.Point(cx + size // 2, cy + 2 * size)]))
clock_text = text_region("clk_core", text_height)
clock_text = clock_text.moved(cx + 2 * size + clock_text.bbox().width() // 2 + round(1.0 / layout.dbu),
                              cy + size + round(0.5 / layout.dbu))
clock_ground = pya.Region(clock_text.bbox().enlarged(round(0.8 / layout.dbu), round(0.8 / layout.dbu)))

# unit labels on a ground of the unit's color, placed clear of the macros and of each other
labels = pya.Region()
light_labels = pya.Region()
unit_grounds = []
taken = macro_region + clock_ground + spare_marks
for label, box in macros:
    text = text_region(label, text_height, rotate=True).moved(box.center().x, box.center().y)
    labels += text

OFFSETS = sorted(((dx, dy) for dx in range(-60, 61) for dy in range(-40, 41)), key=lambda d: d[0] ** 2 + d[1] ** 2)
for unit, _, color in UNITS:
    if unit_regions[unit].is_empty():
        fail(f"no cells of {unit}")
    # start from the 18 um square that holds most of the unit's cell area
    bins = unit_bins[unit]
    smooth = {(column, row): sum(bins.get((column + i, row + j), 0) for i in (-1, 0, 1) for j in (-1, 0, 1))
              for column, row in bins}
    column, row = max(smooth, key=smooth.get)
    cx, cy = (column + 0.5) * bin_size, (row + 0.5) * bin_size
    text = text_region(unit, text_height)
    pad = round(0.8 / layout.dbu)
    gap = round(1.2 / layout.dbu)
    # nearest free place on a 1.5 um grid around that square
    best = None
    step = round(1.5 / layout.dbu)
    for dx, dy in OFFSETS:
        x = round(cx) + dx * step
        y = round(cy) + dy * step
        ground = text.bbox().moved(x, y).enlarged(pad, pad)
        if not die_box.contains(ground.p1) or not die_box.contains(ground.p2):
            continue
        if (taken & pya.Region(ground.enlarged(gap, gap))).is_empty():
            best = (x, y, ground)
            break
    if best is None:
        fail(f"no room for the label of {unit}")
    x, y, ground = best
    taken.insert(ground)
    unit_grounds.append((ground, color))
    red, green, blue = color >> 16, (color >> 8) & 0xFF, color & 0xFF
    if 0.299 * red + 0.587 * green + 0.114 * blue < 120:
        light_labels += text.moved(x, y)
    else:
        labels += text.moved(x, y)

for ground, color in unit_grounds:
    add_layer(pya.Region(ground), color, 0x000000, 1)
add_layer(clock_ground, 0xFFFFFF, 0x606060, 1)
add_layer(labels, 0x000000)
add_layer(light_labels, 0xFFFFFF)
add_layer(marker, 0xE00000, 0x000000, 1)
add_layer(clock_text, 0xE00000)

view.select_cell(top.cell_index(), 0)
view.max_hier()
margin = round(2.0 / layout.dbu)
frame = die_box.enlarged(margin, margin)
height_px = round(width_px * frame.height() / frame.width())
view.save_image_with_options(out, width_px, height_px, 0, 2, 0, frame.to_dtype(layout.dbu), False)
spares = f", {spare_region.count()} spares" if not spare_region.is_empty() else ""
print(f"layout_image: {len(components)} components, {len(macros)} macros{spares}, wrote {out}")
