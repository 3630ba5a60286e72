#!/usr/bin/env python3
# Buffers, inverters and ties that layout adds

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["4_global_place", "4_spare_cells", "5_scan_stitch", "6_detail_place", "7_clock_tree",
          "8_global_route", "9_detail_route", "10_eco"]
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
DELAY = re.compile(r"^sg13g2_dlygate")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
CLASSES = ["clock tree", "reset tree", "scan enable", "other fanout over 8", "slew, fanout 8 or less",
           "setup repair", "hold repair", "long nets", "ports"]
FANOUT_LIMIT = 8


def fail(text):
    print(f"buffer_census: FAIL: {text}")
    sys.exit(1)


def read_lines(path):
    if not Path(path).is_file():
        fail(f"cannot run, {path} is missing")
    return open(path).read().splitlines()


def plain(name):
    return name.replace("\\", "")


def section(lines, keyword, path):
    """Lines between KEYWORD n ; and END KEYWORD."""
    start = next((i for i, line in enumerate(lines) if line.startswith(keyword + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END " + keyword)), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no {keyword} section")
    return lines[start + 1:end]


def read_components(path):
    """{instance: (master, x, y)} of a DEF."""
    components = {}
    text = " ".join(section(read_lines(path), "COMPONENTS", path))
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement)
        if not match:
            fail(f"{path}: component not read: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        x, y = (int(place.group(1)), int(place.group(2))) if place else (None, None)
        components[plain(name)] = (master, x, y)
    return components


def read_nets(path):
    """{net: [(instance or PIN, pin)]} of a DEF, without the wiring."""
    nets = {}
    current = None
    for line in section(read_lines(path), "NETS", path):
        words = line.strip()
        if words.startswith("- "):
            match = re.match(r"-\s+(\S+)(.*)$", words)
            current = plain(match.group(1))
            nets[current] = []
            words = match.group(2)
        elif current is None:
            fail(f"{path}: net line before any net: {words[:80]}")
        elif not words.startswith("("):
            continue
        head = words.split("+")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            nets[current].append((plain(instance), plain(pin)))
    return nets


def read_areas(lef):
    areas = {}
    master = None
    for line in read_lines(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            areas[master] = float(words[1]) * float(words[3])
    if not areas:
        fail(f"{lef} gives no cell size")
    return areas


def synthesized_names(path):
    names = set()
    for line in read_lines(path):
        match = re.match(r"^\s*sg13g2_\w+\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
        if match:
            names.add(plain(match.group(1)))
    if not names:
        fail(f"{path} holds no cell")
    return names


def stage_names(path):
    """Instance names of a stage's DEF, from its COMPONENTS lines alone."""
    names = set()
    for line in section(read_lines(path), "COMPONENTS", path):
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            names.add(plain(words[1]))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build_dir", help="a level's build folder, such as build/corr")
    parser.add_argument("--stage", default="final", help="the stage's DEF to count, final by default")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    args = parser.parse_args()
    folder = Path(args.build_dir)

    # Read the routed layout, its netlist before layout and each stage's cells
    layout = folder / f"{args.stage}.def"
    components = read_components(layout)
    nets = read_nets(layout)
    areas = read_areas(args.lef)
    synthesized = synthesized_names(folder / "synth.v")
    first_stage = {}
    for stage in STAGES[:STAGES.index(args.stage) + 1] if args.stage in STAGES else STAGES:
        for name in stage_names(folder / f"{stage}.def"):
            first_stage.setdefault(name, stage)

    # Drivers and loads of every net
    driver = {}
    loads = {}
    net_of = {}
    for net, pins in nets.items():
        source = None
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                continue
            if instance not in components:
                fail(f"net {net} names {instance}, which is not a component")
            if pin in OUTPUTS or re.match(r"[AB]_DOUT", pin):
                source = (instance, pin)
        if source is None:
            ports = [pin for instance, pin in pins if instance == "PIN"]
            source = ("PIN", ports[0]) if ports else None
        driver[net] = source
        loads[net] = [item for item in pins if item != source]

    # Hold repair may have made a repeater of another kind into a delay cell
    def is_repeater(instance):
        master = components[instance][0] if instance != "PIN" else ""
        return (REPEATER.match(master) or DELAY.match(master)) and not instance.startswith("spare_")

    def output_net(instance):
        for pin in ("X", "Y"):
            if (instance, pin) in net_of:
                return net_of[(instance, pin)]
        fail(f"repeater {instance} has no output net")

    # Trace each repeater to the net that its tree serves
    def root_of(instance):
        for _ in range(1000):
            net = net_of.get((instance, "A"))
            if net is None:
                fail(f"repeater {instance} has no input net")
            source = driver[net]
            if source is None or not is_repeater(source[0]):
                return net
            instance = source[0]
        fail(f"repeater {instance} sits in a loop")

    trees = {}

    def tree_of(net):
        if net in trees:
            return trees[net]
        cells = []
        sink_pins = Counter()
        depth = 0
        stack = [(net, 0)]
        while stack:
            current, level = stack.pop()
            depth = max(depth, level)
            for instance, pin in loads[current]:
                if is_repeater(instance) and pin == "A":
                    cells.append(instance)
                    stack.append((output_net(instance), level + 1))
                else:
                    sink_pins[pin] += 1
        trees[net] = (cells, sink_pins, depth)
        return trees[net]

    def kind_of(root):
        cells, sink_pins, depth = tree_of(root)
        sinks = sum(sink_pins.values())
        source = driver[root]
        if sink_pins["CLK"] + sink_pins["A_CLK"] + sink_pins["GATE_N"] > sinks / 2:
            return "clock tree"
        if source and source[0] != "PIN" and TIE.match(components[source[0]][0]):
            return "tie"
        if sink_pins["RESET_B"] > sinks / 2:
            return "reset tree"
        if sink_pins["SCE"] > sinks / 2:
            return "scan enable"
        return "other fanout over 8" if sinks > FANOUT_LIMIT else "slew, fanout 8 or less"

    # Classify every repeater and delay cell that layout added
    counts = defaultdict(Counter)
    area = Counter()
    roots_by_kind = defaultdict(set)
    for name, (master, x, y) in components.items():
        if name in synthesized or name.startswith("spare_"):
            continue
        if not (REPEATER.match(master) or DELAY.match(master)):
            continue
        stage = first_stage.get(name, "11_finish")
        if name.startswith("hold"):
            kind = "hold repair"
        elif name.startswith("long_net_buffer"):
            kind = "long nets"
        elif re.match(r"(input|output)\d+$|scan_out_buffer_|partition_output_", name):
            kind = "ports"
        else:
            root = root_of(name)
            kind = kind_of(root)
            if kind in ("other fanout over 8", "slew, fanout 8 or less") and stage in STAGES[4:] \
                    and name.startswith("rebuffer"):
                kind = "setup repair"
            roots_by_kind[kind].add(root)
        if kind == "tie":
            fail(f"{name} buffers a tie net")
        if master not in areas:
            fail(f"no size for {master}")
        counts[kind][stage] += 1
        area[kind] += areas[master]

    # Ties and their loads
    tie_loads = Counter()
    for net, source in driver.items():
        if source and source[0] != "PIN" and TIE.match(components[source[0]][0]):
            group = "spare" if source[0].startswith("spare_") else "design"
            tie_loads[(group, len(loads[net]))] += 1
    ties = sum(count for (group, _), count in tie_loads.items() if group == "design")
    spare_ties = sum(count for (group, _), count in tie_loads.items() if group == "spare")
    pins = sum(size * count for (group, size), count in tie_loads.items() if group == "design")

    # Report by class and by the stage that added them
    used_stages = [stage for stage in STAGES + ["11_finish"] if any(counts[kind][stage] for kind in counts)]
    print(f"buffer_census: {layout}")
    header = f"{'class':24} {'cells':>6} {'area_um2':>9}" + "".join(f" {stage:>14}" for stage in used_stages)
    print(header)
    for kind in CLASSES:
        row = f"{kind:24} {sum(counts[kind].values()):6d} {area[kind]:9.0f}"
        print(row + "".join(f" {counts[kind][stage]:14d}" for stage in used_stages))
    total = sum(sum(counts[kind].values()) for kind in CLASSES)
    print(f"{'all':24} {total:6d} {sum(area.values()):9.0f}")

    # Fanout trees against the least count that the limit allows
    print(f"{'fanout tree':24} {'roots':>6} {'sinks':>7} {'cells':>6} {'least':>6} {'depth':>6}")
    for kind in ("reset tree", "scan enable", "other fanout over 8"):
        roots = roots_by_kind[kind]
        sinks = [sum(tree_of(root)[1].values()) for root in roots]
        cells = sum(len(tree_of(root)[0]) for root in roots)
        least = sum(max(0, math.ceil((count - FANOUT_LIMIT) / (FANOUT_LIMIT - 1))) for count in sinks)
        depth = max((tree_of(root)[2] for root in roots), default=0)
        print(f"{kind:24} {len(roots):6d} {sum(sinks):7d} {cells:6d} {least:6d} {depth:6d}")

    repeaters = [master for name, (master, x, y) in components.items()
                 if (REPEATER.match(master) or DELAY.match(master)) and not name.startswith("spare_")]
    cells = [master for name, (master, x, y) in components.items()
             if not name.startswith("spare_") and master in areas and not re.match(r"sg13g2_(fill|decap)", master)]
    print(f"repeaters in all: {len(repeaters)}, {sum(areas[master] for master in repeaters):.0f} um2, "
          f"{sum(1 for name in components if name in synthesized and REPEATER.match(components[name][0]))} of them "
          f"from synthesis; cells {len(cells)}, {sum(areas[master] for master in cells):.0f} um2 without spares and macros")
    print(f"ties: {ties} ({spare_ties} more in spare clusters), {pins} loads, {areas['sg13g2_tiehi'] * ties:.0f} um2")
    print("ties by load count: " + " ".join(f"{size}:{count}" for (group, size), count in sorted(tie_loads.items())
                                              if group == "design"))


if __name__ == "__main__":
    main()
