# klayout -zz -r scripts/eco_image.py -rd lefs="A.lef B.lef" -rd layout_def=ECO.def -rd start_def=START.def
#   -rd patch=patch.json -rd removed=REMOVED.txt -rd prefix=eco_rev2_ -rd out=OUT.png [-rd width=PIXELS]
# klayout -zz -r scripts/eco_image.py -rd lefs="A.lef B.lef" -rd layout_def=ECO.def -rd start_def=START.def
#   -rd used=USED_SPARES.tsv -rd changed=CHANGED_NETS -rd out=OUT.png [-rd width=PIXELS] [-rd earlier=USED_SPARES.tsv]
import json
import os
import re
import sys

import pya

MACROS = [
    (r"u_static_ram_(\d)", "static {}"),
    (r"u_hot_ram_(\d)", "hot {}"),
    (r"u_tag_ram", "tags"),
    (r"u_bitmap_ram", "bitmap"),
    (r"u_parked_ram", "parked"),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_\d+_\d+$")

CELL_COLOR = 0xD4D4D4
ADDED_COLOR = 0xD7191C
REMOVED_COLOR = 0x2C7BB6
WIRE_COLOR = 0x74C476
SPARE_COLOR = 0x9ECAE1
CHANGED_COLOR = 0x238B45


# klayout exits 0 on a SystemExit with a message, so the status is given as a number
def fail(text):
    print(f"eco_image: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no -rd {name} given")
    return value


lef_paths = argument("lefs").split()
layout_def = argument("layout_def")
start_def = argument("start_def")
out = argument("out")
width_px = int(argument("width", "1000"))

# a metal-only change gives its used spares and changed nets in place of a patch
metal_only = "used" in globals()
if metal_only:
    used_path = argument("used")
    changed_path = argument("changed")
    change_inputs = [used_path, changed_path]
    # spares that an earlier metal-only change took, drawn as the block's cells
    earlier_path = argument("earlier", "")
    if earlier_path:
        change_inputs.append(earlier_path)
else:
    patch_path = argument("patch")
    removed_path = argument("removed")
    prefix = argument("prefix")
    change_inputs = [patch_path, removed_path]

for path in lef_paths + [layout_def, start_def] + change_inputs:
    if not os.path.isfile(path):
        fail(f"missing file {path}")
if not metal_only and not prefix:
    fail("empty prefix")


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


def plain(name):
    return name.replace("\\", "")


# nets are read only when cells or net names are given, and only those that reach one of the cells or are named
def read_def(path, wanted_cells=None, wanted_nets=None):
    units = 1000.0
    die = None
    components = []
    nets = {}
    section = None
    statement = []
    for line in open(path):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS ") and (wanted_cells is not None or wanted_nets is not None):
                section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        if section == "components":
            head = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            if head and place:
                components.append((plain(head.group(1)), head.group(2), float(place.group(1)) / units,
                                   float(place.group(2)) / units, place.group(3)))
        else:
            net = read_net(text, wanted_cells, wanted_nets, units)
            if net:
                nets[net[0]] = net[1]
    if die is None:
        fail(f"no DIEAREA in {path}")
    return die, components, nets


def read_net(text, wanted_cells, wanted_nets, units):
    words = text.split()
    name = plain(words[1])
    index = 2
    touches = wanted_nets is not None and name in wanted_nets
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        if wanted_cells is not None and words[index + 1] != "PIN" and plain(words[index + 1]) in wanted_cells:
            touches = True
        index = close + 1
    if not touches:
        return None

    # centre lines of the routed segments in microns; patches and vias are left out
    segments = []
    wiring = False
    last = None
    while index < len(words):
        word = words[index]
        if word == "+":
            wiring = words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            last = None
            index += 3 if wiring else 2
            continue
        if word == "NEW" and wiring:
            last = None
            index += 2
            continue
        if word == "(" and wiring:
            close = words.index(")", index)
            previous = words[index - 1]
            if previous in ("RECT", "VIRTUAL"):
                if previous == "VIRTUAL":
                    last = (float(words[index + 1]), float(words[index + 2]))
                index = close + 1
                continue
            x = last[0] if words[index + 1] == "*" else float(words[index + 1])
            y = last[1] if words[index + 2] == "*" else float(words[index + 2])
            if last is not None and (x, y) != last:
                segments.append((last[0] / units, last[1] / units, x / units, y / units))
            last = (x, y)
            index = close + 1
            continue
        index += 1
    return name, segments


def read_used_spares(path):
    lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    if not lines or lines[0][:2] != ["instance", "master"]:
        fail(f"{path} does not begin with the columns instance and master")
    used = {}
    for number, words in enumerate(lines[1:], 2):
        if len(words) != len(lines[0]):
            fail(f"{path} line {number}: {len(words)} columns, {len(lines[0])} expected")
        used[plain(words[0])] = words[1]
    if not used:
        fail(f"no used spares in {path}")
    return used


sizes = read_lef_sizes(lef_paths)
die, components, _ = read_def(layout_def)
_, start_components, _ = read_def(start_def)
start_by_name = {component[0]: component for component in start_components}

if metal_only:
    used_spares = read_used_spares(used_path)
    changed_names = {plain(line.strip()) for line in open(changed_path) if line.strip()}
    if not changed_names:
        fail(f"no nets in {changed_path}")

    # every cell must stand where it stood at the start, so the picture shows a change in metal only
    if len(components) != len(start_components):
        fail(f"{len(components)} cells in {layout_def}, {len(start_components)} in {start_def}")
    for component in components:
        if start_by_name.get(component[0]) != component:
            fail(f"cell {component[0]} differs between {start_def} and {layout_def}")

    masters = {name: master for name, master, _, _, _ in components}
    for name, master in used_spares.items():
        if not SPARE.match(name) or masters.get(name) != master:
            fail(f"used spare {name} ({master}) is not a spare of that master in {layout_def}")
    spare_names = {name for name in masters if SPARE.match(name)}
    added_names = set(used_spares)
    earlier_names = set(read_used_spares(earlier_path)) if earlier_path else set()
    if earlier_names & added_names:
        fail(f"spare {sorted(earlier_names & added_names)[0]} is used twice")
    removed_names = []

    _, _, nets = read_def(layout_def, wanted_nets=changed_names)
    missing_nets = changed_names - set(nets)
    if missing_nets:
        fail(f"changed net {sorted(missing_nets)[0]} not in {layout_def} ({len(missing_nets)} missing)")
else:
    with open(patch_path) as stream:
        patch = json.load(stream)
    new_registers = {register["name"] for register in patch.get("registers", [])}
    removed_names = [line.strip() for line in open(removed_path) if line.strip()]

    added_names = {name for name, _, _, _, _ in components if name.startswith(prefix) or name in new_registers}
    if not added_names:
        fail(f"no added cells in {layout_def} (prefix {prefix}, {len(new_registers)} new registers)")
    missing_registers = new_registers - {name for name, _, _, _, _ in components}
    if missing_registers:
        fail(f"new register {sorted(missing_registers)[0]} not in {layout_def} ({len(missing_registers)} missing)")
    _, _, nets = read_def(layout_def, added_names)

    for name in removed_names:
        if name not in start_by_name:
            fail(f"removed cell {name} not in {start_def}")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("image")


def um_box(x0, y0, x1, y1):
    return pya.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))


def um_point(x, y):
    return pya.Point(round(x / layout.dbu), round(y / layout.dbu))


def placed_box(master, x, y, orient):
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height, block = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return um_box(x, y, x + width, y + height), block


# cells, the added or used ones apart, unused spares and macros by function
cell_region = pya.Region()
added_region = pya.Region()
spare_region = pya.Region()
macros = []
for name, master, x, y, orient in components:
    box, block = placed_box(master, x, y, orient)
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
    elif name in added_names:
        added_region.insert(box)
    elif metal_only and name in spare_names and name not in earlier_names:
        spare_region.insert(box)
    elif not PHYSICAL.match(master):
        cell_region.insert(box)
if len(macros) != 8:
    fail(f"{len(macros)} macros found, 8 expected")

removed_region = pya.Region()
for name in removed_names:
    _, master, x, y, orient = start_by_name[name]
    removed_region.insert(placed_box(master, x, y, orient)[0])

wires = pya.Edges()
wire_length = 0.0
routed_nets = 0
new_nets = 0
for name, segments in nets.items():
    if segments:
        routed_nets += 1
        new_nets += not metal_only and name.startswith(prefix)
    for x0, y0, x1, y1 in segments:
        wires.insert(pya.Edge(um_point(x0, y0), um_point(x1, y1)))
        wire_length += abs(x1 - x0) + abs(y1 - y0)

# each layer in its own color; later layers are drawn on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)


def add_layer(shapes, fill, frame=None, width=0):
    layer = layout.layers() + 1
    top.shapes(layout.layer(layer, 0)).insert(shapes)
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
macro_region = pya.Region()
labels = pya.Region()
text_height = 4.6
for label, box in macros:
    macro_region.insert(box)
    labels += text_region(label, text_height, rotate=True).moved(box.center().x, box.center().y)

add_layer(pya.Region(die_box), 0xFAFAFA, 0x404040, 2)
add_layer(cell_region, CELL_COLOR)
# spares are single small gates, so they are drawn larger than they are to be seen at this scale
if metal_only:
    add_layer(spare_region.sized(round(0.3 / layout.dbu)), SPARE_COLOR)
add_layer(macro_region, 0xFFFFFF, 0x000000, 3)
if metal_only:
    add_layer(added_region.sized(round(0.8 / layout.dbu)), ADDED_COLOR, ADDED_COLOR, 1)
    add_layer(wires, CHANGED_COLOR, CHANGED_COLOR, 1)
else:
    add_layer(wires, WIRE_COLOR, WIRE_COLOR, 1)
    add_layer(removed_region.sized(round(0.25 / layout.dbu)), REMOVED_COLOR, REMOVED_COLOR, 1)
    add_layer(added_region, ADDED_COLOR, ADDED_COLOR, 1)
add_layer(labels, 0x000000)

# legend rows below the die: swatches with counts, then the die size and a scale bar
legend_height = 3.6
gap = round(2.0 / layout.dbu)
swatch = round(legend_height / layout.dbu)
legend_text = pya.Region()
if metal_only:
    entries = [
        (ADDED_COLOR, f"used spares {len(added_names)}, no cell added or moved"),
        (SPARE_COLOR, f"unused spares {len(spare_names) - len(added_names) - len(earlier_names)}"
                      + (f" ({len(earlier_names)} taken earlier)" if earlier_names else "")),
        (CHANGED_COLOR, f"changed nets {len(nets)} ({routed_nets} routed), {wire_length / 1000:.1f} mm"),
    ]
else:
    entries = [
        (ADDED_COLOR, f"added cells {len(added_names)}"),
        (REMOVED_COLOR, f"removed cells {len(removed_names)}"),
        (WIRE_COLOR, f"nets of added cells {routed_nets} ({new_nets} new), {wire_length / 1000:.1f} mm"),
    ]
swatches = {color: pya.Region() for color, _ in entries}
swatches[0x000000] = pya.Region()
row_height = swatch + gap
x = die_box.left
y = die_box.bottom - gap - swatch // 2
for color, text in entries:
    words = text_region(text, legend_height)
    if x + swatch + gap + words.bbox().width() > die_box.right:
        x = die_box.left
        y -= row_height
    swatches[color].insert(pya.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    legend_text += words.moved(x + swatch + gap // 2 + words.bbox().width() // 2, y)
    x += swatch + gap // 2 + words.bbox().width() + 2 * gap

y -= row_height
scale = 20.0
bar = um_box(0, 0, scale, 0.8).moved(die_box.left, y - round(0.4 / layout.dbu))
swatches[0x000000].insert(bar)
for tick_x in (bar.left, bar.right):
    swatches[0x000000].insert(pya.Box(tick_x, y - swatch // 3, tick_x + bar.height(), y + swatch // 3))
words = text_region(f"{scale:.0f} um    die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um", legend_height)
legend_text += words.moved(bar.right + gap + words.bbox().width() // 2, y)
legend_bottom = y - swatch // 2 - gap

for color, region in swatches.items():
    add_layer(region, color)
add_layer(legend_text, 0x000000)

view.select_cell(top.cell_index(), 0)
view.max_hier()
margin = round(2.0 / layout.dbu)
frame = pya.Box(die_box.left - margin, legend_bottom, die_box.right + margin, die_box.top + margin)
height_px = round(width_px * frame.height() / frame.width())
view.save_image_with_options(out, width_px, height_px, 0, 2, 0, frame.to_dtype(layout.dbu), False)
if metal_only:
    print(f"eco_image: {len(added_names)} used spares of {len(spare_names)}, no cell added or moved, {len(nets)} nets "
          f"({routed_nets} routed, {wire_length / 1000:.1f} mm), wrote {out}")
else:
    print(f"eco_image: {len(added_names)} added, {len(removed_names)} removed, {routed_nets} nets "
          f"({wire_length / 1000:.1f} mm), wrote {out}")
