#!/usr/bin/env python3
import argparse
import collections
import re


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def instances(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(netlist):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            yield match.group(1), match.group(2).lstrip("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    vts = collections.Counter()
    macros = collections.Counter()
    for master, name in instances(args.netlist):
        unit = name.split("/", 1)[0] if "/" in name else "(top)"
        if master not in sizes:
            raise SystemExit(f"cells_by_unit: no LEF size for {master}")
        if master.startswith(("fake",)):
            macros[unit] += 1
            area[unit, "macro"] += sizes[master]
            continue
        cells[unit] += 1
        area[unit, "cell"] += sizes[master]
        if master.startswith(("DFF", "SDF")):
            flops[unit] += 1
        vts[master.rsplit("_", 1)[1]] += 1

    total = sum(cells.values())
    rows = sorted(cells, key=lambda unit: -cells[unit])
    with open(args.out, "w") as handle:
        handle.write(f"{'unit':24s} {'cells':>8s} {'flops':>7s} {'cell_um2':>10s} {'macros':>6s} {'share':>6s}\n")
        for unit in rows:
            handle.write(f"{unit:24s} {cells[unit]:8d} {flops[unit]:7d} {area[unit, 'cell']:10.1f} {macros[unit]:6d} "
                         f"{100.0 * cells[unit] / total:5.1f}%\n")
        cell_area = sum(area[key] for key in area if key[1] == "cell")
        macro_area = sum(area[key] for key in area if key[1] == "macro")
        handle.write(f"{'total':24s} {total:8d} {sum(flops.values()):7d} {cell_area:10.1f} {sum(macros.values()):6d}\n")
        handle.write(f"macro area {macro_area:.1f} um2\n")
        handle.write("threshold mix " + " ".join(f"{vt} {count} ({100.0 * count / total:.1f}%)"
                                                 for vt, count in sorted(vts.items())) + "\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
