"""Setup endpoints of scripts/speed_paths.tcl grouped by the logic that their worst paths cross.

A group is the start register and end pin with bit and bank indices taken out, named where the plan
names the logic. For each group: endpoints, worst slack, the logic depth and cell and wire delay of its
worst path, and the clock arrivals at its launching and capturing registers, so that depth, wire, a weak
driver or clock arrival can be told apart. The launch figure is the data's arrival at the startpoint's
output, so it holds the clock to output. Writes reStructuredText.

    python3 scripts/speed_groups.py paths.tsv TITLE > groups.rst
"""

import collections
import csv
import re
import sys

NAMES = [
    (r"u_request_compactor\.head(\[|$)", r"u_request_compactor\.fifo_wr_data", "compactor head pointer to its output word"),
    (r"u_request_compactor\.head(\[|$)", r"u_request_compactor\.slot_windows", "compactor head pointer to its window flags"),
    (r"u_request_compactor\.head(\[|$)", r"u_request_compactor\.count", "compactor head pointer to its entry count"),
    (r"u_request_compactor\.((head|next)_(windows|last)|count)", r"u_request_compactor\.fifo_wr_data",
     "compactor head and next copies and entry count to its output word"),
    (r"u_request_compactor\.(head|next)_(windows|last)|u_request_compactor\.count",
     r"u_request_compactor\.((head|next)_(windows|last)|count|head\[|slot_windows)",
     "compactor head and next copies to its queue state"),
    (r"u_latency_monitor\.eoe_tag", r"u_request_compactor\.slot_windows", "marker tag to the compactor's window flags"),
    (r"merge_tag", r"u_memory\.u_macro/B_DIN", "bank merge loop to the window SRAM's write data"),
    (r"take_memory", r"u_memory\.u_macro/B_DIN", "bank merge select to the window SRAM's write data"),
    (r"take_bypass0", r"u_memory\.u_macro/B_DIN", "bank bypass select to the window SRAM's write data"),
    (r"take_memory", r"bypass0_word", "bank merge select to its bypass word"),
    (r"take_bypass0", r"bypass0_word", "bank bypass select to its bypass word"),
    (r"u_window_bank\.u_memory\.u_macro$", r"rd_word", "window SRAM read data to the bank's read word"),
    (r"group_first", r"u_touched_gate", "expander group start to the chain-half clock gate enables"),
    (r"group_first", r"one_low_base|one_high_base|one_correction", "expander group start to the lanes' window bases"),
    (r"u_region_expander\.entry", r"walk_first", "expander entry to its walk start"),
    (r"u_region_expander\.entry", r"u_constants_table.*A_ADDR", "expander entry to the constants SRAM's address"),
    (r"u_core_reset\.stage", r"u_ctrl_regs\.s_axi_", "core reset to the AXI handshake flags"),
    (r"^s_axi_", r"u_ctrl_regs\.s_axi_", "AXI input to the read data"),
    (r"lane_valid", r"u_lane_rotator", "lane valid flags to the rotator"),
    (r"pipeline_idle|busy", r"pipeline_idle", "bank busy flags to the registered idle flag"),
]


def generic(name):
    name = re.sub(r"\$_\w+?_(/|$)", r"\1", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
title = sys.argv[2]
groups = collections.OrderedDict()
for row in rows:
    start = row["startpoint"].split("/")[0]
    end = row["endpoint"]
    label = None
    for start_pattern, end_pattern, name in NAMES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            label = name
            break
    if label is None:
        label = f"{generic(start)} to {generic(end)}"
    groups.setdefault(label, []).append(row)

print(title)
print("=" * len(title))
print()
print(f"{len(rows)} endpoints. Depth counts the cells on the worst path;")
print("launch is the data's arrival at the startpoint's output (clock arrival and clock to output, or the")
print("input delay at a port), capture the clock arrival at the capturing pin (0 at a port); cells and wires")
print("split the data delay after the startpoint.")
print()
head = ("endpoints", "worst ns", "depth", "cells ns", "wires ns", "launch ns", "capture ns", "logic")
widths = (9, 8, 5, 8, 8, 9, 10, 70)
rule = "  ".join("=" * w for w in widths)
print(rule)
print("  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
print(rule)
for label, members in sorted(groups.items(), key=lambda kv: min(float(r["slack"]) for r in kv[1])):
    worst = min(members, key=lambda r: float(r["slack"]))
    values = (str(len(members)), f"{float(worst['slack']):+.3f}", worst["depth"], f"{float(worst['cell_ns']):.2f}",
              f"{float(worst['wire_ns']):.2f}", f"{float(worst['launch_ns']):.2f}", f"{float(worst['capture_ns']):.2f}",
              label[:70])
    print("  ".join(v.ljust(w) for v, w in zip(values, widths)).rstrip())
print(rule)
