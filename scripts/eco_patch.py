#!/usr/bin/env python3
"""Functional ECO patch: the gates of a resynthesized netlist that the routed block lacks.

The registers whose next state changed are found by proving each register input of the old netlist equal to the
same register's input in the new one, with the registers cut open, and every net of both netlists gets a structural key, built from its driving cell's function and the keys of
that cell's inputs, down to ports, registers and macros. Registers keep their names across the two syntheses, so a
register whose inputs have a new key, and every register that is new, is an endpoint of the patch. Its fan-in cone is
taken from the new netlist up to the nets whose key the old netlist already has. Those nets are reused by name, since
the routed block keeps the synthesized net names, and the rest of the cone is written out as new cells. Synthesis maps
most of the block differently after any change, so few nets are reused, and the cones are mostly copied whole.
"""
import argparse
import collections
import fnmatch
import gzip
import random
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--old", required=True, type=pathlib.Path, help="synthesized netlist of the routed block")
parser.add_argument("--new", required=True, type=pathlib.Path, help="synthesized netlist of the changed RTL")
parser.add_argument("--routed", required=True, type=pathlib.Path, help="netlist written from the routed database")
parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path, help="cell and macro LEFs, for pin directions")
parser.add_argument("--changed", required=True, type=pathlib.Path, help="patterns of the registers whose logic changed")
parser.add_argument("--liberty", nargs="+", required=True, type=pathlib.Path, help="cell libraries, for the cells' functions")
parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
parser.add_argument("--out", required=True, type=pathlib.Path, help="patch in JSON")
parser.add_argument("--tcl", required=True, type=pathlib.Path, help="the same patch as Tcl lists for the layout")
arguments = parser.parse_args()

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TRANSPARENT = re.compile(r"^(BUF|HB)")


def function_of(master):
    match = re.match(r"^(.*?)x(p?\d+)f?_ASAP7", master)
    return match.group(1) if match else master


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def plain(name):
    return name[1:] if name.startswith("\\") else name


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")


# pins of an instance, with a concatenation spread over the bits of a bus pin, most significant first
def pin_nets(text):
    pins = {}
    for port, net in PIN.findall(text):
        if net.startswith("{"):
            bits = [plain(bit.strip()) for bit in net[1:-1].split(",")]
            for index, bit in enumerate(bits):
                pins[f"{port}[{len(bits) - 1 - index}]"] = bit
        elif net:
            pins[port] = plain(net)
    return pins


# keys are interned as integers, shared by both netlists, so that deep cones hash in constant time
INTERNED = {}
KEYS = []


def intern(key):
    if key not in INTERNED:
        INTERNED[key] = len(KEYS)
        KEYS.append(key)
    return INTERNED[key]


class Netlist:
    def __init__(self, path, directions):
        text = path.read_text()
        body = text[text.index(";", text.index("module ")):]
        self.ports = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = plain(name.strip())
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        if re.search(r"^\s*assign\s", body, re.M):
            sys.exit(f"eco_patch: {path} has assign statements, which this script does not follow")
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for match in INSTANCE.finditer(body):
            master, name = match.group(1), plain(match.group(2))
            if master in ("wire", "input", "output", "module"):
                continue
            if master not in directions:
                sys.exit(f"eco_patch: no LEF pin directions for {master} ({name}) in {path}")
            pins = pin_nets(match.group(3))
            self.cells[name] = (master, pins)
            for port, net in pins.items():
                direction = directions[master].get(port)
                if direction is None:
                    sys.exit(f"eco_patch: {master} has no pin {port}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_patch: net {net} has two drivers in {path}")
                    self.driver[net] = (name, port)
                else:
                    self.loads[net].append((name, port))
        for name, kind in self.ports.items():
            if kind == "input":
                self.driver[name] = ("<port>", name)
        self.directions = directions
        self.memo = {}

    def is_boundary(self, cell):
        master = self.cells[cell][0]
        return bool(SEQUENTIAL.match(master)) or master.startswith("fake")

    def inputs(self, cell):
        master, pins = self.cells[cell]
        return sorted((port, net) for port, net in pins.items() if self.directions[master][port] != "OUTPUT")

    # structural key of a net, without recursion
    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[current] = intern(("undriven", current))
                stack.pop()
                continue
            cell, port = self.driver[current]
            if cell == "<port>":
                self.memo[current] = intern(("port", port))
                stack.pop()
                continue
            if self.is_boundary(cell):
                self.memo[current] = intern(("register", cell.split("$", 1)[0], port))
                stack.pop()
                continue
            master = self.cells[cell][0]
            pending = [input_net for _, input_net in self.inputs(cell) if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            if TRANSPARENT.match(master):
                self.memo[current] = self.memo[self.inputs(cell)[0][1]]
            else:
                self.memo[current] = intern((function_of(master), port,
                                             tuple((pin, self.memo[input_net]) for pin, input_net in self.inputs(cell))))
            stack.pop()
        return self.memo[net]

    def leaf(self, net):
        key = KEYS[self.key(net)]
        return key if key[0] in ("port", "register", "undriven") else None


directions = read_lef_directions(arguments.lef)
old = Netlist(arguments.old, directions)
new = Netlist(arguments.new, directions)
routed_nets = set(plain(net) for net in re.findall(r"\.\w+\(\s*(\\\S+|[^\s()]+)\s*\)", arguments.routed.read_text()))
routed_cells = set(plain(name) for _, name, _ in INSTANCE.findall(arguments.routed.read_text()))

# The routed block keeps the synthesized names, but its repairs may have moved a name along an inverter pair, so a
# net is reused only when it carries in the routed block what it carried in synthesis. Both are simulated from the same
# random values of the ports, registers and macro outputs.
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = re.sub(r"[A-Za-z_]\w*", lambda name: f"value['{name.group(0)}']", match.group(1))
                    functions.setdefault(cell, {})[pin] = expression.replace("!", "ALL ^ ").replace("*", "&").replace("+", "|")
    return functions


functions = read_functions(arguments.liberty)
WIDTH = 2048
ALL = (1 << WIDTH) - 1
draw = random.Random(20261220)
leaf_values = {}


class Simulation:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}

    def __call__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            leaf = None
            if driver is None:
                leaf = ("port", current)
            elif driver[0] == "<port>":
                leaf = ("port", driver[1])
            elif self.netlist.is_boundary(driver[0]):
                leaf = ("register", driver[0].split("$", 1)[0], driver[1])
            if leaf is not None:
                if leaf not in leaf_values:
                    leaf_values[leaf] = draw.getrandbits(WIDTH)
                self.values[current] = leaf_values[leaf]
                stack.pop()
                continue
            master, pins = self.netlist.cells[driver[0]]
            inputs = {pin: pin_net for pin, pin_net in pins.items() if directions[master][pin] != "OUTPUT"}
            pending = [pin_net for pin_net in inputs.values() if pin_net not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = functions.get(master, {}).get(driver[1])
            if function is None:
                sys.exit(f"eco_patch: no function for {master}/{driver[1]}")
            value = {pin: self.values[pin_net] for pin, pin_net in inputs.items()}
            self.values[current] = eval(function, {"ALL": ALL}, {"value": value}) & ALL
            stack.pop()
        return self.values[net]


routed = Netlist(arguments.routed, directions)
old_values = Simulation(old)
routed_values = Simulation(routed)
renamed = set()


def reusable(net):
    if net not in routed_nets or net not in routed.driver and net not in routed.loads:
        return False
    if old_values(net) != routed_values(net):
        renamed.add(net)
        return False
    return True


# old nets by key, the driver's own net first, so that buffers in the routed block stay behind their source
old_by_key = {}
for net in sorted(old.driver, key=lambda net: (TRANSPARENT.match(old.cells.get(old.driver[net][0], ("",))[0]) is not None, net)):
    old_by_key.setdefault(old.key(net), net)

# Registers keep their names across syntheses, but the suffix that tells their kind of flop may change.
def base(name):
    return name.split("$", 1)[0]


old_registers = {base(cell): cell for cell in old.cells if old.is_boundary(cell)}
new_registers = {base(cell): cell for cell in new.cells if new.is_boundary(cell)}

# endpoints: the inputs of each changed and each new register
patterns = [line.split("#", 1)[0].strip() for line in arguments.changed.read_text().splitlines()]
patterns = [pattern for pattern in patterns if pattern]
changed = set()
for pattern in patterns:
    matches = [name for name in new_registers if fnmatch.fnmatchcase(name, pattern)]
    if not matches:
        sys.exit(f"eco_patch: changed register pattern {pattern} matches no register of the new netlist")
    changed.update(matches)
added = sorted(name for name in new_registers if name not in old_registers)
removed = sorted(old_registers[name] for name in old_registers if name not in new_registers)
endpoints = []
for name in sorted(changed | set(added)):
    cell = new_registers[name]
    for port, net in new.inputs(cell):
        if port != "CLK":
            endpoints.append((old_registers.get(name, cell), port, net))


# the routed block's name of a register, which a new register has from the new netlist
def register_name(name):
    return old_registers.get(name) or new_registers[name]
print(f"eco_patch: {len(changed)} changed registers ({len(patterns)} patterns), {len(added)} new, {len(removed)} removed")


# a net of the patch: an existing net of the routed block, an existing cell's output, or a new net
def reference(net, cells, made):
    key = new.key(net)
    leaf = new.leaf(net) or ("",)
    if leaf[0] == "port":
        return {"port": leaf[1]}
    if leaf[0] == "register":
        return {"pin": [register_name(leaf[1]), leaf[2]]}
    if leaf[0] == "undriven":
        sys.exit(f"eco_patch: new net {net} is undriven")
    reused = old_by_key.get(key)
    if reused is not None and reusable(reused):
        return {"net": reused}
    if net not in made:
        made[net] = f"{arguments.prefix}net_{len(made)}"
        stack = [net]
        while stack:
            current = stack.pop()
            cell, port = new.driver[current]
            if cell in cells:
                continue
            master, pins = new.cells[cell]
            cells[cell] = {"name": f"{arguments.prefix}{len(cells)}", "master": master, "synthesized": cell, "pins": {}}
            for pin, pin_net in sorted(pins.items()):
                if directions[master][pin] == "OUTPUT":
                    if pin_net not in made:
                        made[pin_net] = f"{arguments.prefix}net_{len(made)}"
                    cells[cell]["pins"][pin] = {"new": made[pin_net]}
                    continue
                pin_key = new.key(pin_net)
                pin_leaf = new.leaf(pin_net) or ("",)
                pin_reused = old_by_key.get(pin_key)
                if pin_leaf[0] == "port":
                    cells[cell]["pins"][pin] = {"port": pin_leaf[1]}
                elif pin_leaf[0] == "register":
                    cells[cell]["pins"][pin] = {"pin": [register_name(pin_leaf[1]), pin_leaf[2]]}
                elif pin_reused is not None and reusable(pin_reused):
                    cells[cell]["pins"][pin] = {"net": pin_reused}
                else:
                    if pin_net not in made:
                        made[pin_net] = f"{arguments.prefix}net_{len(made)}"
                    cells[cell]["pins"][pin] = {"new": made[pin_net]}
                    stack.append(pin_net)
    return {"new": made[net]}


cells = {}
made = {}
rewires = []
for cell, port, net in endpoints:
    rewires.append({"cell": cell, "pin": port, "to": reference(net, cells, made)})

# new registers keep their names; new cells of the cone take the prefix
registers = []
for name in added:
    cell = new_registers[name]
    master, pins = new.cells[cell]
    if cell in routed_cells:
        sys.exit(f"eco_patch: new register {cell} already stands in the routed block")
    outputs = {pin: made.setdefault(net, f"{arguments.prefix}net_{len(made)}")
               for pin, net in pins.items() if directions[master][pin] == "OUTPUT"}
    clock = reference(pins["CLK"], cells, made) if "CLK" in pins else None
    registers.append({"name": cell, "master": master, "outputs": outputs, "clock": clock})

counts = collections.Counter(function_of(entry["master"]) for entry in cells.values())
patch = {
    "endpoints": len(endpoints),
    "registers": registers,
    "cells": sorted(cells.values(), key=lambda entry: int(entry["name"][len(arguments.prefix):])),
    "rewires": rewires,
    "removed_registers": removed,
    "synthesized_cells": {"old": len(old.cells), "new": len(new.cells), "difference": len(new.cells) - len(old.cells)},
}
arguments.out.write_text(json.dumps(patch, indent=1) + "\n")


# a reference as a Tcl list of kind and value; names hold no braces or backslashes
def tcl_reference(reference):
    (kind, value), = reference.items()
    return "{%s {%s}}" % (kind, " ".join(value) if isinstance(value, list) else value)


for name in [entry["name"] for entry in patch["cells"]] + [entry["name"] for entry in registers] + list(made.values()):
    if re.search(r"[{}\\\s]", name):
        sys.exit(f"eco_patch: name {name} cannot be written as a Tcl word")
with arguments.tcl.open("w") as handle:
    handle.write("# generated by scripts/eco_patch.py\n")
    handle.write("set eco_registers {\n" + "".join(
        "  {{%s} %s {%s} %s}\n" % (entry["name"], entry["master"],
                                   " ".join(f"{pin} {net}" for pin, net in sorted(entry["outputs"].items())),
                                   tcl_reference(entry["clock"]) if entry["clock"] else "{}")
        for entry in registers) + "}\n")
    handle.write("set eco_cells {\n" + "".join(
        "  {%s %s {%s}}\n" % (entry["name"], entry["master"],
                              " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in sorted(entry["pins"].items())))
        for entry in patch["cells"]) + "}\n")
    handle.write("set eco_rewires {\n" + "".join(
        "  {{%s} %s %s}\n" % (entry["cell"], entry["pin"], tcl_reference(entry["to"])) for entry in rewires) + "}\n")
    handle.write("set eco_removed_registers {%s}\n" % " ".join("{%s}" % name for name in removed))
print(f"eco_patch: {len(renamed)} nets of synthesis carry another function in the routed block and are not reused")
print(f"eco_patch: {len(endpoints)} endpoints ({len(registers)} new registers, {len(removed)} removed), "
      f"{len(cells)} new cells, {len(made)} new nets; synthesis {len(old.cells)} -> {len(new.cells)} cells")
print("eco_patch: new cells by function: " + ", ".join(f"{name} {count}" for name, count in counts.most_common()))
