#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import sys

from liberty import numbers, parse_liberty

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--ports", required=True, help="mean clock arrivals and port slacks written with the model")
parser.add_argument("--plan", required=True)
parser.add_argument("--budget", action="store_true", help="judge every port's figure against its budget")
parser.add_argument("--slew", type=float, default=20.0, help="data and clock transition at the pins, ps")
parser.add_argument("--load", type=float, default=10.0, help="output load, fF")
# Sign-off counts input delays from the reference register's late clock arrival and output delays from its early
# arrival, each some percent of the insertion delay away from the mean arrival that the model is read against.
parser.add_argument("--tolerance", type=float, default=20.0, help="model against the block's own timing, ps")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"view_liberty: FAIL {text}")


def interpolate(axis, point):
    at = min(max(bisect.bisect_right(axis, point) - 1, 0), max(len(axis) - 2, 0))
    if len(axis) == 1:
        return at, at, 0.0
    return at, at + 1, (point - axis[at]) / (axis[at + 1] - axis[at])


def table_value(table, templates, point):
    _, arguments, attributes, _ = table
    template = templates.get(arguments[0] if arguments else "scalar", {})
    variables = [template.get("variable_1"), template.get("variable_2")]
    axes = [numbers(attributes["index_1"][0]) if "index_1" in attributes else template.get("index_1"),
            numbers(attributes["index_2"][0]) if "index_2" in attributes else template.get("index_2")]
    values = numbers(attributes["values"][0]) if attributes["values"] and isinstance(attributes["values"][0], list) \
        else numbers(attributes["values"])
    if not axes[0]:
        return values[0]
    first = interpolate(axes[0], point[variables[0]])
    if not axes[1]:
        low, high, share = first
        return values[low] + (values[high] - values[low]) * share
    second = interpolate(axes[1], point[variables[1]])
    columns = len(axes[1])
    corner = lambda row, column: values[row * columns + column]
    low, high, share = first
    left, right, part = second
    near = corner(low, left) + (corner(low, right) - corner(low, left)) * part
    far = corner(high, left) + (corner(high, right) - corner(high, left)) * part
    return near + (far - near) * share


# port budgets of the timing plan: the figure into the first flop or from the last flop to the pin
def read_budgets(path):
    text = open(path).read()
    section = re.search(r"^Timing plan\n-+\n(.*?)(?=^\S[^\n]*\n[-=]+\n|\Z)", text, re.M | re.S)
    if not section:
        raise ValueError("no Timing plan section")
    for table in re.findall(r"^\.\. list-table::.*?(?=^\S|\Z)", section.group(1), re.M | re.S):
        rows = [re.split(r"\n\s+- ", row.strip()) for row in re.split(r"^\s+\* - ", table, flags=re.M)[1:]]
        rows = [[" ".join(cell.split()) for cell in row] for row in rows]
        if rows and rows[0][:1] == ["port"] and any("figure" in cell for cell in rows[0]):
            break
    else:
        raise ValueError("no port budget table in the Timing plan")
    budgets = []
    for port, budget, direction, figure in (row[:4] for row in rows[1:]):
        patterns = re.findall(r"``([^`]+)``", port) or (["ahb_*"] if "AHB" in port else [])
        if not patterns:
            raise ValueError(f"cannot name the ports of the row {port!r}")
        directions = {"into flop": ["input"], "to pin": ["output"], "either": ["input", "output"]}[direction]
        clock = "clk_fabric" if "clk_fabric" in budget or "AHB" in port else "clk_core"
        budgets.append({"row": port, "patterns": patterns, "directions": directions, "clock": clock,
                        "figure": float(figure.replace(",", ""))})
    return budgets


def budget_of(budgets, name, direction):
    for budget in budgets:
        if direction in budget["directions"]:
            for pattern in budget["patterns"]:
                if name == pattern or name.startswith(pattern + "[") or fnmatch.fnmatchcase(name, pattern):
                    return budget
    return None


try:
    library = parse_liberty(open(args.lib).read())
    budgets = read_budgets(args.plan)
    arrivals, slacks = {}, {}
    with open(args.ports) as handle:
        for line in handle.read().splitlines()[1:]:
            kind, name, value = line.split("\t")
            (arrivals if kind == "arrival" else slacks)[name] = float(value)
except (OSError, ValueError, KeyError, IndexError) as error:
    print(f"view_liberty: FAIL cannot read {error}")
    sys.exit(1)

libraries = [child for child in library[3] if child[0] == "library"]
if not libraries:
    print("view_liberty: FAIL no library group")
    sys.exit(1)
library = libraries[0]
if library[2].get("time_unit", [""])[0] != "1ps" or library[2].get("capacitive_load_unit", [[""]])[0][-1] != "fF":
    print("view_liberty: FAIL the model is not in ps and fF")
    sys.exit(1)
templates = {}
for kind, arguments, attributes, _ in library[3]:
    if kind == "lu_table_template":
        templates[arguments[0]] = {key: (numbers(attributes[key][0]) if key.startswith("index") else attributes[key][0])
                                   for key in attributes}
cells = [child for child in library[3] if child[0] == "cell"]
pins = []
for child in cells[0][3] if cells else []:
    if child[0] == "pin":
        pins.append(child)
    elif child[0] == "bus":
        pins.extend(grandchild for grandchild in child[3] if grandchild[0] == "pin")
if not pins:
    print("view_liberty: FAIL the model has no pins")
    sys.exit(1)


def figures(pin, slew):
    _, arguments, attributes, children = pin
    # The model gives an output the wire inside the block as pin capacitance, which the chip's timer adds to the
    # load on the net, so the tables are read at the external load plus that capacitance.
    load = args.load
    if attributes.get("direction", [""])[0] == "output":
        load += float(attributes.get("capacitance", ["0"])[0])
    point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
             "input_net_transition": slew, "total_output_net_capacitance": load}
    found = {}
    for kind, _, timing, tables in children:
        if kind != "timing":
            continue
        clock = timing.get("related_pin", [""])[0]
        arc = timing.get("timing_type", ["combinational"])[0]
        # the model puts the early times of an arc into the group with an sdf_cond
        if arc == "rising_edge":
            arc = "clock_to_output_early" if "sdf_cond" in timing else "clock_to_output"
        worst = None
        for table in tables:
            if table[0] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                value = table_value(table, templates, point)
                worst = value if worst is None else (min(worst, value) if arc == "clock_to_output_early" else max(worst, value))
        if worst is not None:
            found.setdefault(arc, {})[clock] = worst
    return found


groups = {}
unread = 0
unbudgeted = 0
for pin in pins:
    name = pin[1][0]
    direction = pin[2].get("direction", [""])[0]
    if pin[2].get("clock", [""])[0] == "true":
        continue
    budget = budget_of(budgets, name, direction)
    found = figures(pin, args.slew)
    ideal = figures(pin, 0.0)
    arc = "setup_rising" if direction == "input" else "clock_to_output"
    if budget is None:
        unbudgeted += 1
        continue
    if arc not in found:
        if direction == "input" and float(pin[2].get("capacitance", ["0"])[0]) == 0.0:
            unread += 1
            continue
        fail(f"{name} has no {arc} arc in the model")
        continue
    if budget["clock"] not in found[arc] or len(found[arc]) > 1:
        fail(f"{name} is timed on {' '.join(sorted(found[arc]))} in the model, the plan puts it on {budget['clock']}")
        continue
    clock = budget["clock"]
    if clock not in arrivals:
        fail(f"no mean arrival of {clock} was written with the model")
        continue
    sign = 1.0 if direction == "input" else -1.0
    value = found[arc][clock] + sign * arrivals[clock]
    block = ideal[arc][clock] + sign * arrivals[clock]
    entry = groups.setdefault(budget["row"] + " " + direction, {"budget": budget, "direction": direction, "worst": None,
                                                                 "name": "", "agreement": 0.0, "ports": 0, "early": None})
    entry["ports"] += 1
    if entry["worst"] is None or value > entry["worst"]:
        entry["worst"], entry["name"] = value, name
    early = found.get("hold_rising" if direction == "input" else "clock_to_output_early", {}).get(clock)
    # hold and early clock to output both count back from the mean arrival
    if early is not None:
        early -= arrivals[clock]
        entry["early"] = early if entry["early"] is None else (max if direction == "input" else min)(entry["early"], early)
    if args.budget and value > budget["figure"]:
        fail(f"{name} needs {value:.1f} ps from the mean clock arrival, over its {budget['figure']:.0f} ps")
    # the block's own timing, with the same ideal slews, gives the figure less the slack
    if name in slacks:
        difference = block - (budget["figure"] - slacks[name])
        entry["agreement"] = max(entry["agreement"], difference, key=abs)
        if abs(difference) > args.tolerance:
            fail(f"{name}: the model gives {block:.1f} ps, the block's own timing {budget['figure'] - slacks[name]:.1f} ps")

print(f"view_liberty: {args.lib}: mean arrival " + ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(arrivals.items()))
      + f"; slews {args.slew:g} ps, load {args.load:g} fF")
for key, entry in groups.items():
    kind = "setup" if entry["direction"] == "input" else "clock to output"
    early = "hold" if entry["direction"] == "input" else "early clock to output"
    early_text = f", {early} {entry['early']:.1f}" if entry["early"] is not None else ""
    print(f"view_liberty: {entry['budget']['row']:<44} {kind:<15} {entry['worst']:7.1f} of {entry['budget']['figure']:5.0f} ps "
          f"({entry['name']}, {entry['ports']} ports{early_text}; model less block {entry['agreement']:+.1f} ps)")
print(f"view_liberty: {unread} unread inputs without arcs, {unbudgeted} ports outside the port budgets")
if not groups:
    fail("no budgeted port was found in the model")
if failures:
    print(f"view_liberty: {len(failures)} failures")
    sys.exit(1)
print("view_liberty: PASS")
