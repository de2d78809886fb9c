"""A revision's RTL and bench: copies of the named files with the patches applied, and a design.json that
names the copies. A file is replaced only when its content changes, so that the flow does not synthesise
again for a new date alone. Any patch that does not apply stops the script.

    python3 scripts/patched_rtl.py BUILD "FILE FILE ..." PATCH PATCH ... [--clock PORT=NS ...] [--flow CONFIG SDC]

A speed grade gives its clock periods with --clock, which the copied design.json then states for the
bench and sign-off, and its flow settings and functional SDC with --flow.
"""

import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile

build, files, rest = sys.argv[1], sys.argv[2].split(), sys.argv[3:]
patches, clocks, flow = [], {}, None
while rest:
    word = rest.pop(0)
    if word == "--clock":
        port, period = rest.pop(0).split("=")
        clocks[port] = float(period)
    elif word == "--flow":
        flow = (rest.pop(0), rest.pop(0))
    else:
        patches.append(word)
os.makedirs(build, exist_ok=True)
new = tempfile.mkdtemp(prefix="new.", dir=build)
try:
    for name in files:
        os.makedirs(os.path.join(new, os.path.dirname(name)), exist_ok=True)
        shutil.copyfile(name, os.path.join(new, name))
    for patch in patches:
        with open(patch) as stream:
            if subprocess.run(["patch", "-s", "-p1", "-d", new], stdin=stream).returncode != 0:
                sys.exit(f"patched_rtl: {patch} does not apply")
    design = json.load(open("design.json"))
    patched = {name: os.path.join(build, name) for name in files}
    design["files"] = [patched.get(name, name) for name in design["files"]]
    design["bench"]["files"] = [patched.get(name, name) for name in design["bench"]["files"]]
    for clock in design["clocks"]:
        if clock["port"] in clocks:
            clock["period_ns"] = clock["target_ns"] = clocks.pop(clock["port"])
    if clocks:
        sys.exit(f"patched_rtl: no clock {', '.join(clocks)} in design.json")
    if flow:
        design["flow"]["config"], design["flow"]["sdc"] = flow[0], [flow[1]]
    with open(os.path.join(new, "design.json"), "w") as stream:
        json.dump(design, stream, indent=2)
    for name in files + ["design.json"]:
        target = os.path.join(build, name)
        if not os.path.exists(target) or not filecmp.cmp(os.path.join(new, name), target, shallow=False):
            os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
            shutil.copyfile(os.path.join(new, name), target + ".new")
            os.replace(target + ".new", target)
finally:
    shutil.rmtree(new)
