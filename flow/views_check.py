#!/usr/bin/env python3
# Top timed on the partition's views against flat timing of the same layouts

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import SCRIPT, liberty_files, partition_instances, read_summary

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SIDES = {"max": "setup", "min": "hold"}


def fail(text):
    print(f"views_check: FAIL: {text}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"cannot run, {path} is missing")
    return Path(path)


def read_endpoints(path):
    """{(side, pin): slack} from a timing session's endpoint table."""
    slacks = {}
    with open(need(path)) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"unparsed line in {path}: {line.strip()}")
            key = (fields[0], fields[1].replace("\\", ""))
            slacks[key] = min(float(fields[2]), slacks.get(key, float(fields[2])))
    return slacks


def unannotated(log):
    """The drivers that the session's annotation report lists without parasitics."""
    text = log.read_text()
    report = re.search(r"^Found (\d+) unannotated drivers\.\n((?: .*\n)*)", text, re.M)
    if not report:
        fail(f"{log} has no parasitic annotation report")
    names = {line.strip().replace("\\", "") for line in report.group(2).splitlines()}
    if len(names) != int(report.group(1)):
        fail(f"{log} lists {len(names)} unannotated drivers and counts {report.group(1)}")
    return names


def main():
    parser = argparse.ArgumentParser(description="Top timed on the partition's views against flat timing")
    parser.add_argument("--top", default="laurel_hrx")
    parser.add_argument("--partition", default="laurel_corr")
    parser.add_argument("--views", type=Path, required=True, help="folder of both levels' views")
    parser.add_argument("--partition-views", type=Path, help="partition views in place of those in --views")
    parser.add_argument("--top-srams", nargs="+", required=True)
    parser.add_argument("--partition-srams", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--tolerance", type=float, required=True, help="ns either way at any endpoint")
    parser.add_argument("--sta", default="sta -no_init -no_splash -threads 4 -exit")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for stale in args.out.glob("*"):
        if stale.is_file():
            stale.unlink()

    top = args.views / args.top
    part = args.partition_views or args.views / args.partition
    top_netlist = need(top / f"{args.top}.v")
    instances = partition_instances(top_netlist, args.partition)
    if not instances:
        fail(f"no instance of {args.partition} in {top_netlist}")
    print(f"views_check: {args.top} with {args.partition} as {' '.join(instances)}, views from {top} and {part}")

    # Time each mode and corner flat and on the views, two sessions at a time
    jobs = []
    for corner in args.corners:
        for mode in args.modes:
            common = {"FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_TOP": args.top,
                      "FLAT_TOP_NETLIST": str(top_netlist), "FLAT_TOP_SPEF": str(need(top / f"{args.top}_{corner}.spef")),
                      "FLAT_SDC": str(need(top / f"{args.top}_{mode}.sdc"))}
            flat_libs = liberty_files(corner, args.partition_srams + args.top_srams)
            view_libs = liberty_files(corner, args.top_srams) + [need(part / f"{args.partition}_{corner}.lib")]
            jobs.append(("flat", mode, corner, common | {
                "FLAT_PARTITIONS": " ".join(instances), "FLAT_PIN_SLACKS": "1",
                "FLAT_LIBS": " ".join(map(str, flat_libs)),
                "FLAT_PARTITION_NETLIST": str(need(part / f"{args.partition}.v")),
                "FLAT_PARTITION_SPEF": str(need(part / f"{args.partition}_{corner}.spef"))}))
            jobs.append(("views", mode, corner, common | {
                "FLAT_PARTITIONS": "", "FLAT_LIBS": " ".join(map(str, view_libs)),
                "FLAT_PARTITION_NETLIST": "", "FLAT_PARTITION_SPEF": ""}))

    def run(job):
        kind, mode, corner, environment = job
        folder = args.out / kind
        folder.mkdir(exist_ok=True)
        tag = f"{mode}_{corner}"
        log = folder / f"{tag}.log"
        started = time.time()
        with open(log, "w") as stream:
            code = subprocess.call(shlex.split(args.sta) + [str(SCRIPT)], env=os.environ | environment | {"FLAT_OUT": str(folder)},
                                   stdout=stream, stderr=subprocess.STDOUT)
        text = log.read_text()
        if code != 0 or f"s {tag} done" not in text or re.search(r"^Error", text, re.M):
            print("\n".join(text.splitlines()[-10:]))
            fail(f"{kind} {tag} did not finish (exit {code}), see {log}")
        print(f"views_check: {kind:5} {tag} timed in {time.time() - started:.0f} s", flush=True)
        return kind, tag

    with ThreadPoolExecutor(max_workers=2) as pool:
        list(pool.map(run, sorted(jobs, key=lambda job: job[0])))

    # Compare the top's endpoints, partition pins included, between the two
    print()
    print(f"{'mode/corner':22} {'check':5} {'endpoints':>9} {'flat WNS':>9} {'views WNS':>10} {'diff':>7} "
          f"{'worst diff':>10} {'over':>5}  worst endpoint")
    faults, rows, notes = [], [], []
    for corner in args.corners:
        for mode in args.modes:
            tag = f"{mode}_{corner}"
            flat = read_endpoints(args.out / f"flat/{tag}.endpoints.tsv")
            views = read_endpoints(args.out / f"views/{tag}.endpoints.tsv")
            read_summary(args.out / f"views/{tag}.summary")
            # Drivers without parasitics (unloaded memory outputs) must be the same top nets in both
            inside = tuple(f"{instance}/" for instance in instances)
            bare_flat = unannotated(args.out / f"flat/{tag}.log")
            bare_views = unannotated(args.out / f"views/{tag}.log")
            bare_top = {name for name in bare_flat if not name.startswith(inside)}
            if bare_top != bare_views:
                faults.append(f"{tag}: drivers without parasitics differ, {len(bare_top)} flat and "
                              f"{len(bare_views)} on the views")
            notes.append(f"{tag}: {len(bare_views)} top drivers and {len(bare_flat) - len(bare_top)} "
                         f"partition drivers without parasitics")
            for side, check in SIDES.items():
                shared = [pin for (each, pin) in views if each == side and (side, pin) in flat]
                alone = [pin for (each, pin) in views if each == side and (side, pin) not in flat]
                if not shared:
                    fail(f"{tag} {check}: no endpoint in both sessions")
                if len(alone) > 0.01 * len(shared):
                    faults.append(f"{tag} {check}: {len(alone)} endpoints of the views session are not timed flat "
                                  f"({' '.join(alone[:3])})")
                deltas = {pin: views[(side, pin)] - flat[(side, pin)] for pin in shared}
                worst_pin = max(deltas, key=lambda pin: abs(deltas[pin]))
                flat_wns = min(flat[(side, pin)] for pin in shared)
                views_wns = min(views[(side, pin)] for pin in shared)
                over = [pin for pin, delta in deltas.items() if abs(delta) > args.tolerance]
                print(f"{tag:22} {check:5} {len(shared):9d} {flat_wns:9.3f} {views_wns:10.3f} "
                      f"{views_wns - flat_wns:+7.3f} {deltas[worst_pin]:+10.3f} {len(over):5d}  {worst_pin}")
                rows.append((tag, check, len(shared), flat_wns, views_wns, deltas[worst_pin], len(over)))
                if abs(views_wns - flat_wns) > args.tolerance:
                    faults.append(f"{tag} {check}: WNS {views_wns:.3f} ns on the views against {flat_wns:.3f} ns flat")
                if over:
                    faults.append(f"{tag} {check}: {len(over)} endpoints differ by more than {args.tolerance} ns, "
                                  f"worst {worst_pin} by {deltas[worst_pin]:+.3f} ns")
    with open(args.out / "figures.tsv", "w") as stream:
        stream.write("mode_corner\tcheck\tendpoints\tflat_wns_ns\tviews_wns_ns\tworst_diff_ns\tover\n")
        for row in rows:
            stream.write("\t".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    print()
    for note in notes:
        print(f"views_check: {note}")
    print("views_check: the views WNS rests on the partition's abstract and is an estimate; the flat WNS is not")
    if faults:
        for fault in faults:
            print(f"views_check: {fault}")
        fail(f"{len(faults)} differences beyond {args.tolerance} ns or gaps between the views and flat timing")
    print(f"views_check: PASS: {len(rows)} mode, corner and check figures within {args.tolerance} ns at every endpoint")


if __name__ == "__main__":
    main()
