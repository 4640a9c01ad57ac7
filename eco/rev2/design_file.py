#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--copy", required=True)
parser.add_argument("--run", nargs=2, action="append", default=[], metavar=("OLD", "NEW"))
args = parser.parse_args()

design = json.load(open(args.design))
copied = ("rtl/", "model/", "tb/")


def in_copy(path):
    return f"{args.copy}/{path}" if path.startswith(copied) else path


design["files"] = [in_copy(path) for path in design["files"]]
design["model"] = in_copy(design["model"])
bench = design["bench"]
bench["files"] = [in_copy(path) for path in bench["files"]]

# The bench takes twelve runs at most, so a new run stands in for an old one that it contains.
for old, new in args.run:
    if old not in bench["plusargs"]:
        sys.exit(f"design_file: {args.design} has no run {old}")
    bench["plusargs"][bench["plusargs"].index(old)] = new

json.dump(design, sys.stdout, indent=2)
print()
