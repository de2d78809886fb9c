"""Writes a copy of a block LEF with the pin req_valid moved 0.48 um along its edge (one track)."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
inside = False
moved = False
for index, line in enumerate(lines):
    if line.strip().startswith("PIN req_valid"):
        inside = True
    elif inside and line.strip().startswith("RECT") and not moved:
        x1, y1, x2, y2 = (float(value) for value in re.findall(r"[-\d.]+", line)[:4])
        lines[index] = f"        RECT  {x1:g} {y1 + 0.48:g} {x2:g} {y2 + 0.48:g} ;"
        moved = True
if not moved:
    sys.exit(f"no pin req_valid in {source}")
open(target, "w").write("\n".join(lines))
