#!/usr/bin/env python3
"""Copy of a netlist with some top-level ports turned into wires."""

import re
import sys

source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()

header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"equiv_netlist: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name not in ports]
if len(names) - len(kept) != len(ports):
    sys.exit(f"equiv_netlist: {sorted(set(ports) - set(names))} are no ports of {top}")
body_start = header.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]

# Turn each declaration into a wire of the same width
for port in ports:
    pattern = re.compile(r"^(\s*)(input|output|inout)(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(3)}{port};", body, count=1)
    if count != 1:
        sys.exit(f"equiv_netlist: no declaration of {port} in {top}")

header_text = text[header.start():header.start(1)] + ",\n    ".join(kept) + ");"
with open(target, "w") as output:
    output.write(text[:header.start()] + header_text + body + text[body_end:])
print(f"equiv_netlist: {target} without the ports {' '.join(ports)}")
