#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="layout_def", required=True)
parser.add_argument("--supply-layers", default="M8 M9")
parser.add_argument("--obstruction-layers", default="M1 M2 M3 M4 M5 M6 M7")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"view_lef: FAIL {text}")


def side(box, width, height):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    if x < 0.5:
        return "west"
    if x > width - 0.5:
        return "east"
    if y < 0.5:
        return "south"
    if y > height - 0.5:
        return "north"
    return "inside"


# placed pins of the layout
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError("no PINS section")
    pins = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise ValueError(f"pin {name} is not placed")
        if place.group(3) != "N":
            raise ValueError(f"pin {name} has orientation {place.group(3)}, which this check does not turn")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            box = tuple(round((origin + int(value)) / units, 3)
                        for origin, value in zip((origin_x, origin_y, origin_x, origin_y), (x0, y0, x1, y1)))
            shapes.append((layer, box))
        pins[name] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return die, pins


# the abstract's macro
def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise ValueError("no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    obstruction_layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))), pins, obstruction_layers


try:
    die, placed = read_def(args.layout_def)
    size, abstract, obstruction_layers = read_lef(args.lef)
except (OSError, ValueError, AttributeError) as error:
    print(f"view_lef: FAIL cannot read the views: {error}")
    sys.exit(1)

width, height = die[2] - die[0], die[3] - die[1]
if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
    fail(f"abstract is {size[0]} by {size[1]} um, the die {width} by {height}")

# signal pins: names, directions, sides, layers and shapes
signal_placed = {name for name, pin in placed.items() if pin["use"] not in ("POWER", "GROUND")}
signal_abstract = {name for name, pin in abstract.items() if pin["use"] not in ("POWER", "GROUND")}
for name in sorted(signal_placed - signal_abstract):
    fail(f"pin {name} is placed but missing from the abstract")
for name in sorted(signal_abstract - signal_placed):
    fail(f"pin {name} is in the abstract but not placed")
sides = {}
for name in sorted(signal_placed & signal_abstract):
    layout, view = placed[name], abstract[name]
    if layout["direction"] != view["direction"]:
        fail(f"pin {name} is {view['direction']} in the abstract, {layout['direction']} in the layout")
    layout_layers = {layer for layer, _ in layout["shapes"]}
    view_layers = {layer for layer, _ in view["shapes"]}
    if layout_layers != view_layers:
        fail(f"pin {name} is on {' '.join(sorted(view_layers))} in the abstract, {' '.join(sorted(layout_layers))} in the layout")
    layout_sides = {side(box, width, height) for _, box in layout["shapes"]}
    view_sides = {side(box, width, height) for _, box in view["shapes"]}
    if layout_sides != view_sides:
        fail(f"pin {name} is on the {' '.join(sorted(view_sides))} edge in the abstract, "
             f"the {' '.join(sorted(layout_sides))} edge in the layout")
    if sorted(layout["shapes"]) != sorted(view["shapes"]):
        fail(f"pin {name} has other shapes in the abstract than in the layout")
    for edge in view_sides:
        sides[edge] = sides.get(edge, 0) + 1

# supply pins on the top straps
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    view = abstract.get(name)
    if not view:
        fail(f"supply pin {name} is missing from the abstract")
        continue
    if view["use"] != use:
        fail(f"supply pin {name} is USE {view['use']}, not {use}")
    for layer in args.supply_layers.split():
        view_count = sum(1 for shape_layer, _ in view["shapes"] if shape_layer == layer)
        layout_count = sum(1 for shape_layer, _ in placed.get(name, {"shapes": []})["shapes"] if shape_layer == layer)
        if view_count == 0:
            fail(f"supply pin {name} has no shape on {layer}")
        elif view_count != layout_count:
            fail(f"supply pin {name} has {view_count} shapes on {layer} in the abstract, {layout_count} in the layout")

for layer in args.obstruction_layers.split():
    if layer not in obstruction_layers:
        fail(f"the abstract has no obstruction on {layer}")

supply_summary = ", ".join(
    f"{name} " + "/".join(f"{sum(1 for shape_layer, _ in abstract.get(name, {'shapes': []})['shapes'] if shape_layer == layer)} {layer}"
                          for layer in args.supply_layers.split())
    for name in ("VDD", "VSS"))
print(f"view_lef: {len(signal_abstract)} signal pins against {len(signal_placed)} placed "
      f"({', '.join(f'{count} {edge}' for edge, count in sorted(sides.items()))}); supplies {supply_summary}; "
      f"obstructions on {' '.join(sorted(obstruction_layers))}")
if failures:
    print(f"view_lef: {len(failures)} failures")
    sys.exit(1)
print("view_lef: PASS")
