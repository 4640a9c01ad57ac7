#!/usr/bin/env python3
import argparse
import pathlib
import re

parser = argparse.ArgumentParser(description="simulation models of the kit's cells, one copy a threshold voltage")
parser.add_argument("--kit", required=True, type=pathlib.Path, help="the platform's verilog/stdcell folder")
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--vt", nargs="+", default=["R", "L", "SL"])
arguments = parser.parse_args()

primitive = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)
# every kit file repeats the UDPs, which must be defined once
primitives = {}
cells = []

# dff.v is the flow's two-state stand-in for the kit's flops, so the kit's own are taken
for source in sorted(arguments.kit.glob("*.v")):
    if source.name == "dff.v":
        continue
    text = source.read_text()
    for block in primitive.findall(text):
        name = block.split()[1]
        primitives.setdefault(name, block)
    cells.append(primitive.sub("", text))

arguments.out.mkdir(parents=True, exist_ok=True)
listing = [arguments.out / "primitives.v"]
listing[0].write_text("".join(primitives.values()))

# the kit ships RVT models only; the other flavours differ in name alone
for vt in arguments.vt:
    path = arguments.out / f"cells_{vt}.v"
    path.write_text("\n".join(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") for text in cells))
    listing.append(path)

(arguments.out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in listing))
