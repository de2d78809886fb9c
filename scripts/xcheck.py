#!/usr/bin/env python3
"""Four-state simulation in Icarus: no control output unknown after reset."""

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"CHECK xcheck FAIL {message}")
    sys.exit(1)


def main():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")

    # Kit models
    sram = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    models = [
        sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
        sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        cells / "sg13g2_stdcell.v",
        cells / "sg13g2_udp.v",
    ]

    # Design: the netlist if one is given, else the RTL of design.json
    netlist = os.environ.get("NETLIST")
    if netlist:
        sources = [Path(netlist)]
        label = "netlist"
    else:
        design = json.loads((PROJECT / os.environ.get("CHECK_DESIGN", "design.json")).read_text())
        rtl_dir = os.environ.get("RTL_DIR")
        sources = []
        for name in design["files"]:
            path = PROJECT / name
            if rtl_dir and name.startswith("rtl/"):
                path = Path(rtl_dir) / name[len("rtl/"):]
            sources.append(path)
        label = "rtl"
    bench = PROJECT / "tests/xcheck_tb.sv"
    for path in models + sources + [bench]:
        if not path.is_file():
            fail(f"missing {path}")

    build = Path(os.environ.get("BUILD_DIR", PROJECT / "build/checks/xcheck")) / label
    build.mkdir(parents=True, exist_ok=True)
    image = build / "xcheck.vvp"

    # The cell models' specify blocks draw 'sorry' notes from Icarus, which we drop from the log
    compile_command = [
        "iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL",
        "-s", "xcheck_tb", "-o", str(image),
    ] + [str(path) for path in models + sources + [bench]]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
        fail(f"{label} does not compile: {errors[0] if errors else 'see ' + str(build / 'compile.log')}")

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"{label} simulation ran past 30 minutes")
    (build / "run.log").write_text(result.stdout + result.stderr)

    lines = [line for line in result.stdout.splitlines() if line.startswith("CHECK ")]
    for line in lines:
        print(line.replace("CHECK xcheck", f"CHECK xcheck_{label}", 1) if label == "netlist" else line)
    summary = [line for line in lines if line.startswith("CHECK xcheck ")]
    if result.returncode != 0 or len(summary) != 1:
        fail(f"{label} simulation ended without a result, see {build / 'run.log'}")
    if " PASS " not in summary[0]:
        sys.exit(1)


if __name__ == "__main__":
    main()
