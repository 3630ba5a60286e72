#!/usr/bin/env python3
"""Source list of a design description."""

import json
import pathlib
import sys

design, output = sys.argv[1], pathlib.Path(sys.argv[2])
description = json.loads(pathlib.Path(design).read_text())
if not description.get("files") or not description.get("top"):
    sys.exit(f"file_list: {design} needs 'top' and 'files'")
lines = [f"+incdir+{folder}" for folder in description.get("inc") or []]
lines += [f"+define+{name}" for name in description.get("defines") or []]
lines += description["files"]
text = "".join(f"{line}\n" for line in lines)
if not output.exists() or output.read_text() != text:
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(f"file_list: {output} updated from {design}")
