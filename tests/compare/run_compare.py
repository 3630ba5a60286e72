#!/usr/bin/env python3
"""Comparison runs"""

import argparse
import pathlib
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

VERDICT = re.compile(r"^COMPARE (PASS|FAIL) (.*)$")
COUNT = re.compile(r"^(\d+) (.+)$")
MASKED = re.compile(r"^compare \S+: masked differences by group:(.*)$")
TIMEOUT_S = 1800

# Summary columns, named after the counts of the verdict line
COLUMNS = [("edges", "cycles"), ("signals", "signals"), ("groups", "groups"), ("ports", "ports"),
           ("checks", "checks"), ("reference reads skipped", "skipped"), ("masked differences", "masked"),
           ("report words", "reports"), ("digest", "digest")]

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def counts(text):
    """Counts of an opening or verdict line, such as 324012 edges or digest 5a1e8f69"""
    result = {}
    for item in text.split(": ", 1)[-1].split(", "):
        match = COUNT.match(item)
        if match:
            result[match.group(2)] = match.group(1)
        elif item.startswith("digest "):
            result["digest"] = item.split()[1]
    return result


def run_one(binary, period_ns, logs, name, events):
    """Run one stimulus and return its row of the summary"""
    row = {"name": name, "counts": {}, "masked": {}, "verdict": "ERROR", "first": "", "seconds": 0.0}
    if not pathlib.Path(events).is_file():
        row["first"] = f"no file {events}"
        say(f"compare {name}: no file {events}")
        return row

    # Stream the progress lines and keep the whole log
    start = time.time()
    log_path = logs / f"{name}.log"
    command = [str(binary), f"+events={events}", f"+name={name}", f"+period_ns={period_ns}"]
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(TIMEOUT_S, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            if line.startswith(("compare ", "COMPARE ", "DIFFERENCE ")):
                say(line)
            if line.startswith(f"compare {name}: ") and " events from " in line:
                row["counts"].update(counts(line))
            match = MASKED.match(line)
            if match:
                items = match.group(1).split()
                row["masked"] = {group: int(count) for group, count in zip(items[::2], items[1::2])}
            match = VERDICT.match(line)
            if match:
                row["verdict"] = match.group(1)
                row["first"] = match.group(2)
            if line.startswith("DIFFERENCE ") and not row.get("difference"):
                row["difference"] = line.split(" ", 2)[2]
        status = process.wait()
        timer.cancel()
    row["seconds"] = time.time() - start

    # Take the counts from the verdict line
    if row["verdict"] == "PASS":
        row["counts"].update(counts(row["first"]))
        row["first"] = "none"
        if "edges" not in row["counts"]:
            row["verdict"] = "ERROR"
            row["difference"] = f"unparsed verdict line, log {log_path}"
    elif row["verdict"] == "FAIL" and row.get("difference"):
        row["counts"]["edges"] = re.search(r"edge (\d+)", row["difference"]).group(1)
        row["counts"]["checks"] = re.search(r"(\d+) checks", row["first"]).group(1)
        row["first"] = row["difference"]
    if status != 0 or row["verdict"] == "ERROR":
        row["verdict"] = "ERROR"
        row["first"] = f"exit {status}, no verdict line, log {log_path}" if not row.get("difference") else row["first"]
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period-ns", default="8.680")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--stimulus-list", help="file of NAME PATH lines from stimulus.py")
    parser.add_argument("--label", default="compare", help="name at the head of the closing lines")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when some run reports a difference")
    parser.add_argument("--first-group", metavar="GROUP",
                        help="with --expect-difference, every run that differs must differ first in GROUP")
    parser.add_argument("--expect-masked", action="append", metavar="GROUP",
                        help="pass only when every run agrees and GROUP differs in some unsampled cycle; "
                             "may be repeated")
    parser.add_argument("runs", nargs="*", help="NAME=EVENTS")
    options = parser.parse_args()
    label = options.label

    # Collect the runs, committed cases first
    runs = [tuple(item.split("=", 1)) for item in options.runs]
    if options.stimulus_list:
        listing = pathlib.Path(options.stimulus_list)
        if not listing.is_file():
            print(f"{label}: no stimulus list {listing}")
            return 1
        for line in listing.read_text().splitlines():
            if line.strip():
                name, path = line.split()
                runs.append((name, path))
    binary = pathlib.Path(options.binary)
    if not binary.is_file():
        print(f"{label}: no binary {binary}")
        return 1
    if not runs:
        print(f"{label}: nothing to run")
        return 1
    logs = pathlib.Path(options.logs)
    logs.mkdir(parents=True, exist_ok=True)

    print(f"{label}: {len(runs)} runs, {options.jobs} at a time: {' '.join(name for name, _ in runs)}", flush=True)
    start = time.time()
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        rows = list(pool.map(lambda run: run_one(binary, options.period_ns, logs, *run), runs))
    seconds = time.time() - start

    # Print the summary table
    shown = [(key, title) for key, title in COLUMNS if any(key in row["counts"] for row in rows)]
    print()
    print(f"{'stimulus':<26} {'verdict':<7} " + " ".join(f"{title:>11}" for _, title in shown) + f" {'time':>6}  first difference")
    for row in rows:
        values = " ".join(f"{row['counts'].get(key, '-'):>11}" for key, _ in shown)
        print(f"{row['name']:<26} {row['verdict']:<7} {values} {row['seconds']:>5.0f}s  {row['first']}")
    errors = sum(row["verdict"] == "ERROR" for row in rows)
    failed = sum(row["verdict"] == "FAIL" for row in rows)
    passed = sum(row["verdict"] == "PASS" for row in rows)
    print(f"{label}: {passed} runs agree, {failed} differ, {errors} could not run, {seconds:.0f} s in all, logs in {logs}")

    # Decide the verdict
    if errors:
        print(f"{label}: FAIL, a run ended without a verdict")
        return 1
    if options.expect_difference:
        group = options.first_group
        elsewhere = [row["name"] for row in rows
                     if row["verdict"] == "FAIL" and group and f": group {group} " not in row["first"]]
        if elsewhere:
            print(f"{label}: FAIL, the first difference is outside group {group} in {' '.join(elsewhere)}")
            return 1
        if failed:
            print(f"{label}: the faulty copy differs in {failed} of {len(rows)} runs, as it must")
            return 0
        print(f"{label}: FAIL, the comparison passed the faulty copy")
        return 1
    if failed:
        print(f"{label}: FAIL")
        return 1
    if options.expect_masked:
        groups = options.expect_masked
        totals = {group: sum(row["masked"].get(group, 0) for row in rows) for group in groups}
        others = sorted({name for row in rows for name in row["masked"] if name not in groups})
        if others:
            print(f"{label}: FAIL, masked differences outside the expected groups: {' '.join(others)}")
            return 1
        unchanged = [group for group, total in totals.items() if total == 0]
        if unchanged:
            print(f"{label}: FAIL, the twin changed {' '.join(unchanged)} in no unsampled cycle")
            return 1
        found = ", ".join(f"{total} in {group}" for group, total in totals.items())
        print(f"{label}: PASS, masked differences {found}, none in a sampled cycle")
        return 0
    print(f"{label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
