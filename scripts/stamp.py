#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("files", nargs="*")
parser.add_argument("--text", action="append", default=[])
args = parser.parse_args()

digest = hashlib.sha256()
lines = []
for path in args.files:
    if not os.path.isfile(path):
        sys.exit(f"stamp: missing input {path}")
    with open(path, "rb") as handle:
        file_digest = hashlib.sha256(handle.read()).hexdigest()
    lines.append(f"{file_digest}  {path}")
for text in args.text:
    lines.append("text  " + hashlib.sha256(text.encode()).hexdigest())
content = "\n".join(lines) + "\n"

# rewrite only when the content changed, so that make sees a new date only then
if not os.path.exists(args.stamp) or open(args.stamp).read() != content:
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(content)
