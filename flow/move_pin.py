#!/usr/bin/env python3
"""Copy of a DEF with one pin moved to the north edge."""

import re
import sys

source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
top = int(die.group(4))
pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
moved, count = pattern.subn(lambda m: f"{m.group(1)}{m.group(2)} {top - int(m.group(3))}{m.group(4)}S", text, count=1)
if count != 1:
    sys.exit(f"move_pin: pin {pin} not found in {source}")
open(target, "w").write(moved)
print(f"move_pin: {pin} moved to the north edge in {target}")
