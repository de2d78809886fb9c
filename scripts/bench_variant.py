"""The bench in another accepted configuration: a copy of the design's top whose LANES parameter defaults to
the given count, a design.json that names that copy and defines BENCH_LANES for the bench, and, with --tests,
only the runs whose +test= names one of the given tests, and with --file, another source in place of one that
the design names. Files are replaced only when their content changes.

    python3 scripts/bench_variant.py DESIGN_JSON OUT_FOLDER LANES [--tests NAME,NAME] [--file OLD=NEW ...]
"""

import json
import os
import re
import sys

source, folder, lanes, rest = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4:]
tests, swaps = None, {}
while rest:
    word = rest.pop(0)
    if word == "--tests":
        tests = rest.pop(0).split(",")
    elif word == "--file":
        old, new = rest.pop(0).split("=")
        swaps[old] = new
    else:
        sys.exit(f"bench_variant: cannot read {word!r}")


def replace(target, text):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    if not os.path.exists(target) or open(target).read() != text:
        with open(target + ".new", "w") as stream:
            stream.write(text)
        os.replace(target + ".new", target)


design = json.load(open(source))
for old, new in swaps.items():
    if design["files"].count(old) != 1 or not os.path.isfile(new):
        sys.exit(f"bench_variant: cannot put {new} in place of {old}")
    design["files"] = [new if name == old else name for name in design["files"]]
top = [name for name in design["files"] if os.path.basename(name) == design["top"] + ".sv"]
if len(top) != 1:
    sys.exit(f"bench_variant: {len(top)} files hold the top {design['top']}")
text, count = re.subn(r"(\bparameter\s+int\s+LANES\s*=\s*)\d+", rf"\g<1>{lanes}", open(top[0]).read())
if count != 1:
    sys.exit(f"bench_variant: {count} LANES parameters in {top[0]}")
copy = os.path.join(folder, "rtl", os.path.basename(top[0]))
replace(copy, text)
design["files"] = [copy if name == top[0] else name for name in design["files"]]
bench = design["bench"]
if bench.get("defines"):
    sys.exit("bench_variant: the bench already has defines")
bench["defines"] = {"BENCH_LANES": str(lanes)}
if tests is not None:
    runs = [run for run in bench["plusargs"] if any(f"+test={test}" in run.split() for test in tests)]
    if not runs:
        sys.exit(f"bench_variant: no run of {', '.join(tests)}")
    bench["plusargs"] = runs
replace(os.path.join(folder, "design.json"), json.dumps(design, indent=2) + "\n")
