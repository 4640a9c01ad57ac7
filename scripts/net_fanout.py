#!/usr/bin/env python3
import argparse
import collections
import re
import sys

BINS = [(1, 1), (2, 4), (5, 8), (9, 16), (17, 24), (25, 32), (33, 48), (49, 64), (65, 76), (77, None)]


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_def(path):
    text = open(path).read()
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section, re.M):
        components[name] = master
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split("\n    - ")[1:]:
        head = entry.split("+", 1)[0]
        name = head.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        nets[name] = (re.findall(r"\( (\S+) (\S+) \)", head), use.group(1) if use else "SIGNAL")
    return components, nets


def unit_of(instance):
    name = instance.replace("\\", "")
    return name.split("/")[0] if name.startswith("u_") and "/" in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=int, default=24)
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    components, nets = read_def(args.layout_def)

    rows = []
    unknown = set()
    for name, (pins, use) in nets.items():
        if use in ("POWER", "GROUND"):
            continue
        driver = "port"
        sinks = []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = components.get(instance)
            direction = directions.get((master, pin))
            if direction is None:
                unknown.add(f"{master}/{pin}")
            elif direction == "OUTPUT":
                driver = f"{instance} {master}"
            elif direction == "INPUT":
                sinks.append((instance, pin, master))
        rows.append((len(sinks), name, use, driver, sinks))
    if unknown:
        print(f"net_fanout: FAIL no direction in the LEFs for {len(unknown)} pins, such as {sorted(unknown)[0]}")
        return 1

    signal = [row for row in rows if row[2] != "CLOCK"]
    clock = [row for row in rows if row[2] == "CLOCK"]
    print(f"net_fanout: {args.layout_def}, {len(signal)} signal nets, {len(clock)} clock nets, "
          f"largest {max(row[0] for row in signal)} and {max(row[0] for row in clock)} sinks")
    print("sinks\tsignal nets\tclock nets")
    for low, high in BINS:
        inside = lambda count: count >= low and (high is None or count <= high)
        label = f"{low}" if low == high else (f"{low}-{high}" if high else f"{low}+")
        print(f"{label}\t{sum(inside(row[0]) for row in signal)}\t{sum(inside(row[0]) for row in clock)}")

    over = [row for row in rows if row[0] > args.limit]
    print(f"\nnets over {args.limit} sinks: {len(over)}")
    print("unit\tnets\tscan enable\tlargest")
    groups = collections.defaultdict(list)
    for row in over:
        units = collections.Counter(unit_of(instance) for instance, pin, master in row[4])
        groups[units.most_common(1)[0][0]].append(row)
    for unit, group in sorted(groups.items(), key=lambda item: -len(item[1])):
        scan = sum(1 for row in group if sum(pin == "SE" for instance, pin, master in row[4]) > row[0] / 2)
        print(f"{unit}\t{len(group)}\t{scan}\t{max(row[0] for row in group)}")

    drivers = collections.Counter(re.sub(r"_ASAP7\w*$", "", row[3].split()[-1]) for row in over)
    print("\ndrivers: " + ", ".join(f"{cell} {count}" for cell, count in drivers.most_common()))

    print(f"\nlargest {args.top}:")
    for count, name, use, driver, sinks in sorted(over, key=lambda row: -row[0])[:args.top]:
        units = collections.Counter(unit_of(instance) for instance, pin, master in sinks)
        pins = collections.Counter(pin for instance, pin, master in sinks)
        print(f"{count}\t{name}\t{driver}\t{dict(units.most_common(2))}\t{dict(pins.most_common(3))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
