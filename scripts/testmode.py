#!/usr/bin/env python3
"""Test-mode clocking: every clock gate passes the clock with test_mode high and its enable low."""

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# Two for each of the eight lanes and banks, one for each rotator bank, four slots and the output in the
# compactor. Revision 3 has more, and gives its count and its design description.
CLOCK_GATES = int(os.environ.get("CLOCK_GATES", "45"))
DESIGN = Path(os.environ.get("CHECK_DESIGN", "design.json"))
OUTPUT_REGISTERS = 1
WINDOW_EDGES = 16
THREADS = os.environ.get("THREADS", "4")

failures = 0


def result(name, status, text):
    global failures
    print(f"CHECK {name} {status} {text}", flush=True)
    if status == "FAIL":
        failures += 1


def stop(text):
    result("testmode", "FAIL", text)
    sys.exit(1)


def run(command, log, cwd=None, timeout=None):
    try:
        done = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {timeout} s\n")
        return None
    log.write_text(done.stdout + done.stderr)
    return done


def main():
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            stop(f"{tool} not found")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        stop("PDK_ROOT is not set")

    # Kit models
    sram = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    models = [
        sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
        sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        cells / "sg13g2_udp.v",
        cells / "sg13g2_stdcell.v",
    ]

    # RTL, bench and probes
    design = json.loads((PROJECT / DESIGN).read_text())
    rtl_dir = os.environ.get("RTL_DIR")
    sources = []
    for name in design["files"]:
        path = PROJECT / name
        if rtl_dir and name.startswith("rtl/"):
            path = Path(rtl_dir) / name[len("rtl/"):]
        sources.append(path)
    bench = [PROJECT / name for name in design["bench"]["files"]]
    probes = PROJECT / "tests/testmode_probes.sv"
    files = models + sources + bench + [probes]
    for path in files:
        if not path.is_file():
            stop(f"missing {path}")
    includes = []
    for folder in [PROJECT] + [path.parent for path in sources + bench] + \
            [PROJECT / name for name in design["inc"] + design["bench"]["inc"]]:
        if folder not in includes:
            includes.append(folder)

    build = Path(os.environ.get("BUILD_DIR", PROJECT / "build/checks/testmode"))
    shutil.rmtree(build / "obj", ignore_errors=True)
    build.mkdir(parents=True, exist_ok=True)

    # Build with sign-off's bench settings
    top = design["bench"]["top"]
    verilate = [
        "verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
        "--Mdir", str(build / "obj"), "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", top,
        "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", THREADS,
        "--output-split-cfuncs", "1000",
    ] + [f"-I{folder}" for folder in includes] + [str(path) for path in files]
    done = run(verilate, build / "verilate.log", cwd=PROJECT, timeout=1800)
    if done is None or done.returncode != 0:
        errors = [line for line in (build / "verilate.log").read_text().splitlines() if line.startswith("%Error")]
        stop(f"bench does not verilate: {errors[0] if errors else 'see ' + str(build / 'verilate.log')}")
    compile_command = ["make", "-s", "-C", str(build / "obj"), "-f", "Vbench.mk", "-j", THREADS,
                       "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    done = run(compile_command, build / "make.log", timeout=1800)
    if done is None or done.returncode != 0 or not (build / "obj/bench").is_file():
        stop(f"bench does not compile, see {build / 'make.log'}")

    # Merge run with the test-mode phase at its end
    period = design["clocks"][0]["period_ns"]
    plusargs = ["+test=merge", "+seed=3", "+test_mode_phase", f"+period_ns={period}"]
    done = run([str(build / "obj/bench"), "+verilator+seed+1"] + plusargs, build / "run.log", cwd=PROJECT,
               timeout=600)
    if done is None:
        stop(f"merge run ran past 10 minutes, see {build / 'run.log'}")
    lines = done.stdout.splitlines()

    # Bench verdict
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("%Error")]
    if done.returncode == 0 and bench_lines == ["BENCH PASS"] and not errors:
        result("testmode_bench", "PASS", f"{' '.join(plusargs)} ends in BENCH PASS")
    else:
        first = (errors + bench_lines + [f"exit code {done.returncode}"])[0]
        result("testmode_bench", "FAIL", f"{' '.join(plusargs)}: {first}")

    # Probe report
    report = {}
    faults = []
    for line in lines:
        match = re.match(r"TESTMODE (window|gates|registers)((?: \d+)+)$", line)
        if match:
            report[match.group(1)] = [int(value) for value in match.group(2).split()]
        elif line.startswith("TESTMODE fault "):
            faults.append(line[len("TESTMODE fault "):])
        elif line.startswith("TESTMODE"):
            stop(f"unparsed probe line: {line}")
    if set(report) != {"window", "gates", "registers"} or len(report["window"]) != 2 or \
            len(report["gates"]) != 3 or len(report["registers"]) != 3:
        stop(f"probe report missing or incomplete, see {build / 'run.log'}")

    # Phase
    windows, edges = report["window"]
    phase_noted = any("test-mode phase: done" in line for line in lines)
    if windows == 1 and edges == WINDOW_EDGES and phase_noted:
        result("testmode_phase", "PASS", f"test_mode high and scan_en low for {edges} core edges")
    else:
        result("testmode_phase", "FAIL", f"{windows} test-mode windows, {edges} core edges in the last, "
               f"expected 1 of {WINDOW_EDGES}, phase {'ended' if phase_noted else 'not ended'} in the bench")

    # Probes
    gate_probes, gates_checked, gates_passed = report["gates"]
    register_probes, loads_checked, loads_passed = report["registers"]
    if gate_probes == CLOCK_GATES and register_probes == OUTPUT_REGISTERS:
        result("testmode_probes", "PASS", f"{gate_probes} clock gate cells, {register_probes} output register")
    else:
        result("testmode_probes", "FAIL", f"{gate_probes} clock gate cells and {register_probes} output registers "
               f"probed, expected {CLOCK_GATES} and {OUTPUT_REGISTERS}")

    # Clock gates
    gate_faults = [fault for fault in faults if fault.startswith("gate ")]
    if gate_probes > 0 and gates_checked == gate_probes and gates_passed == gate_probes and not gate_faults:
        result("testmode_clock_gates", "PASS",
               f"{gates_passed} of {gate_probes} gates passed every edge with their enable low")
    else:
        result("testmode_clock_gates", "FAIL", f"{gates_passed} of {gate_probes} gates passed, "
               f"{gates_checked} checked: {gate_faults[0] if gate_faults else 'no fault reported'}")

    # Output register
    register_faults = [fault for fault in faults if fault.startswith("register ")]
    if register_probes > 0 and loads_checked == register_probes and loads_passed == register_probes and \
            not register_faults:
        result("testmode_output_register", "PASS", "fifo_wr_data took its D at the first test-mode edge "
               "with emit low")
    else:
        result("testmode_output_register", "FAIL", f"{loads_passed} of {register_probes} loads seen, "
               f"{loads_checked} checked: {register_faults[0] if register_faults else 'no fault reported'}")

    # Faults beyond those quoted above
    more = [fault for fault in faults if fault not in gate_faults[:1] + register_faults[:1]]
    for fault in more[:5]:
        print(f"  {fault}")
    if len(more) > 5:
        print(f"  ... {len(more) - 5} more in {build / 'run.log'}")

    if failures:
        result("testmode", "FAIL", f"{failures} failed, see {build / 'run.log'}")
        sys.exit(1)
    result("testmode", "PASS", f"{gates_passed} clock gates and the output register clocked in test mode")


if __name__ == "__main__":
    main()
