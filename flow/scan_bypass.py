#!/usr/bin/env python3
# Scan chain fault for the shift check

import argparse
import re
import sys

from scan_chains import read_netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    args = parser.parse_args()

    instances = read_netlist(args.netlist).get(args.module)
    if not instances:
        sys.exit(f"scan_bypass: no module {args.module} in {args.netlist}")

    # Find a scan flop fed straight from another one's output
    by_output = {pins["Q"]: name for name, (cell, pins) in instances.items() if "SCD" in pins and "Q" in pins}
    for name, (cell, pins) in instances.items():
        previous = by_output.get(pins.get("SCD"))
        if previous and previous != name:
            break
    else:
        sys.exit("scan_bypass: no flop follows another directly")

    # Feed it from the input of the flop before, which drops that flop from the chain
    skipped_input = instances[previous][1]["SCD"]
    text = open(args.netlist).read()
    match = re.search(r"\s" + re.escape(name) + r"\s*\(.*?\);", text, re.S)
    body = match.group(0)
    changed = re.sub(r"\.SCD\(\s*" + re.escape(pins["SCD"]) + r"\s*\)", lambda _: f".SCD({skipped_input} )", body, count=1)
    if changed == body:
        sys.exit(f"scan_bypass: cannot rewrite the scan input of {name}")
    open(args.output, "w").write(text[:match.start()] + changed + text[match.end():])
    print(f"scan_bypass: {name.strip()} now takes {skipped_input.strip()}, which skips {previous.strip()}")


if __name__ == "__main__":
    main()
