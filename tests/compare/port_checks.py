#!/usr/bin/env python3
"""Port checks of the respin comparison from the table of sampled cycles"""

import argparse
import pathlib
import re
import sys

PERIOD = 600
CLOCKS = {"core_clk"}
TOP = "laurel_hrx"
PARTITION = "laurel_corr"
PREFIX = "base_"
LEVELS = ("top", "partition")
DIRECTIONS = {"in": "input", "out": "output"}
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)$")
NAME = re.compile(r"^[A-Za-z_]\w*$")


class TableError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def module_text(paths, name):
    """Text of one module, from its header to endmodule"""
    pattern = re.compile(rf"\bmodule\s+{name}\b(.*?)\bendmodule\b", re.S)
    found = []
    for path in paths:
        found += pattern.findall(strip_comments(pathlib.Path(path).read_text()))
    if len(found) != 1:
        raise TableError(f"module {name} found {len(found)} times in the sources")
    return found[0]


def ports(paths, name):
    """Ports of a module as name: (direction, width)"""
    text = module_text(paths, name)
    header = re.search(r"^\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise TableError(f"no port list in module {name}")
    result = {}
    direction = width = None
    for entry in header.group(1).split(","):
        entry = " ".join(entry.split())
        match = DECLARATION.match(entry)
        if match:
            direction = match.group(1)
            width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
            port = match.group(4)
        elif NAME.match(entry) and direction:
            port = entry
        else:
            raise TableError(f"module {name}: cannot read port declaration '{entry}'")
        result[port] = (direction, width)
    return result


def copies(paths, top, partition):
    """Instance names of the partition in the top"""
    return sorted(re.findall(rf"^\s*{partition}\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(",
                             module_text(paths, top), re.M))


def parse_cycles(text, number):
    ranges = []
    for item in text.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", item.strip())
        if not match:
            raise TableError(f"line {number}: cannot read cycle range '{item}'")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        if not first <= last < PERIOD:
            raise TableError(f"line {number}: range {first}-{last} is outside cycles 0 to {PERIOD - 1}")
        ranges.append((first, last))
    return ranges


def read_table(path):
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise TableError(f"line {number}: {len(fields)} fields, 6 expected")
        group, level, port_list, direction, receiver, sampled = (field.strip() for field in fields)
        if not NAME.match(group) or any(row["group"] == group for row in rows):
            raise TableError(f"line {number}: group '{group}' is not a new name")
        if level not in LEVELS:
            raise TableError(f"line {number}: level '{level}' is not one of {', '.join(LEVELS)}")
        if direction not in DIRECTIONS:
            raise TableError(f"line {number}: direction '{direction}' is not in or out")
        if not receiver:
            raise TableError(f"line {number}: no receiver")
        names = port_list.split()
        if not names:
            raise TableError(f"line {number}: no ports")
        row = {"group": group, "level": level, "ports": names, "direction": direction,
               "receiver": receiver, "line": number, "qualifier": None, "cycles": None, "sampled": sampled}
        if sampled == "every cycle":
            pass
        elif sampled.startswith("bc_cycle "):
            if level != "partition":
                raise TableError(f"line {number}: a bc_cycle range needs a partition row")
            row["cycles"] = parse_cycles(sampled[len("bc_cycle "):], number)
        elif sampled.startswith("when "):
            row["qualifier"] = sampled[len("when "):].strip()
            if row["qualifier"] not in names:
                raise TableError(f"line {number}: qualifier {row['qualifier']} is not a port of the group")
        else:
            raise TableError(f"line {number}: cannot read '{sampled}'")
        rows.append(row)
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def check_ports(rows, level, module_ports, design, only_outputs):
    """Every port of a level in exactly one row, as the RTL declares it"""
    listed = {}
    for row in (row for row in rows if row["level"] == level):
        for port in row["ports"]:
            if port in listed:
                raise TableError(f"line {row['line']}: {port} is also in group {listed[port]}")
            listed[port] = row["group"]
            if port not in module_ports:
                raise TableError(f"line {row['line']}: {design} has no {level} port {port}")
            direction, width = module_ports[port]
            if direction != DIRECTIONS[row["direction"]]:
                raise TableError(f"line {row['line']}: {port} is an {direction} of the {design} {level}")
            if width > 64:
                raise TableError(f"line {row['line']}: {port} is {width} bits wide, over 64")
            if port == row["qualifier"] and width != 1:
                raise TableError(f"line {row['line']}: qualifier {port} is {width} bits wide")
    expected = {port for port, (direction, _) in module_ports.items()
                if port not in CLOCKS and (direction == "output" or not only_outputs)}
    missing = sorted(expected - set(listed))
    if missing:
        raise TableError(f"{design} {level} ports in no group: {' '.join(missing)}")


def generate(rows, partition_copies):
    """SystemVerilog of the group names and the per-edge comparison"""
    lines = ["// Generated by tests/compare/port_checks.py from the table of sampled cycles", ""]
    lines.append(f"  localparam int Groups = {len(rows)};")
    lines.append("")
    lines.append("  function automatic string group_name(int group);")
    lines.append("    case (group)")
    for index, row in enumerate(rows):
        lines.append(f"      {index}: return \"{row['group']}\";")
    lines.append("      default: return \"unknown\";")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")

    port_count = 0
    body = []
    for index, row in enumerate(rows):
        targets = [("top", "")] if row["level"] == "top" else [(copy, f"{copy}.") for copy in partition_copies]
        for copy, path in targets:
            cycle = f"base.{path}bc_cycle" if row["level"] == "partition" else "-1"
            body.append(f"    // {row['group']} of {copy} to the {row['receiver']}, {row['sampled']}")
            if row["qualifier"]:
                qualifier = row["qualifier"]
                body.append(f"    sampled = current.{path}{qualifier} || base.{path}{qualifier};")
            elif row["cycles"]:
                terms = [f"(base.{path}bc_cycle >= 10'd{first} && base.{path}bc_cycle <= 10'd{last})"
                         for first, last in row["cycles"]]
                body.append(f"    sampled = {' || '.join(terms)};")
            for port in row["ports"]:
                port_count += 1
                current, base = f"current.{path}{port}", f"base.{path}{port}"
                report = (f"difference({index}, \"{copy}\", \"{port}\", int'({cycle}), "
                          f"64'({current}), 64'({base}));")
                if port == row["qualifier"] or not (row["qualifier"] or row["cycles"]):
                    body.append("    checks++;")
                    body.append(f"    if ({current} !== {base}) {report}")
                else:
                    body.append("    if (sampled) checks++;")
                    body.append(f"    if ({current} !== {base}) begin")
                    body.append(f"      if (sampled) {report}")
                    body.append(f"      else masked[{index}]++;")
                    body.append("    end")
            body.append("")

    lines.append(f"  localparam int Ports = {port_count};")
    lines.append("")
    lines.append("  task automatic compare_ports();")
    lines.append("    bit sampled;")
    lines.append("")
    lines += body
    lines.append("  endtask")
    return "\n".join(lines) + "\n", port_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--current", nargs="+", required=True, help="sources of the current design")
    parser.add_argument("--base", nargs="+", required=True, help="sources of the base design, renamed")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the table and both designs' ports
    try:
        rows = read_table(options.table)
        designs = {"current": (options.current, ""), "base": (options.base, PREFIX)}
        partition_copies = None
        for design, (paths, prefix) in designs.items():
            check_ports(rows, "top", ports(paths, prefix + TOP), design, only_outputs=True)
            check_ports(rows, "partition", ports(paths, prefix + PARTITION), design, only_outputs=False)
            found = copies(paths, prefix + TOP, prefix + PARTITION)
            if not found:
                raise TableError(f"no copy of {PARTITION} in the {design} top")
            if partition_copies not in (None, found):
                raise TableError(f"the copies differ: current {' '.join(partition_copies)}, base {' '.join(found)}")
            partition_copies = found
    except (OSError, TableError) as error:
        print(f"port checks: {error}")
        return 1

    # Write the comparison
    text, port_count = generate(rows, partition_copies)
    out = pathlib.Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"port checks: {len(rows)} groups, {port_count} ports over the top and "
          f"{len(partition_copies)} copies ({' '.join(partition_copies)}), written to {out}")
    for row in rows:
        print(f"port checks:   {row['group']:<12} {row['level']:<9} {row['sampled']:<20} {' '.join(row['ports'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
