"""Writes three bad copies of a block LEF: a narrower outline, an obj_* pin on the east edge, a VDD strap gone."""

import os
import re
import sys

source, folder = sys.argv[1], sys.argv[2]
if not os.path.isfile(source):
    print(f"CHECK lef_outline_faults FAIL no LEF to damage: {source} does not exist")
    sys.exit(1)
lines = open(source).read().split("\n")
size = next(index for index, line in enumerate(lines) if line.strip().startswith("SIZE "))
width, height = (float(value) for value in re.findall(r"[\d.]+", lines[size])[:2])


def write(name, text):
    if text == lines:
        sys.exit(f"{name}: no change made to {source}")
    open(os.path.join(folder, name), "w").write("\n".join(text))


# Outline 10 um narrower
narrow = list(lines)
narrow[size] = f"  SIZE {width - 10:.2f} BY {height:.2f} ;"
write("narrow_outline.lef", narrow)

# The first obj_* pin moved from the west edge to the east edge
moved = list(lines)
inside = False
for index, line in enumerate(moved):
    if re.match(r"\s*PIN obj_", line):
        inside = True
    elif inside and line.strip().startswith("RECT"):
        x1, y1, x2, y2 = (float(value) for value in re.findall(r"[-\d.]+", line)[:4])
        moved[index] = f"        RECT  {width - (x2 - x1):.3f} {y1:.3f} {width:.3f} {y2:.3f} ;"
        break
write("east_obj_pin.lef", moved)

# Every shape of the first VDD strap removed, its end stubs too
removed = list(lines)
inside = False
strap = None
for index, line in enumerate(lines):
    if line.strip() == "PIN VDD":
        inside = True
    elif inside and line.strip() == "END VDD":
        break
    elif inside and line.strip().startswith("RECT"):
        x1, _, x2, _ = re.findall(r"[-\d.]+", line)[:4]
        strap = strap or (x1, x2)
        if (x1, x2) == strap:
            removed[index] = None
write("removed_strap.lef", [line for line in removed if line is not None])
