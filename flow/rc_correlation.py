#!/usr/bin/env python3
# Layer RC correlation of global route against extraction

import argparse
import hashlib
import os
import re
import shlex
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from flat_timing import corner_parasitics, same_layout

SCRIPT = Path(__file__).with_name("rc_correlation.tcl")
TABLE = Path(__file__).with_name("layer_rc.tcl")
MIN_LENGTH_UM = 200.0
MEDIAN_LIMIT = 0.10
BAND = 0.20
SHARE_LIMIT = 0.90


def fail(text):
    print(f"rc_correlation: FAIL: {text}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"cannot run, {path} is missing")
    return Path(path)


def routed_lengths(def_path, vias=False, use="SIGNAL"):
    """{net: {layer: um}} for the routed nets of one use (signal nets by default) of a DEF, and with vias {net: {via: count}} as well."""
    units = None
    lengths = {}
    counts = {}
    in_nets = False
    statement = []
    with open(def_path) as stream:
        for line in stream:
            if not in_nets:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["NETS"]:
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                if statement[0] != "-":
                    fail(f"unparsed net statement in {def_path}: {' '.join(statement[:6])}")
                name, layers, placed = net_lengths(statement, use)
                if layers is not None:
                    lengths[name] = {layer: value / units for layer, value in layers.items()}
                    counts[name] = placed
                statement = []
    if units is None or not in_nets:
        fail(f"{def_path} has no units or no NETS section")
    return (lengths, counts) if vias else lengths


def net_lengths(words, wanted="SIGNAL"):
    """The net's name, its wire length per layer in database units and its vias by name (None for a net of another use)."""
    name = words[1]
    use = "SIGNAL"
    layers = defaultdict(float)
    placed = defaultdict(int)
    layer = None
    point = None
    at = 2
    while at < len(words):
        word = words[at]
        if word == "+" and words[at + 1] == "USE":
            use = words[at + 2]
            at += 3
            continue
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[at + 1]
            point = None
            at += 2
            continue
        if word == "(" and layer is not None:
            close = words.index(")", at)
            x, y = words[at + 1], words[at + 2]
            x = point[0] if x == "*" else float(x)
            y = point[1] if y == "*" else float(y)
            if point is not None:
                layers[layer] += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            at = close + 1
            # A name straight after a point is a via placed there
            if at < len(words) and words[at] not in ("(", "NEW", "RECT", "VIRTUAL", "MASK", "+", ";"):
                placed[words[at]] += 1
                at += 1
            continue
        if word == "RECT":
            at = words.index(")", at) + 1
            continue
        at += 1
    if use != wanted:
        return name, None, None
    return name, layers, placed


def run_phase(args, phase, level, level_dir, nets_file, spef=None):
    output = args.out / f"{level}.{phase}.tsv"
    environment = os.environ | {
        "LEVEL": level, "BUILD_DIR": str(level_dir), "TECH_DIR": str(args.tech_dir),
        "PARTITION_DIR": str(args.partition_dir / "abstract"), "CORNER": args.corner,
        "RC_PHASE": phase, "RC_NETS": str(nets_file), "RC_OUTPUT": str(output),
    }
    if spef:
        environment["RC_SPEF"] = str(spef)
    if args.estimate_spef:
        environment["RC_ESTIMATE_SPEF"] = str(args.estimate_spef)
    log = args.out / f"{level}.{phase}.log"
    with open(log, "w") as stream:
        code = subprocess.call(shlex.split(args.pnr) + [str(SCRIPT)], env=environment,
                               stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    if code != 0 or "nets asked" not in text:
        print("\n".join(text.splitlines()[-10:]))
        fail(f"{level} {phase} session did not finish (exit {code}), see {log}")
    print(f"rc_correlation: {level} {text.split('rc_correlation: ')[-1].strip()}")
    delays = {}
    with open(output) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"unparsed line in {output}: {line.strip()}")
            delays[fields[0]] = (float(fields[1]), fields[3])
    return delays


def extracted_spef(level, level_dir, run_dir, corner, out):
    """The sign-off run's extraction at the corner for this layout, else the flow's scaled to the corner.

    The estimate takes the corner's capacitance from the layer table's scale, so the extraction is read at
    the same corner.
    """
    run_def = run_dir / "layout/final.def"
    run_spef = run_dir / f"parasitics/{corner}.spef"
    if run_spef.is_file() and run_def.is_file() and same_layout(run_def, level_dir / "final.def"):
        return run_spef
    return corner_parasitics(need(level_dir / "final.spef"), out / level, corner)


def table_origin(level, level_dir):
    """Whether the layer table was fitted on this layout, which the fit names by a hash of its DEF."""
    found = re.search(rf"^# {level}: .*\(([0-9a-f]{{12}})\)", need(TABLE).read_text(), re.M)
    if not found:
        return "from a fit that names no layout"
    digest = hashlib.sha256()
    with open(level_dir / "final.def", "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest()[:12] == found.group(1):
        return "fitted on this layout"
    return f"fitted on another layout ({found.group(1)}); fit it again after a new route"


def correlate(args, level, level_dir):
    need(level_dir / "8_global_route.odb")
    need(level_dir / "final.odb")
    if args.spef and args.spef != args.estimate_spef:
        need(args.spef)
    spef = args.spef or extracted_spef(level, level_dir, args.signoff_dir / level, args.corner, args.out)
    print(f"rc_correlation: {level} extracted parasitics from {spef}")
    print(f"rc_correlation: {level} layer table {table_origin(level, level_dir)}")

    # Pick the long signal nets and the layer that carries most of each
    lengths = routed_lengths(need(level_dir / "final.def"))
    long_nets = {}
    for name, layers in lengths.items():
        total = sum(layers.values())
        if total > MIN_LENGTH_UM:
            long_nets[name] = max(layers, key=layers.get)
    print(f"rc_correlation: {level} {len(lengths)} routed signal nets, {len(long_nets)} over {MIN_LENGTH_UM:.0f} um")
    if not long_nets:
        fail(f"{level} has no signal net over {MIN_LENGTH_UM:.0f} um")
    nets_file = args.out / f"{level}.nets.txt"
    nets_file.write_text("\n".join(long_nets) + "\n")

    # Time the same nets on global routes and on extracted wires
    estimated = run_phase(args, "estimated", level, level_dir, nets_file)
    extracted = run_phase(args, "extracted", level, level_dir, nets_file, spef)

    # Compare a net only where both stages time the same driver and loads
    # A buffer or a new cell put in after global route makes another net,
    # whose estimate was never made.
    errors = defaultdict(list)
    unmatched = 0
    rebuilt = 0
    for name, layer in long_nets.items():
        if name not in estimated or name not in extracted or extracted[name][0] <= 0.0:
            unmatched += 1
            continue
        if estimated[name][1] != extracted[name][1]:
            rebuilt += 1
            continue
        errors[layer].append(estimated[name][0] / extracted[name][0] - 1.0)
    matched = sum(len(values) for values in errors.values())
    print(f"rc_correlation: {level} {matched} nets compared, {unmatched} not found at both stages, "
          f"{rebuilt} with other pins or cells after global route")
    if matched < 0.9 * len(long_nets):
        fail(f"{level}: only {matched} of {len(long_nets)} long nets could be compared")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Layer RC correlation of global route against extraction")
    parser.add_argument("--level", nargs=2, action="append", metavar=("MODULE", "DIR"), required=True)
    parser.add_argument("--partition-dir", type=Path, required=True)
    parser.add_argument("--tech-dir", type=Path, required=True)
    parser.add_argument("--signoff-dir", type=Path, required=True)
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--spef", type=Path, help="extracted parasitics to use in place of the runs' own")
    parser.add_argument("--estimate-spef", type=Path, help="also write the global-route estimate here")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    rows = []
    for level, level_dir in args.level:
        for layer, values in sorted(correlate(args, level, Path(level_dir)).items()):
            median = statistics.median(values)
            share = sum(abs(value) <= BAND for value in values) / len(values)
            ok = abs(median) <= MEDIAN_LIMIT and share >= SHARE_LIMIT
            rows.append((level, layer, len(values), median, share, ok))

    # Print the table and judge each layer
    print()
    print(f"{'level':12} {'layer':10} {'nets':>6} {'median error':>13} {'within 20%':>11}  verdict")
    for level, layer, count, median, share, ok in rows:
        print(f"{level:12} {layer:10} {count:6d} {100 * median:12.1f}% {100 * share:10.1f}%  {'pass' if ok else 'FAIL'}")
    print()
    missed = [f"{level} {layer}" for level, layer, *_, ok in rows if not ok]
    if missed:
        fail(f"median beyond {100 * MEDIAN_LIMIT:.0f}% or under {100 * SHARE_LIMIT:.0f}% of nets within "
             f"{100 * BAND:.0f}% on {', '.join(missed)}")
    print(f"rc_correlation: PASS: {len(rows)} layers within targets")


if __name__ == "__main__":
    main()
