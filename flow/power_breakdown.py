#!/usr/bin/env python3
# Power breakdown of a sign-off power run

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from power_netlist import Netlist, NetlistError, read_liberty  # noqa: E402

SCRIPT = Path(__file__).with_name("power_clock_pins.tcl")
CELL_LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
INDEXED = re.compile(r"^(g_lane|g_element)\[\d+\]$")
TOLERANCE_PCT = 1.0


def fail(text):
    print(f"power_breakdown: FAIL: {text}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"cannot run, {path} is missing")
    return Path(path)


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def unit_of(name):
    """First hierarchical name of an instance, with the lane and element indices around it."""
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)[:-1]
    unit = []
    named = False
    for part in parts:
        if INDEXED.match(part):
            unit.append(part)
        elif not named:
            unit.append(part)
            named = True
        else:
            break
    return ".".join(unit) if named else "(top level)"


def folded(unit):
    return re.sub(r"\b(g_lane|g_element)\[\d+\]", r"\1[*]", unit)


def read_instances(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line {number} in {path}: {line.strip()}")
            try:
                rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                fail(f"unparsed figure on line {number} in {path}: {line.strip()}")
    return rows


def read_report(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path} has no power_mw figure (power check {report.get('checks', {}).get('power', {}).get('status')})")
    return report


def read_power_json(path):
    # OpenSTA escapes the brackets of instance names, which JSON does not allow
    try:
        entries = json.loads(need(path).read_text().replace("\\", ""))
    except json.JSONDecodeError as error:
        fail(f"cannot read {path}: {error}")
    return {entry["name"]: (entry["internal"], entry["switching"]) for entry in entries}


def read_activity(path):
    """{pin or port: toggle rate} from the run's activity.tcl."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        fail(f"no pin activity in {path}")
    return rates


def clock_pin_session(args, run, libraries, out):
    """Register power of the run, and what is left with only the clock pins toggling."""
    environment = dict(os.environ, POWER_RUN=str(run), POWER_OUT=str(out),
                       POWER_LIBS=" ".join(str(path) for path in libraries))
    log = out / "clock_pins.log"
    say(f"clock-pin session on {run}, log in {log}")
    started = time.time()
    with open(log, "w") as stream:
        code = subprocess.call(shlex.split(args.openroad) + [str(SCRIPT)], env=environment,
                               stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    if code != 0 or "power_clock_pins: " not in text or " s done" not in text:
        print(text[-2000:])
        fail(f"the clock-pin session ended with exit {code}, see {log}")
    for line in text.splitlines():
        if line.startswith("power_clock_pins: ") and "pins stopped" in line:
            say(line.split(": ", 1)[1])
    say(f"clock-pin session took {time.time() - started:.0f} s")
    return read_power_json(out / "registers_run.json"), read_power_json(out / "registers_clock.json"), log


def trace_clock(netlist, liberty, net, classes):
    """The gate or port at the root of a clock pin's net, through buffers and inverters."""
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return "port", net
        name, _pin = driver
        if classes[name] == "gate":
            return "gate", name
        cell = liberty[netlist.cells[name][0]]
        inputs = cell.inputs()
        if len(inputs) != 1:
            return "logic", name
        nets = netlist.pin_nets(name, inputs)
        if len(nets) != 1:
            return "logic", name
        net = nets[0]
    return "loop", net


def holds_own_output(netlist, liberty, name, classes):
    """The cell type driving D when one of its inputs is the register's own Q, else None."""
    cell_type, pins = netlist.cells[name]
    library = liberty[cell_type]
    data = pins.get("D", [])
    if len(data) != 1 or netlist.driver.get(data[0]) is None:
        return None
    outputs = set(netlist.pin_nets(name, library.outputs()))
    # Follow the output through buffers, which placement adds on long nets
    frontier = list(outputs)
    for _ in range(3):
        following = []
        for net in frontier:
            for load, _pin in netlist.loads.get(net, []):
                load_cell = liberty[netlist.cells[load][0]]
                if classes[load] == "logic" and len(load_cell.inputs()) == 1 and load_cell.name.startswith("sg13g2_buf"):
                    following.extend(netlist.pin_nets(load, load_cell.outputs()))
        outputs.update(following)
        frontier = following
    mux, _pin = netlist.driver[data[0]]
    if classes[mux] != "logic":
        return None
    mux_cell = liberty[netlist.cells[mux][0]]
    # An inverter from Q to D toggles the register and holds nothing
    if len(mux_cell.inputs()) < 2:
        return None
    if outputs & set(netlist.pin_nets(mux, mux_cell.inputs())):
        return mux_cell.name
    return None


def attribute_logic(netlist, liberty, classes, units):
    """Unit of each logic cell, from the nearest registers after it, else before it."""
    owner = {}

    def spread(seeds, step):
        votes = defaultdict(Counter)
        for name, unit in seeds:
            for neighbour in step(name):
                if classes.get(neighbour) == "logic" and neighbour not in owner:
                    votes[neighbour][unit] += 1
        while votes:
            assigned = []
            for name, counts in votes.items():
                if name in owner:
                    continue
                best = max(counts.values())
                owner[name] = min(unit for unit, count in counts.items() if count == best)
                assigned.append(name)
            votes = defaultdict(Counter)
            for name in assigned:
                for neighbour in step(name):
                    if classes.get(neighbour) == "logic" and neighbour not in owner:
                        votes[neighbour][owner[name]] += 1

    def drivers(name):
        cell_type, pins = netlist.cells[name]
        library = liberty[cell_type]
        for pin in library.inputs():
            if pin in library.clocks:
                continue
            for net in pins.get(pin, []):
                driver = netlist.driver.get(net)
                if driver:
                    yield driver[0]

    def loads(name):
        cell_type, pins = netlist.cells[name]
        for net in netlist.pin_nets(name, liberty[cell_type].outputs()):
            for load, _pin in netlist.loads.get(net, []):
                yield load

    ends = [(name, units[name]) for name, kind in classes.items() if kind in ("register", "gate", "sram", "partition")]
    spread(ends, drivers)
    forward = len(owner)
    starts = [(name, units[name]) for name, kind in classes.items() if kind in ("register", "sram", "partition")]
    spread(starts, loads)
    return owner, forward


def classify(netlist, liberty, partition_cell):
    classes = {}
    for name, (cell_type, _pins) in netlist.cells.items():
        cell = liberty[cell_type]
        if cell_type == partition_cell:
            classes[name] = "partition"
        elif cell.clock_gate:
            classes[name] = "gate"
        elif not cell_type.startswith("sg13g2_"):
            classes[name] = "sram"
        elif cell.sequential:
            classes[name] = "register"
        elif name.startswith(("clkbuf_", "clkload")):
            classes[name] = "tree"
        elif not cell.outputs():
            classes[name] = "physical"
        else:
            classes[name] = "logic"
    return classes


def breakdown(args):
    run = args.run
    out = args.out_dir
    out.mkdir(parents=True, exist_ok=True)
    report = read_report(run / "report.json")
    figures = report["figures"]
    signoff_mw = figures["power_mw"]
    instances_path = need(run / "power/instances.tsv")
    activity_path = need(run / "activity/activity.tcl")
    for path in (run / "layout/final.odb", run / "parasitics/typ_1p20V_25C.spef", run / "power/ports.sdc"):
        need(path)
    spef_head = (run / "parasitics/typ_1p20V_25C.spef").open().read(2000)
    if not re.search(r"^\*DIVIDER /$", spef_head, re.M):
        fail("the run's typical SPEF does not divide names with /, which the session expects")
    macro_libraries = sorted((run / "power").glob("macro*.lib"))
    libraries = [need(Path(os.environ["FLOW_HOME"]) / CELL_LIBERTY)] + macro_libraries
    say(f"{args.level}: run {run}, sign-off power_mw {signoff_mw:.3f}")

    # Read the netlist and the cells
    say(f"reading {args.netlist} and {len(libraries)} Liberty files")
    liberty = read_liberty(libraries)
    try:
        netlist = Netlist(need(args.netlist), args.level)
        netlist.connect(liberty)
    except NetlistError as error:
        fail(str(error))
    classes = classify(netlist, liberty, args.partition_cell)
    say(f"{len(netlist.cells)} instances: " + ", ".join(f"{count} {kind}" for kind, count in Counter(classes.values()).most_common()))

    # Match the run's instances with the netlist
    rows = read_instances(instances_path)
    missing = [name for name in netlist.cells if name not in rows]
    if missing:
        fail(f"{len(missing)} netlist instances are not in {instances_path}, such as {missing[0]}, so the netlist is of another layout")
    extra = {name: row for name, row in rows.items() if name not in netlist.cells}
    extra_active = [name for name, row in extra.items() if abs(row[1] + row[2]) > 1e-12]
    if extra_active:
        fail(f"{len(extra_active)} instances of the run with dynamic power are not in the netlist, such as {extra_active[0]}")
    for name, (cell_type, _pins) in netlist.cells.items():
        if rows[name][0] != cell_type:
            fail(f"{name} is {rows[name][0]} in the run and {cell_type} in the netlist")
    say(f"{len(rows)} rows in instances.tsv, {len(extra)} of them physical cells outside the netlist")

    # Units of the registers, gates and memories
    units = {}
    for name, kind in classes.items():
        if kind == "partition":
            units[name] = f"{name} pins"
        elif kind == "gate":
            # A gate cell sits in its wrapper (u_sum_gate.u_cell), which is no unit
            units[name] = unit_of(name.rsplit(".", 1)[0]) if "." in name else "(top level)"
        elif kind in ("register", "sram"):
            units[name] = unit_of(name)

    # Split each register into its clock pin and the rest
    registers = [name for name, kind in classes.items() if kind == "register"]
    session = out / f"session_{args.level}"
    session.mkdir(exist_ok=True)
    run_power, clock_power, _log = clock_pin_session(args, run, libraries, session)
    if set(run_power) != set(registers):
        fail(f"the session found {len(run_power)} registers, the netlist holds {len(registers)}")
    session_mw = 1e3 * sum(sum(value) for value in run_power.values())
    table_mw = 1e3 * sum(rows[name][1] + rows[name][2] for name in registers)
    say(f"registers with the run's activity: {session_mw:.4f} mW in the session, {table_mw:.4f} mW in instances.tsv")
    if abs(session_mw - table_mw) > 0.005 * table_mw:
        fail("the session does not reproduce the run's register power, so its clock-pin share cannot be used")

    # Trace clocks and enables
    rates = read_activity(activity_path)
    kinds = {}
    roots = Counter()
    enable_cells = Counter()
    for name in registers:
        cell_type, pins = netlist.cells[name]
        clock_pins = [pin for pin in liberty[cell_type].clocks if pin in pins]
        if len(clock_pins) != 1:
            fail(f"{name} ({cell_type}) has {len(clock_pins)} clock pins")
        root_kind, root = trace_clock(netlist, liberty, pins[clock_pins[0]][0], classes)
        roots[(root_kind, root if root_kind == "port" else "")] += 1
        mux = holds_own_output(netlist, liberty, name, classes)
        if root_kind == "gate":
            kinds[name] = "gated, with enable multiplexer" if mux else "gated"
        elif mux:
            kinds[name] = "enable multiplexer"
            enable_cells[mux] += 1
        else:
            kinds[name] = "ungated"
    say("register clocks: " + ", ".join(f"{count} from {kind} {root}".rstrip() for (kind, root), count in roots.items()))
    if roots.get(("loop", ""), 0) or roots.get(("logic", ""), 0):
        say("note: some register clocks come from logic cells and are counted as ungated")

    # Attribute the logic
    owner, forward = attribute_logic(netlist, liberty, classes, units)
    logic = [name for name, kind in classes.items() if kind == "logic"]
    say(f"{len(logic)} logic cells: {forward} by the registers they feed, {len(owner) - forward} by those feeding them, "
        f"{len(logic) - len(owner)} reach none")

    # Sum the groups
    def dynamic(name):
        return 1e3 * (rows[name][1] + rows[name][2])

    groups = []
    group_units = defaultdict(lambda: defaultdict(float))
    counts = Counter()
    for name, kind in classes.items():
        counts[kind] += 1
    clock_pin_mw = {name: 1e3 * sum(clock_power[name]) for name in registers}
    tree_mw = sum(dynamic(name) for name, kind in classes.items() if kind == "tree")
    gate_mw = sum(dynamic(name) for name, kind in classes.items() if kind == "gate")
    groups.append(("clock tree buffers", counts["tree"], tree_mw))
    groups.append(("clock gates", counts["gate"], gate_mw))
    groups.append(("register clock pins", counts["register"], sum(clock_pin_mw.values())))
    for name in registers:
        group_units[units[name]]["registers"] += 1
        group_units[units[name]]["clock_pins_mw"] += clock_pin_mw[name]
        group_units[units[name]]["register_mw"] += dynamic(name) - clock_pin_mw[name]
    for name in logic:
        unit = owner.get(name, "(no register)")
        group_units[unit]["logic_cells"] += 1
        group_units[unit]["logic_mw"] += dynamic(name)
    groups.append(("registers, data and output", counts["register"], sum(u["register_mw"] for u in group_units.values())))
    groups.append(("combinational logic", counts["logic"], sum(u["logic_mw"] for u in group_units.values())))
    for name, kind in sorted(classes.items()):
        if kind == "sram":
            groups.append((f"SRAM {name}", 1, dynamic(name)))
    partitions = sorted(name for name, kind in classes.items() if kind == "partition")
    partition_mw = None
    if partitions:
        if not args.partition_run:
            fail("the level holds partitions, so --partition-run is needed")
        partition_report = read_report(args.partition_run / "report.json")
        partition_mw = partition_report["figures"]["power_mw"]
        inside = sum(dynamic(name) + 1e3 * rows[name][3] for name in partitions)
        if inside:
            fail(f"the run gives the partition instances {inside:.4f} mW of their own")
        groups.append((f"partitions, {len(partitions)} x {partition_mw:.3f} mW", len(partitions), len(partitions) * partition_mw))
    physical_mw = sum(dynamic(name) for name, kind in classes.items() if kind == "physical")
    physical_mw += sum(1e3 * (row[1] + row[2]) for row in extra.values())
    groups.append(("antenna and fill cells", counts["physical"] + len(extra), physical_mw))
    leakage_mw = 1e3 * sum(row[3] for row in rows.values())
    groups.append(("leakage, every instance", len(rows), leakage_mw))
    total_mw = sum(mw for _name, _count, mw in groups)
    difference_pct = 100 * (total_mw - signoff_mw) / signoff_mw
    say(f"groups sum to {total_mw:.4f} mW, sign-off power_mw {signoff_mw:.4f} mW, difference {difference_pct:+.3f} %")

    # Registers by kind
    kind_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    clock_rate = max(rates.get(port, 0.0) for port in netlist.inputs)
    for name in registers:
        entry = kind_rows[kinds[name]]
        entry[0] += 1
        entry[1] += clock_pin_mw[name]
        entry[2] += dynamic(name) - clock_pin_mw[name]
        cell_type, pins = netlist.cells[name]
        clock_pin = next(iter(liberty[cell_type].clocks & set(pins)))
        entry[3] += rates.get(f"{name}.{clock_pin}", 0.0) / clock_rate

    result = {
        "level": args.level,
        "run": str(run),
        "netlist": str(args.netlist),
        "signoff_power_mw": signoff_mw,
        "total_mw": total_mw,
        "difference_pct": difference_pct,
        "groups": [{"group": name, "instances": count, "mw": mw} for name, count, mw in groups],
        "units": {unit: dict(values) for unit, values in sorted(group_units.items())},
        "kinds": {kind: {"registers": entry[0], "clock_pins_mw": entry[1], "register_mw": entry[2],
                         "clock_rate": entry[3] / entry[0]} for kind, entry in kind_rows.items()},
        "enable_cells": dict(enable_cells),
        "partition_run": str(args.partition_run) if partitions else None,
        "partition_mw": partition_mw,
        "figures": {key: value for key, value in figures.items() if key.endswith("power_mw") or key.startswith("workload")},
    }
    (out / f"breakdown_{args.level}.json").write_text(json.dumps(result, indent=1) + "\n")
    rst = write_rst(result, report, instances_path, rows, activity_path, clock_rate, args)
    path = out / f"breakdown_{args.level}.rst"
    path.write_text(rst)
    print_groups(result)
    say(f"wrote {path}")
    if abs(difference_pct) > TOLERANCE_PCT:
        fail(f"the groups differ from sign-off's power_mw by {difference_pct:+.2f} %, more than {TOLERANCE_PCT} %")


def print_groups(result):
    total = result["signoff_power_mw"]
    print(f"{'group':48s} {'mW':>9s} {'%':>6s}")
    for group in result["groups"]:
        print(f"{group['group']:48s} {group['mw']:9.4f} {100 * group['mw'] / total:6.2f}")
    print(f"{'sum of the groups':48s} {result['total_mw']:9.4f}")
    print(f"{'sign-off power_mw (report.json)':48s} {total:9.4f}")
    print(f"{'difference':48s} {result['total_mw'] - total:+9.4f} {result['difference_pct']:+6.2f}")


def table(header, lines, widths=None):
    """An RST list-table."""
    text = [".. list-table::", "   :header-rows: 1"]
    if widths:
        text.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    text.append("")
    for row in [header] + lines:
        for index, cell in enumerate(row):
            text.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(text) + "\n"


def write_rst(result, report, instances_path, rows, activity_path, clock_rate, args):
    level = result["level"]
    total = result["signoff_power_mw"]
    title = f"Power of {level}"
    text = [title, "=" * len(title), ""]
    text.append(f"The workload power of ``{level}`` at the typical corner is {total:.3f} mW by sign-off "
                f"(``{args.run}/report.json``). The groups below split it by instance from "
                f"``power/instances.tsv`` of that run, with the netlist ``{args.netlist}``.")
    text.append("")

    # Groups
    text += ["Groups", "------", ""]
    lines = [[group["group"], str(group["instances"]), f"{group['mw']:.4f}", f"{100 * group['mw'] / total:.2f}"]
             for group in result["groups"]]
    lines.append(["sum of the groups", "", f"{result['total_mw']:.4f}", f"{100 * result['total_mw'] / total:.2f}"])
    lines.append(["sign-off ``power_mw``", "", f"{total:.4f}", "100.00"])
    lines.append(["difference", "", f"{result['total_mw'] - total:+.4f}", f"{result['difference_pct']:+.3f}"])
    text.append(table(["Group", "Instances", "mW", "%"], lines, [50, 12, 12, 10]))

    # Units
    units = result["units"]
    sums = defaultdict(lambda: defaultdict(float))
    for unit, values in units.items():
        for key, value in values.items():
            sums[folded(unit)][key] += value

    def unit_lines(table_units):
        lines = []
        for unit, values in sorted(table_units.items(), key=lambda item: -(item[1].get("clock_pins_mw", 0)
                                                                         + item[1].get("register_mw", 0)
                                                                         + item[1].get("logic_mw", 0))):
            unit_total = values.get("clock_pins_mw", 0) + values.get("register_mw", 0) + values.get("logic_mw", 0)
            lines.append([f"``{unit}``", f"{values.get('registers', 0):.0f}", f"{values.get('clock_pins_mw', 0):.4f}",
                          f"{values.get('register_mw', 0):.4f}", f"{values.get('logic_cells', 0):.0f}",
                          f"{values.get('logic_mw', 0):.4f}", f"{unit_total:.4f}", f"{100 * unit_total / total:.2f}"])
        return lines

    header = ["Unit", "Registers", "Clock pins mW", "Registers mW", "Logic cells", "Logic mW", "Total mW", "%"]
    text += ["Units", "-----", ""]
    text.append("Each unit holds its registers (clock pins apart) and the logic cells attributed to it. "
                "Lanes and elements are folded here (``[*]``) and listed one by one in the next table.")
    text.append("")
    text.append(table(header, unit_lines(sums)))
    if len(sums) != len(units):
        text += ["Units by lane and element", "-------------------------", ""]
        text.append(table(header, unit_lines(units)))

    # Kinds
    text += ["Registers by kind", "-----------------", ""]
    text.append("A register is gated when its clock pin hangs behind a clock gate, through tree buffers only. "
                "It has an enable multiplexer when the cell that drives its D pin has more than one input and "
                "takes the register's own Q, directly or through buffers. The clock rate is the mean toggle rate at the clock pins "
                f"against the fastest input port ({clock_rate / 2e6:.1f} MHz).")
    text.append("")
    lines = []
    for kind, values in sorted(result["kinds"].items()):
        lines.append([kind, str(values["registers"]), f"{values['clock_pins_mw']:.4f}", f"{values['register_mw']:.4f}",
                      f"{100 * values['clock_rate']:.1f} %"])
    text.append(table(["Kind", "Registers", "Clock pins mW", "Data and output mW", "Clock rate"], lines))
    if result["enable_cells"]:
        text.append("Cells that form the enable multiplexers of ungated registers: "
                    + ", ".join(f"{cell} ({count})" for cell, count in sorted(result["enable_cells"].items())) + ".")
        text.append("")

    # Method
    text += ["How the groups are formed", "-------------------------", ""]
    text.append("Every group except leakage is the internal and switching power of its instances, and leakage "
                "is summed over every instance. Tree buffers are the cells named ``clkbuf_*`` or ``clkload*``, "
                "and clock gates are the integrated clock-gating cells (``sg13g2_slgcp_1``).")
    text.append("")
    text.append("The clock-pin share of each register comes from an OpenSTA session that reads the run's own "
                "inputs (the typical Liberty, ``power/macro*.lib``, ``layout/final.odb``, the typical SPEF, "
                "``power/ports.sdc`` and ``activity/activity.tcl``). The session reports the registers once with "
                "the run's activity, then again with every pin but the clock at zero toggles and its measured "
                "duty. What remains is the clock pin's internal power, and the rest of each register's figure in "
                "``instances.tsv`` is counted under its unit.")
    text.append("")
    text.append("A logic cell belongs to the unit of the nearest registers that its output reaches through logic "
                "alone, where clock gates and SRAMs count as registers and the pins of a partition as a unit "
                "of their own (``u_corr0 pins``). "
                "When several are equally near, the unit with the most fan-out cells at that depth wins, and "
                "then the first by name. A cell whose output reaches no register takes the unit of the nearest "
                "registers behind it in the same way, and a cell with neither is listed as ``(no register)``.")
    text.append("")
    if result["partition_mw"] is not None:
        text.append(f"Sign-off counts each partition instance at the partition's own figure, "
                    f"{result['partition_mw']:.4f} mW from ``{result['partition_run']}/report.json``.")
        text.append("")

    # Sources
    text += ["Sources", "-------", ""]
    text.append(f"First lines of ``{instances_path}`` without the fill cells, and its totals:")
    text.append("")
    text.append("::")
    text.append("")
    with open(instances_path) as stream:
        shown = 0
        for line in stream:
            if line.startswith("FILLER"):
                continue
            text.append("   " + line.rstrip("\n"))
            shown += 1
            if shown == 6:
                break
    sums_w = [sum(row[index] for row in rows.values()) for index in (1, 2, 3, 4)]
    text.append("   ...")
    text.append(f"   {len(rows)} rows: internal {1e3 * sums_w[0]:.4f} mW, switching {1e3 * sums_w[1]:.4f} mW, "
                f"leakage {1e3 * sums_w[2]:.4f} mW, total {1e3 * sums_w[3]:.4f} mW")
    text.append("")
    text.append(f"Power figures of ``{args.run}/report.json``:")
    text.append("")
    text.append("::")
    text.append("")
    for key, value in result["figures"].items():
        text.append(f"   \"{key}\": {value},")
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        text.append(f"   {item.get('status')} {item.get('name')}: {item.get('text')}")
    text.append("")
    text.append(f"Clock lines of ``{activity_path}`` (toggles per second, duty):")
    text.append("")
    text.append("::")
    text.append("")
    with open(activity_path) as stream:
        for line in stream:
            if re.search(r"activity\((core_clk|stream_clk)\)", line):
                text.append("   " + line.rstrip("\n"))
    text.append("")
    return "\n".join(text)


def compare(args):
    base = json.loads(need(args.base).read_text())
    new = json.loads(need(args.new).read_text())
    for name, breakdown_run in ((args.base, base), (args.new, new)):
        if abs(breakdown_run["difference_pct"]) > TOLERANCE_PCT:
            fail(f"{name} does not add up to its sign-off power_mw ({breakdown_run['difference_pct']:+.2f} %)")
    if base["level"] != new["level"]:
        fail(f"{args.base} is of {base['level']}, {args.new} of {new['level']}")
    level = base["level"]
    print(f"power_breakdown: {level}, base {base['run']}, new {new['run']}")

    def merged(first, second):
        names = [name for name in first] + [name for name in second if name not in first]
        return [(name, first.get(name, 0.0), second.get(name, 0.0)) for name in names]

    group_rows = merged({group["group"]: group["mw"] for group in base["groups"]},
                        {group["group"]: group["mw"] for group in new["groups"]})
    group_rows.append(("sign-off power_mw", base["signoff_power_mw"], new["signoff_power_mw"]))

    def unit_total(values):
        return values.get("clock_pins_mw", 0) + values.get("register_mw", 0) + values.get("logic_mw", 0)

    unit_base = defaultdict(float)
    unit_new = defaultdict(float)
    for unit, values in base["units"].items():
        unit_base[folded(unit)] += unit_total(values)
    for unit, values in new["units"].items():
        unit_new[folded(unit)] += unit_total(values)
    unit_rows = sorted(merged(unit_base, unit_new), key=lambda row: row[2] - row[1])

    def lines(entries):
        result = []
        for name, before, after in entries:
            change = after - before
            percent = f"{100 * change / before:+.1f}" if before else ""
            result.append([name, f"{before:.4f}", f"{after:.4f}", f"{change:+.4f}", percent])
        return result

    header = ["Group", "Base mW", "New mW", "Change mW", "Change %"]
    title = f"Power of {level}, base against new"
    text = [title, "=" * len(title), ""]
    text.append(f"The base is the sign-off run ``{base['run']}`` ({base['signoff_power_mw']:.3f} mW), and the new "
                f"one is ``{new['run']}`` ({new['signoff_power_mw']:.3f} mW). Both are broken down as in "
                f"``flow/power_breakdown.py``.")
    text.append("")
    text += ["Groups", "------", "", table(header, lines(group_rows))]
    text += ["Units", "-----", "", "Units are listed with their lanes and elements folded, largest saving first.", ""]
    text.append(table(["Unit", "Base mW", "New mW", "Change mW", "Change %"], lines(unit_rows)))
    args.out.write_text("\n".join(text))
    print(f"{'group':48s} {'base mW':>9s} {'new mW':>9s} {'change':>9s}")
    for name, before, after in group_rows:
        print(f"{name:48s} {before:9.4f} {after:9.4f} {after - before:+9.4f}")
    print(f"power_breakdown: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off power run")
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level", help="break down one level's sign-off power")
    level.add_argument("--level", required=True, help="module of the level")
    level.add_argument("--run", type=Path, required=True, help="sign-off run folder of the level")
    level.add_argument("--netlist", type=Path, required=True)
    level.add_argument("--partition-run", type=Path, help="sign-off run folder of the partition, for the top")
    level.add_argument("--partition-cell", default="laurel_corr")
    level.add_argument("--openroad", default="openroad -no_init -no_splash -threads 4 -exit")
    level.add_argument("--out-dir", type=Path, required=True)
    pair = commands.add_parser("compare", help="compare two breakdowns of one level")
    pair.add_argument("--base", type=Path, required=True)
    pair.add_argument("--new", type=Path, required=True)
    pair.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if args.command == "level":
        breakdown(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
