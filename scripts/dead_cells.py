#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
SCAN_PINS = {"SI", "SE"}


def fail(message):
    sys.exit(f"dead_cells: FAIL {message}")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule\b", text, flags=re.S)
    if not module:
        fail(f"{path} holds no module")
    body = module.group(2)
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, flags=re.M):
        high, low, names = match.groups()
        for name in names.split(","):
            name = plain(name)
            if high is None:
                outputs.add(name)
            else:
                outputs.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
    aliases = {plain(a): plain(b) for a, b in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body)}
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)", pins)}
        # a bus pin of a macro, as a concatenation of nets, one name for each bit
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", pins, flags=re.S):
            for index, net in enumerate(re.findall(r"\\\S+\s|[^,\s]+", nets)):
                connections[f"{pin}[{index}]"] = plain(net)
        cells[plain(name)] = (master, connections)
    return outputs, aliases, cells


def live_cells(outputs, aliases, cells, scan_out):
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[root(net)] = name
    # roots: the block's outputs but scan, and every pin of a macro, whose inside is not followed
    wanted = [root(net) for net in outputs if not re.match(scan_out, net)]
    for name, (master, pins) in cells.items():
        if not master.endswith("_ASAP7_75t_L") and not re.search(r"_ASAP7_75t_(R|SL|SRAM)$", master):
            wanted.extend(root(net) for pin, net in pins.items() if pin not in OUTPUTS)
    live = set()
    while wanted:
        net = wanted.pop()
        cell = drivers.get(net)
        if cell is None or cell in live:
            continue
        live.add(cell)
        master, pins = cells[cell]
        for pin, other in pins.items():
            if pin in OUTPUTS or pin in SCAN_PINS or pin in ("VDD", "VSS"):
                continue
            wanted.append(root(other))
    return live, drivers, root


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the netlist after the change")
parser.add_argument("--start", required=True, help="the netlist before it")
parser.add_argument("--scan-out", default=r"scan_out")
parser.add_argument("--out", required=True)
args = parser.parse_args()

found = {}
for label, path in (("start", args.start), ("final", args.netlist)):
    outputs, aliases, cells = read_netlist(path)
    if not cells:
        fail(f"no cells read from {path}")
    live, drivers, root = live_cells(outputs, aliases, cells, args.scan_out)
    logic = {name for name, (master, pins) in cells.items()
             if any(pin in OUTPUTS for pin in pins) and not name.startswith("spare_") and "TIE" not in master
             and not master.startswith(("TAPCELL", "FILLER", "DECAP"))}
    found[label] = (cells, logic - live, drivers, root)

cells, dead, drivers, root = found["final"]
start_dead = found["start"][1]
new_dead = sorted(dead - start_dead)
with open(args.out, "w") as handle:
    handle.write("instance\tmaster\tinputs\toutput_loads\n")
    undriven = []
    for name in new_dead:
        master, pins = cells[name]
        inputs = [f"{pin}={net}" for pin, net in sorted(pins.items()) if pin not in OUTPUTS and pin not in ("VDD", "VSS")]
        for pin, net in pins.items():
            if pin not in OUTPUTS and pin not in ("VDD", "VSS") and root(net) not in drivers:
                undriven.append(f"{name}/{pin}")
        loads = sum(1 for other, (m, p) in cells.items() for pin, net in p.items()
                    if pin not in OUTPUTS and any(root(net) == root(out) for q, out in pins.items() if q in OUTPUTS))
        handle.write(f"{name}\t{master}\t{' '.join(inputs)}\t{loads}\n")
print(f"dead_cells: {len(new_dead)} cells reach no output or macro in functional mode after the change "
      f"({len(start_dead)} before it)")
if undriven:
    fail(f"inputs of dead cells left undriven: {', '.join(undriven[:5])}")
