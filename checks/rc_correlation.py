#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

LIMIT_PCT = 5.0
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(text):
    print(f"rc_correlation: FAIL {text}")
    sys.exit(1)


def estimated_capacitance(path):
    caps = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cap = line.rstrip("\n").split("\t")
            caps[name.replace("\\", "")] = float(cap)
    return caps


def setup_capacitance(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\w+)\s+.*-capacitance\s+([0-9.eE+-]+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


# per-net wire length on each layer, in um, from the DEF's routed nets; nets with a non-default rule are left out
def routed_lengths(path):
    lengths = {}
    units = 1000.0
    in_nets = False
    net = None
    skip = False
    statement = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        head = re.match(r"\s*-\s+(\S+)", text)
        if not head or "NONDEFAULTRULE" in text:
            continue
        net = head.group(1).replace("\\", "")
        per_layer = {}
        for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            words = segment.split()
            if not words or words[0] not in LAYERS + ["M1", "M8", "M9"]:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                    per_layer[layer] = per_layer.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / units
                else:
                    x, y = float(x), float(y)
                previous = (x, y)
        vias = len(re.findall(r"\)\s+\w*[Vv][Ii][Aa]\w*", text))
        if per_layer:
            lengths[net] = (per_layer, vias)
    return lengths


# total capacitance of each net in fF, from the SPEF
def spef_capacitance(path):
    scale = 1.0
    caps = {}
    names = {}
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"FF": 1.0, "PF": 1000.0}[unit.upper()]
        elif line.startswith("*") and re.match(r"\*\d+\s", line) and not caps:
            index, name = line.split()[:2]
            names[index] = name.replace("\\", "")
        elif line.startswith("*D_NET"):
            _, name, total = line.split()[:3]
            caps[names.get(name, name.replace("\\", ""))] = float(total) * scale
    return caps


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout_def", required=True)
parser.add_argument("--spef", required=True, help="OpenRCX's parasitics of the routed block")
parser.add_argument("--estimate", required=True, help="the flow's estimated wire capacitance of each net on the routed block")
parser.add_argument("--rc", required=True, help="the set_layer_rc file under test")
parser.add_argument("--estimate-rc", help="the set_layer_rc file that the estimate was made with, if another")
parser.add_argument("--out")
args = parser.parse_args()

try:
    setup = setup_capacitance(args.rc)
    made_with = setup_capacitance(args.estimate_rc) if args.estimate_rc else setup
    lengths = routed_lengths(args.layout_def)
    caps = spef_capacitance(args.spef)
    estimate = estimated_capacitance(args.estimate)
except (OSError, KeyError, ValueError, StopIteration) as error:
    fail(error)

nets = [net for net in lengths if net in caps and net in estimate]
if len(nets) < 1000:
    fail(f"only {len(nets)} routed nets have both an estimate and an extraction")
missing = [layer for layer in LAYERS if layer not in setup]
if missing:
    fail(f"no set_layer_rc capacitance for {' '.join(missing)} in {args.rc}")

# Each net's capacitance, estimated and extracted, is shared out over the layers in proportion to its routed length
# on each, and each layer's shares are summed. A least-squares fit of fF/um per layer is printed beside it; it moved by
# up to 5% between placements on its own, so it is not judged.
columns = LAYERS + ["M1"]
matrix = numpy.array([[lengths[net][0].get(layer, 0.0) for layer in columns] + [lengths[net][1]] for net in nets])
extracted = numpy.array([caps[net] for net in nets])
estimated = numpy.array([estimate[net] for net in nets])
routed = matrix[:, : len(LAYERS)]
keep = routed.sum(axis=1) > 0
shares = routed[keep] / routed[keep].sum(axis=1, keepdims=True)

# the estimate follows each layer's value in proportion, for a file other than the one it was made with
scale = numpy.array([setup[layer] / made_with[layer] for layer in LAYERS])
estimated = estimated[keep] * (shares @ scale)
extracted = extracted[keep]
estimate_by_layer = shares.T @ estimated
rcx_by_layer = shares.T @ extracted
fit_rcx = numpy.linalg.lstsq(matrix[keep], extracted, rcond=None)[0]
fit_estimate = numpy.linalg.lstsq(matrix[keep], estimated, rcond=None)[0]
totals = routed.sum(axis=0)

lines = ["layer\tlength_um\tsetup_ff_per_um\testimate_ff\topenrcx_ff\terror_pct\tfit_estimate_ff_per_um\tfit_openrcx_ff_per_um"]
failed = []
for index, layer in enumerate(LAYERS):
    error = 100.0 * (estimate_by_layer[index] - rcx_by_layer[index]) / rcx_by_layer[index]
    lines.append("%s\t%.0f\t%.4f\t%.0f\t%.0f\t%+.1f\t%.4f\t%.4f" % (layer, totals[index], setup[layer], estimate_by_layer[index],
                                                                 rcx_by_layer[index], error, fit_estimate[index], fit_rcx[index]))
    if abs(error) > LIMIT_PCT:
        failed.append(layer)
lines.append(f"# {int(keep.sum())} nets; whole block: estimate {estimated.sum():.0f} fF, OpenRCX {extracted.sum():.0f} fF "
             f"({100.0 * (estimated.sum() - extracted.sum()) / extracted.sum():+.1f}%)")
print("\n".join(lines))
if args.out:
    open(args.out, "w").write("\n".join(lines) + "\n")
if failed:
    fail(f"layers {' '.join(failed)} off by more than {LIMIT_PCT:.0f}%")
print("rc_correlation: every layer within %.0f%%" % LIMIT_PCT)
