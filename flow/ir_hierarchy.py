#!/usr/bin/env python3
# Static IR drop summed over the partition and the top

import argparse
import csv
import json
import re
import sys
from pathlib import Path

ITEM = re.compile(r"^([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), ([-+0-9.eE]+) mV at (\S+)")


def fail(text):
    print(f"ir_hierarchy: FAIL: {text}")
    sys.exit(1)


def level_drops(report_path):
    """{net: (percent, millivolts, instance)} from a sign-off report's ir check."""
    if not report_path.is_file():
        fail(f"cannot run, {report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot read {report_path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        state = "not run" if "ir" in report.get("not_run", []) else "absent"
        fail(f"{report_path} has no ir figures (verdict {report.get('verdict')}, ir check {state})")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = ITEM.match(item.get("text", ""))
        if not match:
            fail(f"{report_path}: ir item {item['name']} has no figure ({item.get('status')}: {item.get('text')})")
        drops[net] = (float(match.group(1)), float(match.group(2)), match.group(3))
    if not drops:
        fail(f"{report_path}: the ir check gives no drop for any supply net ({check.get('status')})")
    figures = check.get("figures", {})
    for name in ("ir_drop_pct", "ir_drop_mv"):
        if name not in figures:
            fail(f"{report_path}: the ir check has no figure {name}")
    return drops


def drop_at_instances(voltage_file, instances, supply_volts):
    """The worst drop in mV over the rows of the named instances, or None."""
    if not voltage_file.is_file():
        return None
    worst = None
    with open(voltage_file) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or "Instance" not in rows[0] or "Voltage" not in rows[0]:
        fail(f"unparsed voltage file {voltage_file}")
    # A ground net sits near 0 V, a power net near the supply
    nominal = supply_volts if sum(float(row["Voltage"]) for row in rows) / len(rows) > supply_volts / 2 else 0.0
    for row in rows:
        if row["Instance"].replace("\\", "") in instances:
            drop = 1e3 * abs(float(row["Voltage"]) - nominal)
            worst = drop if worst is None else max(worst, drop)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Static IR drop summed over the partition and the top")
    parser.add_argument("--top-run", type=Path, required=True)
    parser.add_argument("--partition-run", type=Path, required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--limit-pct", type=float, default=2.5)
    parser.add_argument("--supply", type=float, default=1.2)
    args = parser.parse_args()

    top = level_drops(args.top_run / "report.json")
    partition = level_drops(args.partition_run / "report.json")
    print(f"ir_hierarchy: top {args.top_run}, partition {args.partition_run}")
    limit_mv = args.limit_pct / 100 * args.supply * 1e3

    rows = []
    for net, (partition_pct, partition_mv, where) in sorted(partition.items()):
        if net not in top:
            fail(f"the partition's supply {net} has no drop at the top ({', '.join(sorted(top))})")
        top_pct, top_mv, top_where = top[net]
        # Take the top's drop at the partition pins where its voltages are kept, else its worst
        supply_volts = top_mv / top_pct * 100 / 1e3 if top_pct > 0 else args.supply
        at_pins = drop_at_instances(args.top_run / f"ir/{net}.voltage.csv", set(args.instances), supply_volts)
        if at_pins is None:
            top_part, basis = top_mv, f"top's worst, at {top_where}"
        else:
            top_part, basis = at_pins, "top at the partition pins"
        total_mv = top_part + partition_mv
        total_pct = 100 * total_mv / (supply_volts * 1e3)
        rows.append((net, top_part, partition_mv, total_mv, total_pct, basis))

    print(f"{'net':6} {'top mV':>8} {'partition mV':>13} {'total mV':>9} {'total %':>8}  top figure")
    for net, top_part, partition_mv, total_mv, total_pct, basis in rows:
        print(f"{net:6} {top_part:8.2f} {partition_mv:13.2f} {total_mv:9.2f} {total_pct:8.2f}  {basis}")
    over = [f"{net} {total_mv:.1f} mV ({total_pct:.2f}%)" for net, _, _, total_mv, total_pct, _ in rows
            if total_pct > args.limit_pct or total_mv > limit_mv]
    if over:
        fail(f"over {args.limit_pct}% ({limit_mv:.0f} mV): {'; '.join(over)}")
    print(f"ir_hierarchy: PASS: {len(rows)} supply nets within {args.limit_pct}% ({limit_mv:.0f} mV) over both levels")


if __name__ == "__main__":
    main()
