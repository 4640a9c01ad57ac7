#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap

SLACK_LIMIT_PS = 20.0
FLOW_ORDER = ["floorplan", "global_place", "place", "cts", "route", "eco", "finish"]
RC_COLUMNS = ["layer", "length_um", "setup_ff_per_um", "estimate_ff", "openrcx_ff", "error_pct",
              "fit_estimate_ff_per_um", "fit_openrcx_ff_per_um"]
SUMMARY = re.compile(r"(\w+): wns (-?[0-9.]+) ps, tns (-?[0-9.]+) ps, worst hold (-?[0-9.]+) ps, design area ([0-9.]+) um2$")


class RecordError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}")


def number(text, path, index):
    try:
        return float(text)
    except ValueError:
        raise RecordError(f"{path}:{index}: unparsed value '{text}'")


def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def heading(text):
    return [text, "-" * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


# wire capacitance per layer

def read_rc(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != RC_COLUMNS:
        raise RecordError(f"{path}:1: unexpected header")
    layers = []
    block = None
    for index, line in enumerate(lines[1:], start=2):
        if line.startswith("#"):
            match = re.fullmatch(r"# (\d+) nets; whole block: estimate (\d+) fF, OpenRCX (\d+) fF \(([+-][0-9.]+)%\)", line)
            if not match:
                raise RecordError(f"{path}:{index}: unparsed line")
            block = (int(match.group(1)), float(match.group(2)), float(match.group(3)), float(match.group(4)))
            continue
        fields = line.split("\t")
        if len(fields) != len(RC_COLUMNS) or not re.fullmatch(r"M\d", fields[0]):
            raise RecordError(f"{path}:{index}: unparsed line")
        layers.append([fields[0]] + [number(field, path, index) for field in fields[1:]])
    if not layers or block is None:
        raise RecordError(f"{path}: no layers or no whole-block line")
    return layers, block


# endpoint slack, from the own extraction or from sign-off's record, whose setup rows hold slack in ns

def read_timing(path):
    lines = read_lines(path)
    if not lines:
        raise RecordError(f"{path}: empty")
    slacks = {}
    plain = lines[0] == "endpoint\tslack_ps"
    for index, line in enumerate(lines[1:] if plain else lines, start=2 if plain else 1):
        fields = line.split("\t")
        if plain:
            if len(fields) != 2:
                raise RecordError(f"{path}:{index}: unparsed line")
            name, slack = fields[0], number(fields[1], path, index)
        elif fields[0] == "slack" and fields[1] == "max" and fields[2] in ("setup", "output setup"):
            if len(fields) < 6:
                raise RecordError(f"{path}:{index}: unparsed line")
            name, slack = fields[5], 1000.0 * number(fields[4], path, index)
        else:
            continue
        name = name.replace("\\", "")
        slacks[name] = min(slack, slacks.get(name, float("inf")))
    if not slacks:
        raise RecordError(f"{path}: no setup slack")
    return slacks


def read_slack_correlation(path):
    lines = read_lines(path)
    if not lines or lines[0] != "endpoint\testimate_ps\tsignoff_ps\tdifference_ps":
        raise RecordError(f"{path}:1: unexpected header")
    rows = []
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise RecordError(f"{path}:{index}: unparsed line")
        rows.append([fields[0].replace("\\", "")] + [number(field, path, index) for field in fields[1:]])
    if not rows:
        raise RecordError(f"{path}: no endpoints")
    return rows


# stage margins: which stage's margin each summary carries, and the margin itself

def read_settings(setup_path, margins):
    for index, line in enumerate(read_lines(setup_path), start=1):
        # a derivative's setup reads its base's first, and its own settings then override
        source = re.match(r"\s*source\s+\[file join \[file dirname \[info script\]\]((?:\s+[\w.]+)+)\]\s*$", line)
        if source:
            read_settings(os.path.join(os.path.dirname(setup_path), *source.group(1).split()), margins)
            continue
        match = re.match(r"\s*set\s+design\(setup_margin,(\w+)\)\s+(\S+)\s*$", line)
        if match:
            margins[match.group(1)] = number(match.group(2), setup_path, index)


def read_margins(setup_path, library):
    margins = {}
    read_settings(setup_path, margins)
    if not margins:
        raise RecordError(f"{setup_path}: no setup_margin settings")
    names = [name for name in FLOW_ORDER if os.path.exists(os.path.join(library, name + ".tcl"))]
    if not names:
        raise RecordError(f"{library}: no stage scripts")
    stages = []
    for name in names:
        path = os.path.join(library, name + ".tcl")
        for index, line in enumerate(read_lines(path), start=1):
            match = re.match(r"\s*report_stage\s+(\w+)(?:\s+(\w+))?\s*$", line)
            if match:
                margin_stage = match.group(2) or match.group(1)
                if margin_stage in margins:
                    stages.append((match.group(1), margin_stage, margins[margin_stage]))
    if not stages:
        raise RecordError(f"{library}: no stage reports with a setup margin")
    return stages


def read_summary(path):
    lines = read_lines(path)
    match = SUMMARY.fullmatch(lines[0]) if len(lines) == 1 else None
    if not match:
        raise RecordError(f"{path}:1: unparsed line")
    return float(match.group(2))


parser = argparse.ArgumentParser()
parser.add_argument("--flow", default="build/flow", help="build folder of the flow")
parser.add_argument("--block", default="flow/txsched", help="the block's settings")
parser.add_argument("--library", default="flow/lib", help="the flow's stage scripts")
parser.add_argument("--estimate-stage", default="route", help="the stage whose estimate the slack correlation read")
parser.add_argument("--estimate-parasitics", default="global-route parasitics",
                    help="what the estimate stage's routed timing before extraction rests on")
parser.add_argument("--final-timing", help="extracted slack of every endpoint; the own extraction unless given")
parser.add_argument("--out", required=True, help="reStructuredText fragment")
parser.add_argument("--run", default="", help="the run that the build belongs to")
parser.add_argument("--commit", default="", help="the commit that the build was made from")
parser.add_argument("--stages", choices=["all", "none"], default="all",
                    help="none for a build whose only stage is an ECO on another build, which has no stage margins")
args = parser.parse_args()

checks = os.path.join(args.flow, "checks")
reports = os.path.join(args.flow, "layout", "reports")
final_timing = args.final_timing or os.path.join(checks, "extracted.endpoints.tsv")
own_extraction = os.path.abspath(final_timing) == os.path.abspath(os.path.join(checks, "extracted.endpoints.tsv"))
try:
    rc_layers, rc_block = read_rc(os.path.join(checks, "rc_correlation.tsv"))
    slack_rows = read_slack_correlation(os.path.join(checks, "slack_correlation.tsv"))
    final = read_timing(final_timing)
    stages = read_margins(os.path.join(args.block, "setup.tcl"), args.library) if args.stages == "all" else []
    predicted = [(stage, margin_stage, margin, read_summary(os.path.join(reports, stage + ".summary")))
                 for stage, margin_stage, margin in stages]
    flow_final = read_summary(os.path.join(reports, "final.summary"))
except RecordError as error:
    sys.exit(f"correlation_record: FAIL {error}")

# The slack table must rest on the same final timing as the margins, or the two halves of the record disagree.
stale = [row[0] for row in slack_rows if row[0] not in final or abs(final[row[0]] - row[2]) > 0.01]
if stale:
    sys.exit(f"correlation_record: FAIL {len(stale)} endpoints of slack_correlation.tsv differ from {final_timing}, "
             f"first {stale[0]}")

final_wns = min(final.values())
source = "the own extraction (OpenRCX, slow corner)" if own_extraction else "sign-off's timing at SS"
out = []
if args.run or args.commit:
    named = ", ".join(part for part in (f"run {args.run}" if args.run else "", f"commit {args.commit}" if args.commit else "") if part)
    out += paragraph(f"These tables come from the build of {named}.")

out += heading("Wire capacitance")
out += paragraph(f"The {'route' if args.stages == 'all' else args.estimate_stage} stage's estimate of each net's wire capacitance is set against OpenRCX on the routed "
                 f"block, over {rc_block[0]:,} nets. Each net's capacitance is shared out over the layers by its "
                 f"routed length on each.")
rows = [[layer[0], f"{layer[1]:,.0f}", f"{layer[2]:.4f}", f"{layer[3]:,.0f}", f"{layer[4]:,.0f}", f"{layer[5]:+.1f}"]
        for layer in rc_layers]
rows.append(["block", f"{sum(layer[1] for layer in rc_layers):,.0f}", "", f"{rc_block[1]:,.0f}", f"{rc_block[2]:,.0f}",
             f"{rc_block[3]:+.1f}"])
out += table(["layer", "routed length (um)", "set_layer_rc (fF/um)", "estimate (fF)", "OpenRCX (fF)", "difference (%)"], rows)

differences = [row[3] for row in slack_rows]
largest = max(slack_rows, key=lambda row: abs(row[3]))
beyond = sum(1 for value in differences if abs(value) > SLACK_LIMIT_PS)
out += heading("Endpoint slack")
out += paragraph(f"The {args.estimate_stage} stage's {args.estimate_parasitics}, timed at the slow corner without "
                 f"stage margin by the same timer as sign-off, are set against {source} for the "
                 f"{len(slack_rows)} endpoints that the estimate ranks worst. A negative difference means that the "
                 f"estimate was the more pessimistic.")
out += table(["figure", "value"], [
    ["endpoints", f"{len(slack_rows)}"],
    ["mean difference", f"{sum(differences) / len(differences):+.1f} ps"],
    ["largest difference", f"{largest[3]:+.1f} ps (``{largest[0]}``)"],
    [f"beyond {SLACK_LIMIT_PS:.0f} ps", f"{beyond}"],
])
out += paragraph("The ten worst endpoints of the estimate are listed below.")
out += table(["endpoint", "estimate (ps)", "extracted (ps)" if own_extraction else "signed off (ps)", "difference (ps)"],
             [[f"``{row[0]}``", f"{row[1]:.1f}", f"{row[2]:.1f}", f"{row[3]:+.1f}"] for row in slack_rows[:10]],
             widths=[58, 14, 14, 14])

optimistic = [entry for entry in predicted if entry[3] > final_wns]
out += heading("Stage margins")
if args.stages == "none":
    out += paragraph(f"This build has no stage of its own with a setup margin: its only stage is the "
                     f"{args.estimate_stage} stage on another build's routed block. The final WNS is {final_wns:.1f} ps, "
                     f"from {source}. The flow's own final stage read {flow_final:.1f} ps on OpenRCX's parasitics.")
else:
    out += paragraph(f"Each stage reports its WNS with its setup margin added to the clocks' uncertainty, so that it "
                     f"predicts the final WNS and never a better one. The final WNS is {final_wns:.1f} ps, from "
                     f"{source}. The flow's own final stage read {flow_final:.1f} ps on OpenRCX's parasitics.")
    rows = [[stage, margin_stage, f"{margin:.0f}", f"{wns:.1f}", f"{wns - final_wns:+.1f}",
             "optimistic" if wns > final_wns else "pessimistic"] for stage, margin_stage, margin, wns in predicted]
    out += table(["stage", "margin of", "setup margin (ps)", "predicted WNS (ps)", "against final (ps)", "prediction"], rows)

with open(args.out, "w") as handle:
    handle.write(".. generated by scripts/correlation_record.py (make correlation-record) from a finished build\n\n")
    handle.write("\n".join(out).rstrip("\n") + "\n")
print(f"correlation_record: wrote {args.out}; rc block {rc_block[3]:+.1f}%, slack mean "
      f"{sum(differences) / len(differences):+.1f} ps, {beyond} beyond {SLACK_LIMIT_PS:.0f} ps, final WNS {final_wns:.1f} ps")
if optimistic:
    names = ", ".join(f"{stage} ({wns:.1f} ps)" for stage, _, _, wns in optimistic)
    sys.exit(f"correlation_record: FAIL {names} predicts a better WNS than the final {final_wns:.1f} ps")
