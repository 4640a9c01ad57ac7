#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = {"register": "input", "new": "input", "dpin": "input", "net": "input", "drives": "output"}


def fail(message):
    sys.exit(f"spare_wrapper: {message}")


def module_ports(path, name):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(name)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        fail(f"{path} has no module {name}")
    body = match.group(1)
    ports = {}
    order = []
    for declaration in re.finditer(r"\b(input|output|inout)\b([^;()]*?)(?=[;)]|,\s*(?:input|output|inout)\b)", body):
        direction, rest = declaration.groups()
        if direction == "inout":
            fail(f"port {rest.strip()} is inout, which a spare cell cannot drive")
        rest = re.sub(r"\b(wire|logic|reg|signed|unsigned|var)\b", " ", rest)
        width = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
        if width:
            high, low = int(width.group(1)), int(width.group(2))
            rest = rest[width.end():]
        else:
            high = low = None
        for port in re.findall(r"[A-Za-z_]\w*", rest):
            if port not in ports:
                order.append(port)
            ports[port] = (direction, high, low)
    if not ports:
        fail(f"module {name} in {path} declares no ports")
    return order, ports


def port_bits(port, high, low):
    if high is None:
        return [port]
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def identifier(bit):
    return re.sub(r"\W", "_", bit).strip("_")


parser = argparse.ArgumentParser()
parser.add_argument("--change", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--module", default="rev3_change")
parser.add_argument("--top", default="rev3_eco_wrapper")
parser.add_argument("--wrapper", required=True)
parser.add_argument("--ports", required=True)
args = parser.parse_args()

order, ports = module_ports(args.change, args.module)
bits = {}
for port in order:
    direction, high, low = ports[port]
    for bit in port_bits(port, high, low):
        bits[bit] = direction

# the map: one line for each bit
bound = {}
for number, line in enumerate(open(args.map), 1):
    line = line.split("#", 1)[0].strip()
    if not line:
        continue
    words = line.split()
    if len(words) < 2 or words[1] not in KINDS:
        fail(f"{args.map}:{number}: expected '<port> register|dpin|net|new|drives ...', got '{line}'")
    bit, kind = words[0], words[1]
    target = words[2] if len(words) > 2 else ""
    if kind in ("register", "dpin", "net", "drives") and len(words) != 3:
        fail(f"{args.map}:{number}: {kind} takes one name")
    inverted = kind == "register"
    if kind == "new":
        # the new flop's stored value, or its QN net where the map names the pin
        if len(words) > 3:
            fail(f"{args.map}:{number}: new takes at most the new flop's name and pin")
        flop, _, pin = (target or "new_flop").partition("/")
        if pin not in ("", "Q", "QN"):
            fail(f"{args.map}:{number}: the new flop is read on Q or QN, not {pin}")
        target, inverted = flop, pin != "QN"
    if kind == "drives" and not re.fullmatch(r"[^/\s]+(/[^/\s]+)*/\w+", target):
        fail(f"{args.map}:{number}: a port drives an input pin, CELL/PIN, not {target}")
    if bit not in bits:
        fail(f"{args.map}:{number}: {args.module} has no port bit {bit}")
    if bit in bound:
        fail(f"{args.map}:{number}: {bit} is bound twice")
    if KINDS[kind] != bits[bit]:
        fail(f"{args.map}:{number}: {bit} is an {bits[bit]}, and {kind} binds an {KINDS[kind]}")
    bound[bit] = (kind, target, inverted)
unbound = [bit for bit in bits if bit not in bound]
if unbound:
    fail(f"the map binds no net to {', '.join(unbound)}")
driven = [target for kind, target, _ in bound.values() if kind == "drives"]
for target in set(driven):
    if driven.count(target) > 1:
        fail(f"{target} is driven by more than one port")

# The wrapper reads a register, or the new flop, on its QN net and inverts it, so that synthesis can absorb the
# inverter. Each bit is a scalar port, which ports.tsv binds to its net of the routed block.
names = set()
rows = []
declarations = []
body = []
for port in order:
    direction, high, low = ports[port]
    range_text = "" if high is None else f"[{high}:{low}] "
    body.append(f"  wire {range_text}{port}_w;")
for bit, (kind, target, inverted) in bound.items():
    name = identifier(bit) + ("_qn" if inverted else "")
    if name in names:
        fail(f"two port bits map to the wrapper port {name}")
    names.add(name)
    direction = bits[bit]
    declarations.append(f"  {direction} wire {name}")
    wire = re.sub(r"^(\w+)", r"\1_w", bit)
    if direction == "input":
        body.append(f"  assign {wire} = {'~' if inverted else ''}{name};")
    else:
        body.append(f"  assign {name} = {wire};")
    rows.append((name, direction, kind, target, bit))
connections = ",\n".join(f"    .{port}({port}_w)" for port in order)
with open(args.wrapper, "w") as handle:
    handle.write(f"module {args.top} (\n" + ",\n".join(declarations) + "\n);\n")
    handle.write("\n".join(body) + "\n")
    handle.write(f"  {args.module} change (\n{connections}\n  );\nendmodule\n")
with open(args.ports, "w") as handle:
    handle.write("port\tdirection\tkind\ttarget\tchange_port\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
print(f"spare_wrapper: {len(rows)} port bits, {sum(1 for row in rows if row[1] == 'input')} in and "
      f"{sum(1 for row in rows if row[1] == 'output')} out, {sum(1 for row in rows if row[0].endswith('_qn'))} "
      f"read through QN and inverted")
