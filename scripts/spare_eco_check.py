#!/usr/bin/env python3
import argparse
import itertools
import random
import re
import sys

FUNCTIONS = {
    "INV": lambda p: 1 - p["A"],
    "BUF": lambda p: p["A"],
    "NAND2": lambda p: 1 - (p["A"] & p["B"]),
    "NOR2": lambda p: 1 - (p["A"] | p["B"]),
    "AND2": lambda p: p["A"] & p["B"],
    "OR2": lambda p: p["A"] | p["B"],
    "XOR2": lambda p: p["A"] ^ p["B"],
    "XNOR2": lambda p: 1 - (p["A"] ^ p["B"]),
    "AOI21": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B"]),
    "OAI21": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B"]),
    "AOI22": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "OAI22": lambda p: 1 - ((p["A1"] | p["A2"]) & (p["B1"] | p["B2"])),
    "AO22": lambda p: (p["A1"] & p["A2"]) | (p["B1"] & p["B2"]),
}
OUTPUTS = {"Y", "QN"}


def fail(message):
    sys.exit(f"spare_eco_check: FAIL {message}")


def function(master):
    kind = re.match(r"([A-Z]+\d*?)(?:x|xp)\d", master)
    if not kind or kind.group(1) not in FUNCTIONS:
        fail(f"no function known for {master}")
    return FUNCTIONS[kind.group(1)]


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path, wanted=None):
    text = open(path).read()
    cells = {}
    aliases = {}
    for match in re.finditer(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        aliases[plain(match.group(1))] = plain(match.group(2))
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = plain(name)
        if wanted is not None and name not in wanted:
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
        cells[name] = (master, pins)
    return cells, aliases


def read_rows(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in list(handle)[1:] if line.strip()]


def evaluate(cells, drivers, net, values, stop, path=()):
    if net in values:
        return values[net]
    if net in stop:
        fail(f"net {net} is read but has no value")
    if net not in drivers:
        fail(f"net {net} of the cone is driven by nothing that the change used")
    if net in path:
        fail(f"the cone loops through {net}")
    name, pin = drivers[net]
    master, pins = cells[name]
    inputs = {p: evaluate(cells, drivers, n, values, stop, path + (net,)) for p, n in pins.items()
              if p not in OUTPUTS and p not in ("VDD", "VSS")}
    values[net] = function(master)(inputs)
    return values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the block's netlist after the change")
    parser.add_argument("--gates", required=True, help="the change as synthesized")
    parser.add_argument("--ports", required=True)
    parser.add_argument("--inventory", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--vectors", type=int, default=4096)
    args = parser.parse_args()

    ports = {row[0]: row for row in read_rows(args.ports)}
    tap_nets = {}
    for line in open(args.inventory):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "point":
            tap_nets[fields[1]] = plain(fields[2])
    used = {row[0]: row for row in read_rows(args.used)}
    new_flops = {row[3].split()[-1]: row[0] for row in used.values() if row[3].startswith("new flop ")}

    # the change's cells in the block
    targets = {}
    for port, row in ports.items():
        if row[2] == "drives":
            cell, pin = row[3].rsplit("/", 1)
            targets[port] = (plain(new_flops.get(cell, cell)), pin)
    target_cells = {cell for cell, _ in targets.values()}
    cells, _ = read_netlist(args.netlist, set(used) | target_cells)
    for name in set(used) | target_cells:
        if name not in cells:
            fail(f"{name} is not in {args.netlist}")
    drivers = {}
    for name in used:
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin in OUTPUTS and not master.startswith("SDFH"):
                drivers[net] = (name, pin)

    # inputs on the block's nets
    inputs = {}
    for port, row in ports.items():
        if row[1] != "input":
            continue
        if row[2] == "new":
            inputs[port] = cells[new_flops[row[3]]][1]["QN"]
        else:
            inputs[port] = tap_nets[port]

    gates, aliases = read_netlist(args.gates)
    gate_drivers = {}
    for name, (master, pins) in gates.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                gate_drivers[net] = (name, pin)

    def root(net):
        while net in aliases:
            net = aliases[net]
        return net

    names = sorted(inputs)
    if len(names) <= 14:
        vectors = itertools.product((0, 1), repeat=len(names))
    else:
        draw = random.Random(1)
        vectors = [tuple(draw.randint(0, 1) for _ in names) for _ in range(args.vectors)]
        vectors += [tuple([0] * len(names)), tuple([1] * len(names))]
    count = 0
    stop = set(inputs.values())
    for vector in vectors:
        count += 1
        block_values = {inputs[name]: value for name, value in zip(names, vector)}
        gate_values = {name: value for name, value in zip(names, vector)}
        for port, (target, pin) in targets.items():
            net = cells[target][1].get(pin)
            if net is None:
                fail(f"{target} has no {pin} connection")
            got = evaluate(cells, drivers, net, dict(block_values), stop)
            want = evaluate(gates, gate_drivers, root(port), dict(gate_values), set(names))
            if got != want:
                setting = ", ".join(f"{name}={value}" for name, value in zip(names, vector))
                fail(f"{target}/{pin} is {got} where the change gives {want}, for {setting}")
    flop_inputs = sum(1 for _, pin in targets.values() if pin == "D")
    moved = f" and {len(targets) - flop_inputs} moved pin(s)" if len(targets) > flop_inputs else ""
    print(f"spare_eco_check: {flop_inputs} flop input(s){moved} equal the change over {count} input vectors, "
          f"{len(used)} spares in their cones")


if __name__ == "__main__":
    main()
