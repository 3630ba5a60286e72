#!/usr/bin/env python3
# Flip-flops that keep an enable multiplexer

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Synthesis names each flip-flop after its register and the generic cell it
# was mapped from, and an E in that cell (DFFE, SDFFE) marks a load enable.
FLIP_FLOP = re.compile(r"^\s*(sg13g2_\w+)\s+\\(\S+)\$_(\w+?)_\s*\(")
REGISTER_CELL = re.compile(r"^\s*(sg13g2_(?:s?dfr\w*|sdf\w*))\s")

GROUPS = (
    ("live configuration fields and page", lambda name: name.startswith("u_config.")),
    ("tracker window end", lambda name: name.endswith(".window_end")),
    ("rebuild chips", lambda name: name == "u_rebuild.chips"),
    ("tracker compare and action flags", lambda name: ".u_tracker" in name),
    ("other enable flip-flops", lambda name: True),
)


def fail(text):
    print(f"enable_flops: FAIL: {text}")
    sys.exit(1)


def read_flip_flops(path):
    """Register name and generic cell of every flip-flop of a flat netlist."""
    if not Path(path).is_file():
        fail(f"cannot run, {path} is missing")
    named = []
    cells = 0
    for line in open(path):
        if REGISTER_CELL.match(line):
            cells += 1
            match = FLIP_FLOP.match(line)
            if match:
                named.append((re.sub(r"\[\d+\]$", "", match.group(2)), match.group(3)))
    if cells == 0:
        fail(f"{path} holds no flip-flop")
    if len(named) != cells:
        fail(f"{cells - len(named)} of {cells} flip-flops in {path} lack the cell suffix of synthesis, "
             "so their enables cannot be read")
    return named


def main():
    parser = argparse.ArgumentParser(description="Flip-flops that keep an enable multiplexer, by group")
    parser.add_argument("netlist", help="synthesized or routed netlist of the partition")
    args = parser.parse_args()

    named = read_flip_flops(args.netlist)
    enabled = [name for name, cell in named if "E" in cell.split("_")[0]]
    print(f"enable_flops: {args.netlist}, {len(named)} flip-flops, {len(enabled)} with an enable multiplexer")

    # Sort into the groups of the specification's table
    counts = Counter()
    registers = {}
    for name in enabled:
        group = next(label for label, member in GROUPS if member(name))
        counts[group] += 1
        registers.setdefault(group, Counter())[name] += 1
    for label, _ in GROUPS:
        print(f"{label:38s} {counts[label]:5d}")
    print(f"{'all':38s} {len(enabled):5d}")

    print("registers of the last group:")
    for name, count in sorted(registers.get(GROUPS[-1][0], {}).items()):
        print(f"  {name:40s} {count:3d}")


if __name__ == "__main__":
    main()
