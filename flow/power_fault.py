#!/usr/bin/env python3
# Faulty inputs for the power checks

import argparse
import csv
import json
import sys
from pathlib import Path


def fail(text):
    print(f"power_fault: FAIL: {text}")
    sys.exit(1)


def raise_report(args):
    """A copy of a sign-off run whose report gives more power than its instances add up to."""
    source = args.run.resolve()
    report_path = source / "report.json"
    if not report_path.is_file():
        fail(f"cannot run, {report_path} is missing")
    args.out.mkdir(parents=True, exist_ok=True)
    for entry in source.iterdir():
        if entry.name == "report.json":
            continue
        link = args.out / entry.name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(entry)
    report = json.loads(report_path.read_text())
    before = report["figures"]["power_mw"]
    report["figures"]["power_mw"] = before * args.scale
    (args.out / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    print(f"power_fault: {args.out}/report.json gives power_mw {before * args.scale:.4f} in place of {before:.4f}")


def raise_instance(args):
    """A copy of the measured table with one instance's power scaled."""
    if not args.table.is_file():
        fail(f"cannot run, {args.table} is missing")
    with open(args.table) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    found = False
    for row in rows:
        if row["instance"] == args.instance:
            before = float(row["total_mw"])
            for key in row:
                if key.endswith("_mw"):
                    row[key] = f"{float(row[key]) * args.scale:.6f}"
            found = True
    if not found:
        fail(f"{args.table} has no row {args.instance}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"power_fault: {args.out} gives {args.instance} {before * args.scale:.4f} mW in place of {before:.4f}")


def main():
    parser = argparse.ArgumentParser(description="Faulty inputs for the power checks")
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("report", help="raise power_mw in a linked copy of a sign-off run")
    report.add_argument("run", type=Path)
    report.add_argument("out", type=Path)
    report.add_argument("--scale", type=float, default=1.05)
    table = commands.add_parser("instance", help="raise one instance in a measured power table")
    table.add_argument("table", type=Path)
    table.add_argument("out", type=Path)
    table.add_argument("--instance", required=True)
    table.add_argument("--scale", type=float, required=True)
    args = parser.parse_args()
    if args.command == "report":
        raise_report(args)
    else:
        raise_instance(args)


if __name__ == "__main__":
    main()
