#!/usr/bin/env python3
# Flat timing of the top with its routed partitions

import argparse
import filecmp
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).with_name("flat_timing.tcl")


def fail(text):
    print(f"flat_timing: FAIL: {text}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"cannot run, {path} is missing")
    return Path(path)


def sram_corner(corner):
    # The memories' fast views are characterised at -55 C where the cells use -40 C
    return corner.replace("m40C", "m55C")


def liberty_files(corner, srams):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    files = [platform / f"sg13g2_stdcell_{corner}.lib"]
    files += [sram_dir / f"{sram}_{sram_corner(corner)}.lib" for sram in srams]
    return [need(path) for path in files]


def layout_lines(path):
    """Sorted lines of a DEF, with the members of its groups as one sorted list."""
    text = path.read_text()
    groups = []
    start = text.find("\nGROUPS ")
    if start >= 0:
        end = text.index("END GROUPS", start)
        groups = sorted(text[start:end].split())
        text = text[:start] + text[end:]
    return sorted(text.splitlines()), groups


def same_layout(first, second):
    """True when two DEF files hold the same lines, in any order."""
    if filecmp.cmp(first, second, shallow=False):
        return True
    # Sign-off writes the DEF again, which can reorder lines and the members
    # of a group across lines
    if first.stat().st_size != second.stat().st_size:
        return False
    return layout_lines(first) == layout_lines(second)


# Sign-off scales IHP's nominal extraction to the maximum capacitance at the
# slow corner and the minimum at the fast one
CAPACITANCE_SPREAD = {"slow_1p08V_125C": 1.12, "typ_1p20V_25C": 1.0, "fast_1p32V_m40C": 0.88}


def corner_parasitics(spef, out, corner):
    """A copy of the flow's nominal extraction in the capacitance unit of the corner."""
    text = spef.read_text()
    unit = re.search(r"^\*C_UNIT (\S+) (\S+)$", text, re.M)
    if not unit or corner not in CAPACITANCE_SPREAD:
        fail(f"cannot scale {spef} to {corner}")
    scaled = float(unit.group(1)) * CAPACITANCE_SPREAD[corner]
    out.mkdir(parents=True, exist_ok=True)
    copy = out / f"final_{corner}.spef"
    copy.write_text(f"{text[:unit.start()]}*C_UNIT {scaled:g} {unit.group(2)}{text[unit.end():]}")
    return copy


def level_views(level_dir, run_dir, corner):
    """Netlist, parasitics and a note of where they came from, for one level."""
    flow_def = need(level_dir / "final.def")
    run_def = run_dir / "layout/final.def"
    run_netlist = run_dir / "layout/final.v"
    run_spef = run_dir / f"parasitics/{corner}.spef"
    if run_spef.is_file() and run_netlist.is_file() and run_def.is_file():
        # Use the sign-off extraction only for the layout that the flow holds now
        if same_layout(run_def, flow_def):
            return run_netlist, run_spef, f"sign-off extraction {run_spef}"
        note = f"flow {level_dir}/final.spef (sign-off run {run_dir} is of another layout)"
    else:
        note = f"flow {level_dir}/final.spef (no sign-off extraction in {run_dir})"
    return need(level_dir / "final.v"), need(level_dir / "final.spef"), note


def partition_instances(netlist, module):
    pattern = re.compile(rf"^\s*{re.escape(module)}\s+(\S+)\s*\(")
    with open(netlist) as stream:
        return [match.group(1) for line in stream if (match := pattern.match(line))]


def read_summary(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                fail(f"unparsed line in {path}: {line.strip()}")
            figures[fields[0]] = float(fields[1])
    for key in ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns"):
        if key not in figures:
            fail(f"{path} has no {key}")
    return figures


def read_crossing(path):
    rows = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"unparsed line in {path}: {line.strip()}")
            rows.append((fields[0], float(fields[1]), fields[2], fields[3]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its routed partitions")
    parser.add_argument("--top", default="laurel_hrx")
    parser.add_argument("--partition", default="laurel_corr")
    parser.add_argument("--top-dir", type=Path, required=True)
    parser.add_argument("--partition-dir", type=Path, required=True)
    parser.add_argument("--signoff-dir", type=Path, required=True)
    parser.add_argument("--top-run", help="sign-off run of the top in --signoff-dir, by default the top's name")
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    parser.add_argument("--sdc-dir", type=Path, default=Path("constraints"))
    parser.add_argument("--sta", default="sta -no_init -no_splash -threads 4 -exit")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    top_run = args.signoff_dir / (args.top_run or args.top)

    args.out.mkdir(parents=True, exist_ok=True)
    for stale in args.out.glob("*"):
        if stale.is_file():
            stale.unlink()

    # Find the partition copies
    top_netlist = need(args.top_dir / "final.v")
    instances = partition_instances(top_netlist, args.partition)
    if not instances:
        fail(f"no instance of {args.partition} in {top_netlist}")
    print(f"flat_timing: {args.top} with {args.partition} as {' '.join(instances)}")

    # Time each mode and corner in a session of its own
    results = {}
    for corner in args.corners:
        libs = liberty_files(corner, args.srams)
        top_v, top_spef, top_note = level_views(args.top_dir, top_run, corner)
        part_v, part_spef, part_note = level_views(args.partition_dir, args.signoff_dir / args.partition, corner)
        # Without a sign-off run, time the flow's extraction at the capacitance sign-off would use
        if top_spef == args.top_dir / "final.spef":
            top_spef = corner_parasitics(top_spef, args.out / args.top, corner)
            top_note += f", capacitance times {CAPACITANCE_SPREAD[corner]:g}"
        if part_spef == args.partition_dir / "final.spef":
            part_spef = corner_parasitics(part_spef, args.out / args.partition, corner)
            part_note += f", capacitance times {CAPACITANCE_SPREAD[corner]:g}"
        print(f"flat_timing: {corner} {args.top} parasitics from {top_note}")
        print(f"flat_timing: {corner} {args.partition} parasitics from {part_note}")
        for mode in args.modes:
            tag = f"{mode}_{corner}"
            sdc = need(args.sdc_dir / f"{args.top}_{mode}.sdc")
            environment = os.environ | {
                "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_OUT": str(args.out),
                "FLAT_TOP": args.top, "FLAT_PARTITIONS": " ".join(instances),
                "FLAT_LIBS": " ".join(str(path) for path in libs),
                "FLAT_TOP_NETLIST": str(top_v), "FLAT_TOP_SPEF": str(top_spef),
                "FLAT_PARTITION_NETLIST": str(part_v), "FLAT_PARTITION_SPEF": str(part_spef),
                "FLAT_SDC": str(sdc),
            }
            log = args.out / f"{tag}.log"
            print(f"flat_timing: {tag} running, log {log}", flush=True)
            started = time.time()
            with open(log, "w") as stream:
                code = subprocess.call(shlex.split(args.sta) + [str(SCRIPT)], env=environment,
                                       stdout=stream, stderr=subprocess.STDOUT)
            text = log.read_text()
            if code != 0 or f"s {tag} done" not in text or re.search(r"^Error", text, re.M):
                print("\n".join(text.splitlines()[-15:]))
                fail(f"{tag} did not finish (exit {code}), see {log}")
            results[tag] = read_summary(args.out / f"{tag}.summary")
            results[tag]["crossing"] = read_crossing(args.out / f"{tag}.crossing.tsv")
            print(f"flat_timing: {tag} took {time.time() - started:.0f} s")

    # Print the totals and the worst crossings
    print()
    print(f"{'mode/corner':28} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    failed = []
    for tag, figures in results.items():
        print(f"{tag:28} {figures['setup_wns_ns']:10.3f} {figures['setup_tns_ns']:10.3f} "
              f"{figures['hold_wns_ns']:10.3f} {figures['hold_tns_ns']:10.3f}")
        for side in ("setup", "hold"):
            if figures[f"{side}_wns_ns"] < 0:
                failed.append(f"{tag} {side} WNS {figures[f'{side}_wns_ns']:.3f} ns")
    print()
    print("Worst paths across a partition edge (slack ns, startpoint, endpoint):")
    for tag, figures in results.items():
        for side, label in (("max", "setup"), ("min", "hold")):
            rows = sorted((row for row in figures["crossing"] if row[0] == side), key=lambda row: row[1])
            if not rows:
                fail(f"{tag} has no {label} path across a partition edge")
            for _, slack, start, end in rows[:3]:
                print(f"  {tag} {label:5} {slack:8.3f}  {start} -> {end}")
    print()
    if failed:
        fail("negative slack: " + "; ".join(failed))
    print(f"flat_timing: PASS: {len(results)} mode/corner sessions, no negative setup or hold slack")


if __name__ == "__main__":
    main()
