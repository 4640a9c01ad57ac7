#!/usr/bin/env python3
import argparse
import sys

LIMIT_PS = 20.0


# endpoint and slack in ps, or sign-off's own record of the timer's facts, whose setup rows, of registers and of
# output ports alike, hold slack in ns
def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        lines = handle.readlines()
    plain = bool(lines) and lines[0].startswith("endpoint\tslack_ps")
    for line in lines[1:] if plain else lines:
        fields = line.rstrip("\n").split("\t")
        if plain:
            name, slack = fields[0], float(fields[1])
        elif fields[0] == "slack" and fields[1] == "max" and fields[2] in ("setup", "output setup"):
            name, slack = fields[5], 1000.0 * float(fields[4])
        else:
            continue
        name = name.replace("\\", "")
        slacks[name] = min(slack, slacks.get(name, float("inf")))
    if not slacks:
        raise ValueError(f"no slack in {path}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--estimate", required=True, help="routed slack on estimated wires, worst endpoints first")
parser.add_argument("--signoff", required=True, help="slack of every endpoint on extracted wires")
parser.add_argument("--count", type=int, default=500)
parser.add_argument("--out")
args = parser.parse_args()

try:
    estimate = read_slacks(args.estimate)
    signoff = read_slacks(args.signoff)
except (OSError, ValueError, StopIteration) as error:
    sys.exit(f"slack_correlation: FAIL {error}")

ranked = sorted(estimate.items(), key=lambda item: item[1])[: args.count]
if len(ranked) < args.count:
    sys.exit(f"slack_correlation: FAIL only {len(ranked)} endpoints in {args.estimate}")
missing = [name for name, _ in ranked if name not in signoff]
if missing:
    sys.exit(f"slack_correlation: FAIL {len(missing)} endpoints have no extracted slack, first {missing[0]}")

rows = [(name, slack, signoff[name], slack - signoff[name]) for name, slack in ranked]
worst = max(rows, key=lambda row: abs(row[3]))
mean = sum(row[3] for row in rows) / len(rows)
outside = [row for row in rows if abs(row[3]) > LIMIT_PS]
if args.out:
    with open(args.out, "w") as handle:
        handle.write("endpoint\testimate_ps\tsignoff_ps\tdifference_ps\n")
        for row in rows:
            handle.write("%s\t%.2f\t%.2f\t%+.2f\n" % row)
print(f"slack_correlation: {len(rows)} worst endpoints, mean difference {mean:+.1f} ps, largest {worst[3]:+.1f} ps at "
      f"{worst[0]}, {len(outside)} beyond {LIMIT_PS:.0f} ps")
if outside:
    print("slack_correlation: FAIL estimate and sign-off disagree")
    sys.exit(1)
