#!/usr/bin/env python3
# Pin SAIF of one netlist instance from the net SAIF of the workload

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from power_netlist import Netlist, NetlistError  # noqa: E402

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
CONSTANT = re.compile(r"^\d*'[bB]([01])$")


class SaifError(Exception):
    pass


def read_saif(path):
    """Header figures and {scope path: {net: (T0, T1, TX, TC)}} of a SAIF file."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    tokens = TOKEN.findall(text)
    header = {}
    scopes = {}
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise SaifError(f"{path}: {token} expected at token {position}, found {tokens[position]}")
        position += 1

    def skip_group():
        nonlocal position
        depth = 0
        while True:
            token = tokens[position]
            position += 1
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def net_entry(nets):
        nonlocal position
        expect("(")
        name = tokens[position].replace("\\", "")
        position += 1
        counts = {}
        while tokens[position] == "(":
            key = tokens[position + 1]
            counts[key] = float(tokens[position + 2])
            position += 3
            expect(")")
        expect(")")
        nets[name] = (counts.get("T0", 0.0), counts.get("T1", 0.0), counts.get("TX", 0.0), counts.get("TC", 0.0))

    def instance(path_so_far):
        nonlocal position
        expect("(")
        expect("INSTANCE")
        name = tokens[position].replace("\\", "")
        position += 1
        scope = path_so_far + (name,)
        nets = scopes.setdefault(scope, {})
        while tokens[position] != ")":
            if tokens[position + 1] == "NET":
                position += 2
                while tokens[position] != ")":
                    net_entry(nets)
                position += 1
            elif tokens[position + 1] == "INSTANCE":
                instance(scope)
            else:
                skip_group()
        position += 1

    expect("(")
    expect("SAIFILE")
    while tokens[position] != ")":
        key = tokens[position + 1]
        if key == "INSTANCE":
            instance(())
        elif key in ("TIMESCALE", "DURATION", "DIVIDER"):
            header[key] = " ".join(tokens[position + 2:tokens.index(")", position)])
            skip_group()
        else:
            skip_group()
    for key in ("TIMESCALE", "DURATION"):
        if key not in header:
            raise SaifError(f"{path} has no {key}")
    return header, scopes


def timescale_seconds(text):
    match = re.match(r"^(\d+)\s*(s|ms|us|ns|ps|fs)$", text.replace(" ", ""))
    if not match:
        raise SaifError(f"unparsed SAIF timescale {text}")
    unit = {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[match.group(2)]
    return int(match.group(1)) * unit


def write_pin_saif(header, nets, netlist_path, module, scope, out):
    """Give every pin of the module's cells the counts of its net, and return pin and miss counts."""
    netlist = Netlist(netlist_path, module)
    duration = float(header["DURATION"])
    pins = 0
    missed = []
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             f"(TIMESCALE {header['TIMESCALE']})", f"(DURATION {header['DURATION']})"]

    def entry(name, counts):
        t0, t1, tx, tc = counts
        return f"({name} (T0 {t0:.0f}) (T1 {t1:.0f}) (TX {tx:.0f}) (TC {tc:.0f}))"

    def counts_of(net):
        if net in nets:
            return nets[net]
        constant = CONSTANT.match(net)
        if constant:
            return (0.0, duration, 0.0, 0.0) if constant.group(1) == "1" else (duration, 0.0, 0.0, 0.0)
        return None

    # Open the scopes down to the instance
    for name in scope:
        lines.append(f"(INSTANCE {name}")
    lines.append("(NET")
    for port in sorted(netlist.inputs | netlist.outputs):
        counts = counts_of(port)
        if counts:
            lines.append(entry(port, counts))
    lines.append(")")

    # Give each cell pin its net's counts
    for name, (_cell_type, cell_pins) in netlist.cells.items():
        entries = []
        for pin, connected in cell_pins.items():
            width = len(connected)
            for index, net in enumerate(connected):
                pins += 1
                counts = counts_of(net)
                pin_name = f"{pin}[{width - 1 - index}]" if width > 1 else pin
                if counts is None:
                    missed.append(f"{name}/{pin_name} on {net}")
                    continue
                entries.append(entry(pin_name, counts))
        if entries:
            lines.append(f"(INSTANCE {name}")
            lines.append("(NET")
            lines.extend(entries)
            lines.append(")")
            lines.append(")")
    lines.extend(")" for _ in scope)
    lines.append(")")
    Path(out).write_text("\n".join(lines) + "\n")
    return pins, missed, netlist


def main():
    import argparse
    parser = argparse.ArgumentParser(description="Pin SAIF of one netlist instance from the net SAIF")
    parser.add_argument("saif", type=Path)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        header, scopes = read_saif(args.saif)
        scope = tuple(args.scope.split("/"))
        if scope not in scopes:
            raise SaifError(f"{args.saif} has no scope {args.scope}")
        pins, missed, _netlist = write_pin_saif(header, scopes[scope], args.netlist, args.module, scope, args.out)
    except (SaifError, NetlistError) as error:
        print(f"power_saif_pins: FAIL: {error}")
        sys.exit(1)
    print(f"power_saif_pins: {args.out}: {pins - len(missed)} of {pins} pins from their nets")


if __name__ == "__main__":
    main()
