#!/usr/bin/env python3
"""Gating comparison runs"""

import argparse
import pathlib
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

VERDICT = re.compile(r"^COMPARE (PASS|FAIL) (.*)$")
PASSED = re.compile(r"(\d+) edges, (\d+) signals, (\d+) checks, (\d+) reference reads skipped, "
                    r"(\d+) report words, digest (\w+)")
SIGNALS = re.compile(r", (\d+) signals$")
TIMEOUT_S = 1800

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def run_one(binary, period_ns, logs, name, events):
    """Run one stimulus and return its row of the summary"""
    row = {"name": name, "edges": "-", "signals": "-", "checks": "-", "skipped": "-", "words": "-", "digest": "-",
           "verdict": "ERROR", "first": "", "seconds": 0.0}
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
                match = SIGNALS.search(line)
                if match:
                    row["signals"] = match.group(1)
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
    match = PASSED.search(row["first"])
    if row["verdict"] == "PASS" and match:
        row["edges"], row["signals"], row["checks"], row["skipped"], row["words"], row["digest"] = match.groups()
        row["first"] = "none"
    elif row["verdict"] == "FAIL" and row.get("difference"):
        row["edges"] = re.search(r"edge (\d+)", row["difference"]).group(1)
        row["checks"] = re.search(r"(\d+) checks", row["first"]).group(1)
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
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when some run reports a difference")
    parser.add_argument("runs", nargs="*", help="NAME=EVENTS")
    options = parser.parse_args()

    # Collect the runs, committed cases first
    runs = [tuple(item.split("=", 1)) for item in options.runs]
    if options.stimulus_list:
        listing = pathlib.Path(options.stimulus_list)
        if not listing.is_file():
            print(f"compare: no stimulus list {listing}")
            return 1
        for line in listing.read_text().splitlines():
            if line.strip():
                name, path = line.split()
                runs.append((name, path))
    binary = pathlib.Path(options.binary)
    if not binary.is_file():
        print(f"compare: no binary {binary}")
        return 1
    if not runs:
        print("compare: nothing to run")
        return 1
    logs = pathlib.Path(options.logs)
    logs.mkdir(parents=True, exist_ok=True)

    print(f"compare: {len(runs)} runs, {options.jobs} at a time: {' '.join(name for name, _ in runs)}", flush=True)
    start = time.time()
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        rows = list(pool.map(lambda run: run_one(binary, options.period_ns, logs, *run), runs))
    seconds = time.time() - start

    # Print the summary table
    print()
    print(f"{'stimulus':<26} {'verdict':<7} {'cycles':>8} {'signals':>7} {'checks':>11} {'skipped':>8} {'reports':>7} {'digest':>8} {'time':>6}  first difference")
    for row in rows:
        print(f"{row['name']:<26} {row['verdict']:<7} {row['edges']:>8} {row['signals']:>7} {row['checks']:>11} "
              f"{row['skipped']:>8} {row['words']:>7} {row['digest']:>8} {row['seconds']:>5.0f}s  {row['first']}")
    errors = sum(row["verdict"] == "ERROR" for row in rows)
    failed = sum(row["verdict"] == "FAIL" for row in rows)
    passed = sum(row["verdict"] == "PASS" for row in rows)
    print(f"compare: {passed} runs agree, {failed} differ, {errors} could not run, {seconds:.0f} s in all, logs in {logs}")

    # Decide the verdict
    if errors:
        print("compare: FAIL, a run ended without a verdict")
        return 1
    if options.expect_difference:
        if failed:
            print(f"compare: the faulty copy differs in {failed} of {len(rows)} runs, as it must")
            return 0
        print("compare: FAIL, the comparison passed the faulty copy")
        return 1
    if failed:
        print("compare: FAIL")
        return 1
    print("compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
