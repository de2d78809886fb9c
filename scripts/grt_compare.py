"""Global-route estimate against extraction, from two runs of flow/grt_compare.tcl on one run's databases.

Writes reStructuredText: the slack of the extraction's worst endpoints by both, how much of each change
comes from the launch clock, the capture clock, cell delay and wire delay, and the arcs whose delay
changed most on those paths.

    python3 scripts/grt_compare.py ESTIMATE_PREFIX EXTRACT_PREFIX > compare.rst
"""

import csv
import statistics
import sys


def read(prefix, kind):
    with open(f"{prefix}.{kind}.tsv") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


estimate_prefix, extract_prefix = sys.argv[1:3]
estimate = {row["endpoint"]: row for row in read(estimate_prefix, "paths")}
extract = read(extract_prefix, "paths")
if not extract or not estimate:
    sys.exit("grt_compare: a side has no paths")

pairs = []
for row in extract:
    other = estimate.get(row["endpoint"])
    if other is None:
        sys.exit(f"grt_compare: {row['endpoint']} has no estimated path")
    pairs.append((row, other))


def delta(key, a, b):
    return float(a[key]) - float(b[key])


print("Global-route estimate against extraction, slow corner")
print("=====================================================")
print()
print(f"{len(pairs)} endpoints, the extraction's worst. A change is the extracted figure less the estimated one.")
print()
slack = [delta("slack", a, b) for a, b in pairs]
launch = [delta("launch_ns", a, b) for a, b in pairs]
capture = [delta("capture_ns", a, b) for a, b in pairs]
cells = [delta("cell_ns", a, b) for a, b in pairs]
wires = [delta("wire_ns", a, b) for a, b in pairs]
worst_estimate = min(float(b["slack"]) for a, b in pairs)
worst_extract = min(float(a["slack"]) for a, b in pairs)
print("=============================  =========  =========  =========")
print("figure (ns)                    mean       worst      best")
print("=============================  =========  =========  =========")
for name, values in (("slack change", slack), ("launch clock arrival change", launch),
                     ("capture clock arrival change", capture), ("cell delay change", cells),
                     ("wire delay change", wires)):
    worst = min(values) if name in ("slack change", "capture clock arrival change") else max(values)
    best = max(values) if name in ("slack change", "capture clock arrival change") else min(values)
    print(f"{name:29s}  {statistics.mean(values):+9.3f}  {worst:+9.3f}  {best:+9.3f}")
print("=============================  =========  =========  =========")
print()
print(f"Worst slack of these endpoints: {worst_estimate:+.3f} ns estimated, {worst_extract:+.3f} ns extracted.")
print()

print("Worst 15 endpoints")
print("------------------")
print()
print("=======  =======  =======  =======  =======  =======  ==========================================")
print("est.     extr.    launch   capture  cells    wires    endpoint")
print("=======  =======  =======  =======  =======  =======  ==========================================")
for a, b in pairs[:15]:
    print(f"{float(b['slack']):+7.3f}  {float(a['slack']):+7.3f}  {delta('launch_ns', a, b):+7.3f}  "
          f"{delta('capture_ns', a, b):+7.3f}  {delta('cell_ns', a, b):+7.3f}  {delta('wire_ns', a, b):+7.3f}  "
          f"{a['endpoint'][:60]}")
print("=======  =======  =======  =======  =======  =======  ==========================================")
print()

# Arcs on the same paths, by the pair of pins
arcs = {}
for row in read(estimate_prefix, "arcs"):
    arcs[(row["endpoint"], row["from"], row["to"])] = row
changes = []
for row in read(extract_prefix, "arcs"):
    other = arcs.get((row["endpoint"], row["from"], row["to"]))
    if other is not None:
        changes.append((float(row["delay_ns"]) - float(other["delay_ns"]), row["kind"], row["from"], row["to"],
                        float(other["delay_ns"]), float(row["delay_ns"])))
seen = set()
unique = []
for change in sorted(changes, reverse=True):
    if (change[2], change[3]) not in seen:
        seen.add((change[2], change[3]))
        unique.append(change)
matched = len(changes)
cell_total = sum(c[0] for c in changes if c[1] == "cell")
wire_total = sum(c[0] for c in changes if c[1] == "wire")
print("Arcs")
print("----")
print()
print(f"{matched} arcs of these paths are on the same pins by both. Their delay changes add up to "
      f"{cell_total:+.2f} ns in cells and {wire_total:+.2f} ns in wires.")
print()
print("Arcs whose delay grew most:")
print()
print("=======  =======  =======  =====  ==========================================================")
print("est.     extr.    change   kind   arc")
print("=======  =======  =======  =====  ==========================================================")
for change, kind, start, end, before, after in unique[:20]:
    print(f"{before:7.3f}  {after:7.3f}  {change:+7.3f}  {kind:5s}  {start[:40]} -> {end[:40]}")
print("=======  =======  =======  =====  ==========================================================")
