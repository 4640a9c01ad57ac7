#!/usr/bin/env python3
import argparse
import collections
import csv
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="scan chain lengths from the stitching report, traced again in a netlist")
parser.add_argument("--report", required=True, type=pathlib.Path, help="scan_chains.tsv of the stitching")
parser.add_argument("--netlist", type=pathlib.Path)
parser.add_argument("--plusargs", required=True, type=pathlib.Path, help="file of +chain_length_N=L for the testbench")
arguments = parser.parse_args()

chains = collections.defaultdict(list)
clocks = {}
with arguments.report.open() as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        chain = int(row["chain"])
        chains[chain].append(row["instance"])
        clocks.setdefault(chain, set()).add(row["clock"])
if not chains:
    sys.exit(f"scan_chains: {arguments.report} lists no chain")

arguments.plusargs.parent.mkdir(parents=True, exist_ok=True)
arguments.plusargs.write_text("".join(f"+chain_length_{chain}={len(chains[chain])}\n" for chain in sorted(chains)))


def plain(name):
    return name[1:] if name.startswith("\\") else name


# loads of each net, and the output net of each buffer or inverter
def read_netlist(path):
    text = path.read_text()
    body = text[text.index(";", text.index("module ")):]
    instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w]*)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]*)\s*\)")
    loads = collections.defaultdict(list)
    outputs = {}
    for match in instance.finditer(body):
        master, name = match.group(1), plain(match.group(2))
        if master in ("wire", "input", "output", "assign"):
            continue
        pins = {port: plain(net) for port, net in pin.findall(match.group(3))}
        if master.startswith("SDF"):
            outputs[name] = ("flop", pins.get("QN"))
            if pins.get("SI"):
                loads[pins["SI"]].append((name, "SI"))
        elif master.startswith(("BUF", "HB", "INV", "CKINV")) and "A" in pins and "Y" in pins:
            outputs[name] = ("invert" if master.startswith(("INV", "CKINV")) else "buffer", pins["Y"])
            loads[pins["A"]].append((name, "A"))
    assigns = {plain(left): plain(right) for left, right in
               re.findall(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", body, re.M)}
    return loads, outputs, assigns


# follow scan_in through SI pins, buffers and inverters to scan_out; give the flops in order and the inversions
def trace(chain, loads, outputs, assigns):
    target = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    for _ in range(100000):
        if net == target or assigns.get(target) == net:
            return flops, inversions, None
        frontier = [(net, 0)]
        found = None
        # hold buffers and repair inverters can stand seven deep between a chain's last flop and its port
        for depth in range(12):
            step = []
            for current, inverted in frontier:
                if current == target or assigns.get(target) == current:
                    return flops, inversions + inverted, None
                for name, port in loads.get(current, []):
                    if port == "SI":
                        if found is not None and found[0] != name:
                            return flops, inversions, f"{current} drives two scan inputs"
                        found = (name, inverted)
                    else:
                        kind, output = outputs[name]
                        step.append((output, inverted + (kind == "invert")))
            if found is not None:
                break
            frontier = step
        if found is None:
            return flops, inversions, f"open after {len(flops)} flops at net {net}"
        name, inverted = found
        flops.append(name)
        inversions += inverted + 1
        net = outputs[name][1]
    return flops, inversions, "no end"


traced = {}
if arguments.netlist:
    loads, outputs, assigns = read_netlist(arguments.netlist)
    traced = {chain: trace(chain, loads, outputs, assigns) for chain in chains}

print(f"{'chain':>5}  {'clock':<12}{'report':>7}  {'netlist':>7}  {'inversions':>10}  note")
for chain in sorted(chains):
    flops, inversions, note = traced.get(chain, (None, None, "not traced"))
    if note is None and flops != chains[chain]:
        position = next((index for index, pair in enumerate(zip(flops, chains[chain])) if pair[0] != pair[1]), len(flops))
        note = f"order differs from the report at position {position}"
    print(f"{chain:>5}  {','.join(sorted(clocks[chain])):<12}{len(chains[chain]):>7}  "
          f"{'-' if flops is None else len(flops):>7}  {'-' if inversions is None else inversions:>10}  {note or ''}")
