#!/usr/bin/env python3
"""Copy of a SPEF file that keeps only the listed nets.

The functional ECO times its routed database on the start's extracted parasitics wherever a net kept its pins and
wires, and on the global-route estimate elsewhere: this writes the first part. The header, name map and ports are
copied whole; a *D_NET block is kept when its net is named in the list. Coupling capacitances to nets that are not
kept stay in the kept blocks, as they were extracted.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="one net name a line, as the database names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.nets) as handle:
            wanted = {line.strip().replace("\\", "") for line in handle if line.strip()}
    except OSError as error:
        sys.exit(f"spef_select: FAIL {error}")
    if not wanted:
        sys.exit(f"spef_select: FAIL no net named in {args.nets}")

    names = {}
    kept = 0
    seen = 0
    in_map = False
    block = None
    net = None
    try:
        with open(args.spef) as source, open(args.out, "w") as out:
            for line in source:
                if block is None and not line.startswith("*D_NET"):
                    if line.startswith("*NAME_MAP"):
                        in_map = True
                    elif in_map and line.startswith("*") and line[1:2].isdigit():
                        key, value = line.split(None, 1)
                        names[key] = value.strip().replace("\\", "")
                    elif line.startswith("*") and not line[1:2].isdigit():
                        in_map = False
                    out.write(line)
                    continue
                if line.startswith("*D_NET"):
                    fields = line.split()
                    if len(fields) != 3:
                        sys.exit(f"spef_select: FAIL unparsed line {line.strip()}")
                    net = names.get(fields[1], fields[1].replace("\\", ""))
                    block = [line]
                    seen += 1
                    continue
                block.append(line)
                if line.startswith("*END"):
                    if net in wanted:
                        out.writelines(block)
                        kept += 1
                    block = None
                    net = None
    except OSError as error:
        sys.exit(f"spef_select: FAIL {error}")
    if block:
        sys.exit(f"spef_select: FAIL {args.spef} ends inside the net {net}")
    if not seen:
        sys.exit(f"spef_select: FAIL no *D_NET in {args.spef}")
    print(f"spef_select: {kept} of {seen} nets kept, {len(wanted)} named")


if __name__ == "__main__":
    main()
