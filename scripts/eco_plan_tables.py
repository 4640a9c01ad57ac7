#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    sys.exit(f"eco_plan_tables: FAIL {message}")


def rows(path, header=True):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    return lines[1:] if header else lines


def table(title, widths, header, body):
    if not body:
        fail(f"no rows for the table '{title}'")
    out = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + body:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(out) + "\n"


def code(name):
    return f"``{name.replace(chr(92), '')}``"


parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True, help="the ECO stage's reports folder")
parser.add_argument("--name", default="eco_rev4")
parser.add_argument("--dead", required=True, help="the dead-cell list")
parser.add_argument("--run", required=True, help="the run that made the reports, as the text names it")
args = parser.parse_args()
base = f"{args.reports}/{args.name}"

parts = [f".. This file is written by scripts/eco_plan_tables.py from the reports of {args.run}; do not edit it.\n"]

spares = rows(f"{base}.used_spares.tsv")
parts.append(table(f"Spares taken ({args.run})", [18, 24, 10, 34, 14], ["spare", "master", "cluster", "role",
                   "farthest pin (um)"],
                   [[code(r[0]), code(r[1].replace("_ASAP7_75t_L", "")), r[2], r[3].replace("\\", ""), r[4]]
                    for r in spares]))

paths = rows(f"{base}.final_paths.tsv")
parts.append(table(f"New paths, setup at SS and hold at FF in ps ({args.run})", [40, 15, 15, 15, 15],
                   ["endpoint", "setup, global route", "setup, extracted", "hold, global route", "hold, extracted"],
                   [[code(r[0]), r[1], r[2], r[3], r[4]] for r in paths]))

rewired = rows(f"{base}.final_rewired.tsv")
timing_header = ["start setup", "global route setup", "extracted setup", "start hold", "global route hold",
                 "extracted hold"]
parts.append(table(f"Rewired pins, worst path through each in ps ({args.run})", [28, 12, 12, 12, 12, 12, 12],
                   ["pin"] + timing_header, [[code(r[0])] + r[2:8] for r in rewired]))

taps = rows(f"{base}.final_taps.tsv")
parts.append(table(f"Tapped nets, worst existing path through each in ps ({args.run})", [28, 12, 12, 12, 12, 12, 12],
                   ["net"] + timing_header, [[code(r[1])] + r[2:8] for r in taps]))

dead = rows(args.dead)
parts.append(table(f"Cells whose function goes ({args.run})", [40, 30, 30], ["cell", "master", "loads on its output"],
                   [[code(r[0]), code(r[1].replace("_ASAP7_75t_L", "")), r[3]] for r in dead]))
print("\n".join(parts), end="")
