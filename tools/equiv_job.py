#!/usr/bin/env python3
"""Job file of an eqcheck proof."""

import argparse
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top", required=True)
parser.add_argument("--golden", required=True, help="reference written by gatesyn ref")
parser.add_argument("--candidate", required=True, help="netlist, in a folder below the job's")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE")
parser.add_argument("--findings", help="findings of gatesyn ref")
parser.add_argument("--budget", type=int, default=900, help="wall seconds")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--output", required=True)
options = parser.parse_args()


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# The reference leaves x where the RTL has undriven bits or incomplete cases
# The netlist may then take any value there, so the golden x is a don't-care.
golden_x = "free"
if options.findings:
    with open(options.findings) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    if kinds & {"x", "undriven", "full_case", "parallel_case"}:
        golden_x = "dont_care"
        print(f"equiv_job: golden_x dont_care, because the reference holds {sorted(kinds)}")

boxes = options.golden + ".boxes"
libraries = [os.path.realpath(path) for path in options.lib]
constants = ", ".join(item.replace("=", ": ") for item in options.hold)

lines = [
    "input_paths:",
    f"  - {quoted([options.golden, boxes])}",
    f"  - {quoted([options.candidate, boxes])}",
    f"verilog_design1_top: '{options.top}'",
    f"verilog_design2_top: '{options.top}'",
    f"liberty_files: {quoted(libraries)}",
    "mode: replace",
    f"golden_x: {golden_x}",
    "coarse_cells: true",
    f"clock: {quoted(options.clock)}",
]
if constants:
    lines.append(f"constants: {{{constants}}}")
# Several clocks need the control rule off; crossings are then left to sign-off
if len(options.clock) > 1:
    lines.append("control_rule: off")
lines += [
    "report_json: report.json",
    "log_file: eqcheck.log",
    f"threads: {options.threads}",
    f"budget_wall_s: {options.budget}",
]

missing = [path for path in libraries if not os.path.isfile(path)]
if missing:
    sys.exit(f"equiv_job: missing Liberty {missing}")
with open(options.output, "w") as job:
    job.write("\n".join(lines) + "\n")
print(f"equiv_job: wrote {options.output}")
