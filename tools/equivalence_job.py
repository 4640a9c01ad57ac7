#!/usr/bin/env python3
import argparse
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", nargs="+", required=True, help="synthesis stage folders, given to the checker as hints")
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="txsched")
parser.add_argument("--wall", type=int, default=900)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--golden", help="a netlist to take the place of the reference that is written from the RTL")
args = parser.parse_args()

inputs = os.path.join(args.out, "inputs")
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(inputs)

# a layout netlist without scan_out, which the reference leaves out too
def layout_netlist(path):
    text = open(path).read()
    text = re.sub(r",\s*\n\s*scan_out\)", ")", text, count=1)
    text = re.sub(r"^\s*output \[15:0\] scan_out;\n", " wire [15:0] scan_out;\n", text, count=1, flags=re.M)
    return re.sub(r"^\s*TAPCELL_\w+ \S+ \(\);\n", "", text, flags=re.M)


open(os.path.join(inputs, "net.v"), "w").write(layout_netlist(args.netlist))

# The golden netlist is kept beside the inputs and put in place of the reference once that has been written, which
# also writes the boxes of the macros.
if args.golden:
    open(os.path.join(args.out, "golden.v"), "w").write(layout_netlist(args.golden))

# the hints are copied, since the checker refuses a path through a link; an ECO's netlist takes the hints of both
# syntheses, the one that its unchanged logic came from and the one of its patch
hints = []
for index, stages in enumerate(args.stages):
    hint = os.path.join("inputs", "stages" if index == 0 else f"stages_{index}")
    shutil.copytree(stages, os.path.join(args.out, hint))
    hints.append(f"'{hint}'")

libraries = ", ".join(f"'{os.path.abspath(lib)}'" for lib in args.libs)
job = f"""input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_fabric']
control_rule: off
constants: {{scan_en: 0, test_mode: 0}}
reset: {{rst_core_n: 0, rst_fabric_n: 0}}
reset_cycles: 4
unset_registers: chosen_after_reset
hints: [{', '.join(hints)}]
budget_wall_s: {args.wall}
threads: {args.threads}
report_json: report.json
log_file: equivalence.detail.log
"""
open(os.path.join(args.out, "job.yaml"), "w").write(job)
