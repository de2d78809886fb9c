"""Wire capacitance and resistance per micron of each routing layer, fitted to an extraction.

Reads a routed DEF (each signal net's wire length on each layer, and its vias) and the SPEF extracted from
the same database, and fits each net's total wire capacitance and the sum of its resistors to its lengths
by least squares. Printed beside the values that the platform gives its estimates (set_layer_rc in
setRC.tcl), scaled as the flow scales them for the corner. With --tcl, writes the fitted values as
set_layer_rc commands for one corner.

    python3 scripts/rc_fit.py DEF SPEF SETRC SCALE [--tcl FILE --corner NAME --source TEXT]
"""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("spef")
parser.add_argument("setrc")
parser.add_argument("scale", type=float, help="the flow's capacitance scale for this corner")
parser.add_argument("--tcl")
parser.add_argument("--corner")
parser.add_argument("--source", default="")
parser.add_argument("--append", action="store_true")
parser.add_argument("--min-length", type=float, default=20.0)
args = parser.parse_args()

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

# Routed lengths per layer and vias per net, from the DEF's NETS section
lengths = collections.defaultdict(lambda: collections.Counter())
vias = collections.defaultdict(int)
units = None
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
with open(args.def_file) as stream:
    in_nets = False
    net = None
    for line in stream:
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1).replace("\\", "")
            continue
        match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)", line)
        if not match or net is None:
            continue
        layer, rest = match.groups()
        if "RECT" in rest:
            continue
        points = point.findall(rest)
        if len(points) >= 2:
            x, y = points[0]
            for nx, ny in points[1:]:
                nx = x if nx == "*" else nx
                ny = y if ny == "*" else ny
                lengths[net][layer] += (abs(int(nx) - int(x)) + abs(int(ny) - int(y))) / units
                x, y = nx, ny
        elif len(points) == 1 and re.search(r"\)\s+\w*Via\w*", rest):
            vias[net] += 1
if units is None or not lengths:
    sys.exit("rc_fit: no routed nets in the DEF")

# Total capacitance and the sum of resistors per net, from the SPEF
names = {}
cap_scale = res_scale = None
caps = {}
resistances = collections.defaultdict(float)
with open(args.spef) as stream:
    section = None
    net = None
    for line in stream:
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            cap_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
        elif line.startswith("*R_UNIT"):
            value, unit = line.split()[1:3]
            res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "names"
        elif section == "names" and line.startswith("*") and not line.startswith("*D_NET") and re.match(r"\*\d+ ", line):
            index, name = line.split(None, 1)
            names[index] = name.strip().replace("\\", "")
        elif line.startswith("*D_NET"):
            _, index, total = line.split()[:3]
            net = names.get(index, index)
            caps[net] = float(total) * cap_scale
            section = "net"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = "net"
        elif section == "res" and net is not None:
            fields = line.split()
            if len(fields) == 4:
                resistances[net] += float(fields[3]) * res_scale
if cap_scale is None or res_scale is None or not caps:
    sys.exit("rc_fit: the SPEF has no units or no nets")

# The platform's values, scaled for the corner as the flow scales them
platform = {}
with open(args.setrc) as stream:
    for line in stream:
        match = re.match(r"\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            platform[match.group(1)] = (float(match.group(2)), float(match.group(3)) * args.scale)
if not all(layer in platform for layer in LAYERS):
    sys.exit("rc_fit: the platform's setRC.tcl lacks a routing layer")


def solve(rows, values):
    """Least squares by the normal equations."""
    size = len(rows[0])
    matrix = [[sum(r[i] * r[j] for r in rows) for j in range(size)] for i in range(size)]
    vector = [sum(r[i] * v for r, v in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        if abs(matrix[column][column]) < 1e-30:
            sys.exit("rc_fit: a layer carries too little wire to fit")
        for r in range(size):
            if r != column:
                factor = matrix[r][column] / matrix[column][column]
                matrix[r] = [a - factor * b for a, b in zip(matrix[r], matrix[column])]
                vector[r] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


cap_rows, cap_values, res_rows, res_values = [], [], [], []
skipped = 0
for net, by_layer in lengths.items():
    total = sum(by_layer[layer] for layer in LAYERS)
    if total < args.min_length or net not in caps:
        skipped += 1
        continue
    cap_rows.append([by_layer[layer] for layer in LAYERS])
    cap_values.append(caps[net])
    res_rows.append([by_layer[layer] for layer in LAYERS] + [vias[net]])
    res_values.append(resistances[net] / 1e3)
if len(cap_rows) < 100:
    sys.exit(f"rc_fit: only {len(cap_rows)} nets to fit")
cap_fit = solve(cap_rows, cap_values)
res_fit = solve(res_rows, res_values)


def error(rows, values, fit):
    predicted = [sum(a * b for a, b in zip(row, fit)) for row in rows]
    return sum(abs(p - v) for p, v in zip(predicted, values)) / sum(values)


print(f"rc_fit: {len(cap_rows)} signal nets of {args.min_length:.0f} um or more "
      f"({sum(sum(r) for r in cap_rows) / 1e3:.0f} mm of wire); {skipped} shorter or unextracted nets left out")
print(f"rc_fit: mean error of the fit {100 * error(cap_rows, cap_values, cap_fit):.1f}% in capacitance, "
      f"{100 * error(res_rows, res_values, res_fit):.1f}% in resistance")
print("layer   wire_mm  cap_fF_per_um (estimate, fitted, ratio)  res_ohm_per_um (estimate, fitted, ratio)")
wire = [sum(r[i] for r in cap_rows) / 1e3 for i in range(len(LAYERS))]
for i, layer in enumerate(LAYERS):
    res_estimate, cap_estimate = platform[layer]
    print(f"{layer:7s} {wire[i]:8.1f}  {cap_estimate * 1e3:6.4f} {cap_fit[i] * 1e3:6.4f} {cap_fit[i] / cap_estimate:5.2f}"
          f"              {res_estimate * 1e3:6.3f} {res_fit[i] * 1e3:6.3f} {res_fit[i] / res_estimate:5.2f}")
print(f"via     {res_fit[-1] * 1e3:.2f} ohm each by the fit")
estimated = sum(sum(a * platform[l][1] for a, l in zip(row, LAYERS)) for row in cap_rows)
print(f"rc_fit: wire capacitance of these nets {sum(cap_values):.0f} pF extracted against "
      f"{estimated:.0f} pF by the platform's values scaled for the corner ({sum(cap_values) / estimated:.3f})")

if args.tcl:
    # Placement estimates take one value for every layer: the fitted values weighted by each layer's wire
    total_wire = sum(wire)
    signal_res = sum(w * r for w, r in zip(wire, res_fit)) / total_wire
    signal_cap = sum(w * c for w, c in zip(wire, cap_fit)) / total_wire
    with open(args.tcl, "a" if args.append else "w") as stream:
        if not args.append:
            stream.write("# Wire capacitance and resistance per micron for the flow's estimates, fitted by scripts/rc_fit.py\n"
                         f"# to {args.source}.\n# Generated by make rc-fit; do not edit.\n")
        stream.write(f"# {args.corner}: {len(cap_rows)} nets, mean error {100 * error(cap_rows, cap_values, cap_fit):.1f}% "
                     f"in capacitance and {100 * error(res_rows, res_values, res_fit):.1f}% in resistance\n")
        for i, layer in enumerate(LAYERS):
            stream.write(f"set_layer_rc -corner {args.corner} -layer {layer} -resistance {max(res_fit[i], 0):.5E} "
                         f"-capacitance {max(cap_fit[i], 0):.5E}\n")
        for via in ("Via1", "Via2", "Via3", "Via4"):
            stream.write(f"set_layer_rc -corner {args.corner} -via {via} -resistance {max(res_fit[-1], 0):.5E}\n")
        stream.write(f"set_wire_rc -corner {args.corner} -signal -resistance {signal_res:.5E} -capacitance {signal_cap:.5E}\n")
