#!/usr/bin/env python3
# Scan chain trace of a routed netlist

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((\{[^}]*\}|[^(){}]*)\)")
PASS_THROUGH = {"A": re.compile(r"^sg13g2_(buf|dlygate|inv)"), "D": re.compile(r"^sg13g2_dl")}


def connections(text):
    """Map each pin bit to its net, with a concatenation split from its top bit down."""
    pins = {}
    for pin, expression in PIN.findall(text):
        expression = expression.strip()
        if not expression.startswith("{"):
            pins[pin] = expression
            continue
        nets = [net.strip() for net in expression[1:-1].split(",")]
        for bit, net in enumerate(reversed(nets)):
            pins[f"{pin}[{bit}]"] = net
    return pins


def read_netlist(path):
    """Return {module: {instance: (cell, {pin: net})}} of a flat netlist file."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"scan_chains: {error}")
    modules = {}
    for body in re.split(r"^module\s+", text, flags=re.M)[1:]:
        name = body.split(None, 1)[0].rstrip("(")
        body = body.split("endmodule")[0]
        instances = {}
        for cell, instance, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            instances[instance.strip()] = (cell, connections(pins))
        modules[name] = instances
    return modules


def drivers_of(instances):
    """Map each net to the instance and pin that drive it."""
    outputs = ("Q", "X", "Y", "GCLK", "L_HI", "L_LO")
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs or pin.startswith("scan_out"):
                drivers[net] = (name, pin)
    return drivers


def trace(instances, out_net, in_net, partitions):
    """Walk from a scan output back to its input and count the scan flops."""
    drivers = drivers_of(instances)
    net = out_net
    flops = 0
    inversions = 0
    seen = set()
    while net != in_net:
        if net in seen or net not in drivers:
            return None, f"broken at net {net}"
        seen.add(net)
        name, pin = drivers[net]
        cell, pins = instances[name]
        if "SCD" in pins:
            flops += 1
            net = pins["SCD"]
        elif cell in partitions:
            bit = int(re.search(r"\[(\d+)\]", pin).group(1))
            length, message = partitions[cell][bit]
            if length is None:
                return None, f"{name}: {message}"
            flops += length
            net = pins[f"scan_in[{bit}]"]
        else:
            for through, pattern in PASS_THROUGH.items():
                if pattern.match(cell) and through in pins:
                    inversions += cell.startswith("sg13g2_inv")
                    net = pins[through]
                    break
            else:
                return None, f"stops at {cell} {name}"
    if inversions % 2:
        return None, f"inverted {inversions} times"
    return flops, "ok"


def stitched_lengths(path):
    """Chain lengths and partition crossings from a scan stitching log."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"scan_chains: {error}")
    lengths = {int(chain): int(flops) for chain, flops in re.findall(r"scan_stitch: chain (\d+), (\d+) flops", text)}
    crossings = {int(chain): instance for chain, instance in re.findall(r"scan_stitch: chain (\d+) passes through (\S+)", text)}
    return lengths, crossings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--log", required=True, help="scan stitching log of the level")
    parser.add_argument("--partition", help="netlist of the partition")
    parser.add_argument("--partition-log", help="scan stitching log of the partition")
    parser.add_argument("--partition-module", default="laurel_corr")
    parser.add_argument("--partition-chains", type=int, default=2)
    parser.add_argument("--plusargs", required=True, help="file for the simulator's length plusargs")
    args = parser.parse_args()

    # Read the lengths from the stitching logs
    lengths, crossings = stitched_lengths(args.log)
    if crossings:
        if not args.partition_log:
            sys.exit(f"scan_chains: {args.log} passes chains through partitions, give --partition-log")
        partition_lengths, _ = stitched_lengths(args.partition_log)
        for chain, instance in crossings.items():
            bit = chain % args.partition_chains
            if bit not in partition_lengths:
                sys.exit(f"scan_chains: {args.partition_log} gives no length for chain {bit}")
            lengths[chain] = partition_lengths[bit]
    missing = [chain for chain in range(args.chains) if chain not in lengths]
    if missing:
        sys.exit(f"scan_chains: {args.log} gives no length for chains {missing}")

    # Trace the netlists and note where they disagree with the logs
    partitions = {}
    if args.partition:
        instances = read_netlist(args.partition).get(args.partition_module)
        if not instances:
            sys.exit(f"scan_chains: no module {args.partition_module} in {args.partition}")
        partitions[args.partition_module] = [
            trace(instances, f"scan_out[{index}]", f"scan_in[{index}]", {})
            for index in range(args.partition_chains)
        ]
    instances = read_netlist(args.netlist).get(args.module)
    if not instances:
        sys.exit(f"scan_chains: no module {args.module} in {args.netlist}")
    for chain in range(args.chains):
        traced, message = trace(instances, f"scan_out[{chain}]", f"scan_in[{chain}]", partitions)
        note = "" if traced == lengths[chain] else f", traced {message if traced is None else traced}"
        print(f"scan_chains: chain {chain}: {lengths[chain]} flops{' through ' + crossings[chain] if chain in crossings else ''}{note}")

    with open(args.plusargs, "w") as output:
        output.write("".join(f"+length{chain}={lengths[chain]}\n" for chain in range(args.chains)))


if __name__ == "__main__":
    main()
