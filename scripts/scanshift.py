#!/usr/bin/env python3
"""Scan shift simulation in Icarus: every chain of the database flushed end to end."""

import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
DEFAULT_ODB = PROJECT / "build/flow/results/ihp-sg13g2/coboconk_rrg/base/6_final.odb"
CHAIN_COUNT = 8
MARGIN = 64
PERIOD_NS = 40

failures = 0


def result(name, status, text):
    global failures
    print(f"CHECK {name} {status} {text}", flush=True)
    if status == "FAIL":
        failures += 1


def stop(text):
    result("scan_shift", "FAIL", text)
    sys.exit(1)


def run(command, log, timeout, **options):
    try:
        process = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        stop(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    log.write_text(process.stdout + process.stderr)
    return process


# Clock gates, which read_liberty leaves out
CLOCK_GATES = {
    "sg13g2_slgcp_1": """
module sg13g2_slgcp_1 (output GCLK, input GATE, input SCE, input CLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
""",
    "sg13g2_lgcp_1": """
module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule
""",
}


def cell_models(liberty, build):
    raw = build / "liberty_cells.v"
    process = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {raw}"],
                  build / "yosys.log", 120)
    if process.returncode != 0 or not raw.is_file():
        stop(f"yosys could not read {liberty}, see {build / 'yosys.log'}")

    # Every flop and latch output gets 0.1 ns, so that no capture depends on the order of the zero-delay
    # events through the clock tree and the clock gates.
    modules = re.findall(r"^module .*?^endmodule\n", raw.read_text(), re.S | re.M)
    delayed = 0
    for index, text in enumerate(modules):
        if re.search(r"^\s*reg IQ;", text, re.M):
            text, count = re.subn(r"^(\s*)assign (Q|Q_N) = ", r"\1assign #0.1 \2 = ", text, flags=re.M)
            modules[index] = text
            delayed += count
    if delayed == 0:
        stop("no flop output found in the Liberty models")
    names = {re.match(r"module (\w+)", text).group(1) for text in modules}
    gates = [text for name, text in CLOCK_GATES.items() if name not in names]

    models = build / "cell_models.v"
    models.write_text("`timescale 1ns/1ps\n" + "".join(gates) + "".join(modules))
    return models


def sram_models(netlist, pdk):
    folder = pdk / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist.read_text(), re.M)))
    files = [folder / f"{macro}.v" for macro in macros] + sorted(folder.glob("RM_IHPSG13_*_core_behavioral*.v"))
    for path in files:
        if not path.is_file():
            stop(f"missing SRAM model {path}")
    return files


def read_chains(path):
    chains = {}
    unchained = []
    shared = []
    scan_flops = 0
    ports = (0, 0)
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "scan_flops":
            scan_flops = int(fields[1])
        elif fields[0] == "ports":
            ports = (int(fields[1]), int(fields[2]))
        elif fields[0] == "chain":
            chains[int(fields[1])] = {
                "status": fields[2], "flops": int(fields[3]), "inversions": int(fields[4]),
                "first": fields[5], "last": fields[6], "detail": fields[7] if len(fields) > 7 else "",
            }
        elif fields[0] == "unchained":
            unchained.append(f"{fields[1]} (SCD on {fields[2]})")
        elif fields[0] == "shared":
            shared.append(f"{fields[1]} (chains {fields[2]})")
    return scan_flops, ports, chains, unchained, shared


# Zeros to flush, one marker bit, random bits of each chain's own seed, then ones, 0011 and zeros to empty it
def stimulus(chains, block):
    streams = []
    for chain in range(chains):
        generator = random.Random(chain + 1)
        bits = [0] * block + [1]
        bits += [generator.getrandbits(1) for _ in range(block)]
        bits += [1] * block
        bits += [(cycle >> 1) & 1 for cycle in range(block)]
        bits += [0] * block
        streams.append(bits)
    return streams


def testbench(netlist, path, cycles, chains):
    header = netlist.read_text()[:200000].split(");", 1)[1]
    inputs = re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+);", header, re.M)
    fixed = {
        "clk_core": "clock", "clk_ctrl": "clock", "clk_link": "clock",
        "rst_core_n": "1'b1", "rst_ctrl_n": "1'b1", "rst_link_n": "1'b1",
        "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in",
    }
    missing = [name for name in fixed if name not in inputs]
    if missing:
        stop(f"netlist lacks the ports {' '.join(missing)}")
    connections = [f"    .{name}({fixed.get(name, chr(39) + '0')})" for name in inputs]
    connections.append("    .scan_out(scan_out)")
    path.write_text(f"""`timescale 1ns/1ps
module scanshift_tb;
  reg clock = 1'b0;
  reg [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer response;

  coboconk_rrg dut (
{(',' + chr(10)).join(connections)}
  );

  // Outputs are read 10 ns before the rising edge, so the line of cycle n holds the state after n edges
  initial begin
    $readmemb("stimulus.txt", stimulus);
    response = $fopen("response.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #10;
      $fdisplay(response, "%b", scan_out);
      #10 clock = 1'b1;
      #{PERIOD_NS // 2} clock = 1'b0;
    end
    $fclose(response);
    $display("shift done after %0d cycles", cycle);
    $finish;
  end
endmodule
""")


def compare(chain, stream, outputs, traced):
    """Length from the marker, then every bit against the input stream delayed by that length."""
    cycles = len(stream)
    marker = stream.index(1)
    observed = [line[chain] for line in outputs]
    length = None
    for cycle in range(marker, cycles):
        if observed[cycle] == "1":
            length = cycle - marker
            break
        if observed[cycle] != "0":
            return None, f"scan_out[{chain}] is {observed[cycle]} in cycle {cycle}, before the marker"
    if length is None:
        return None, f"the marker bit never reached scan_out[{chain}] in {cycles - marker} cycles"

    mismatches = []
    unknown = []
    for cycle in range(length, cycles):
        value = observed[cycle]
        if value not in "01":
            unknown.append(cycle)
        elif int(value) != stream[cycle - length]:
            mismatches.append(cycle)
    compared = cycles - length
    problems = []
    if length != traced:
        problems.append(f"length {length} in simulation against {traced} flops in the database")
    if mismatches:
        first = mismatches[0]
        problems.append(f"{len(mismatches)} of {compared} bits differ, first in cycle {first} "
                        f"(scan_in bit {first - length}: expected {stream[first - length]}, got {observed[first]})")
    if unknown:
        problems.append(f"{len(unknown)} unknown bits, first in cycle {unknown[0]}")
    return length, "; ".join(problems) if problems else f"{compared} bits compared"


def main():
    started = time.monotonic()
    database = Path(os.environ.get("ODB") or DEFAULT_ODB)
    if not database.is_file():
        stop(f"database {database} does not exist")
    for tool in ("openroad", "yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} not found")
    if not os.environ.get("PDK_ROOT"):
        stop("PDK_ROOT is not set")
    pdk = Path(os.environ["PDK_ROOT"])
    liberty = pdk / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    if not liberty.is_file():
        stop(f"missing Liberty {liberty}")

    build = Path(os.environ.get("BUILD_DIR") or PROJECT / "build/checks/scanshift").resolve()
    build.mkdir(parents=True, exist_ok=True)
    for stale in ("netlist.v", "chains.tsv", "response.txt", "scanshift.vvp"):
        (build / stale).unlink(missing_ok=True)

    # Netlist and chains from the database
    netlist = build / "netlist.v"
    table = build / "chains.tsv"
    openroad = shlex.split(os.environ.get("OPENROAD") or "openroad -exit -no_init -threads 4")
    process = run(openroad + [str(PROJECT / "scripts/scanshift_chains.tcl")], build / "openroad.log", 300,
                  env=dict(os.environ, ODB=str(database), NETLIST=str(netlist), CHAINS=str(table)))
    if process.returncode != 0 or not netlist.is_file() or not table.is_file():
        stop(f"OpenROAD could not trace the chains of {database}, see {build / 'openroad.log'}")
    scan_flops, ports, chains, unchained, shared = read_chains(table)

    # Stimulus, bench and models
    chain_count = len(chains)
    if chain_count == 0:
        stop(f"no scan_out port in {database.name}")
    block = max(chain["flops"] for chain in chains.values()) + MARGIN
    streams = stimulus(chain_count, block)
    cycles = len(streams[0])
    (build / "stimulus.txt").write_text(
        "".join("".join(str(streams[chain][cycle]) for chain in reversed(range(chain_count))) + "\n"
                for cycle in range(cycles)))
    bench = build / "scanshift_tb.sv"
    testbench(netlist, bench, cycles, chain_count)
    models = cell_models(liberty, build)
    srams = sram_models(netlist, pdk)

    # Simulation
    image = build / "scanshift.vvp"
    sources = [models] + srams + [netlist, bench]
    process = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scanshift_tb", "-o", str(image)]
                  + [str(path) for path in sources], build / "compile.log", 600)
    if process.returncode != 0:
        errors = [line for line in process.stderr.splitlines() if "error" in line.lower()]
        stop(f"netlist does not compile: {errors[0] if errors else 'see ' + str(build / 'compile.log')}")
    simulated = time.monotonic()
    timeout = int(os.environ.get("SCANSHIFT_TIMEOUT", "900"))
    process = run(["vvp", "-n", str(image)], build / "run.log", timeout, cwd=build)
    simulated = time.monotonic() - simulated
    response = build / "response.txt"
    outputs = response.read_text().split() if response.is_file() else []
    if process.returncode != 0 or len(outputs) != cycles or "shift done" not in process.stdout:
        stop(f"simulation ended after {len(outputs)} of {cycles} cycles, see {build / 'run.log'}")

    # scan_out[i] is column i counted from the right
    outputs = [line[::-1] for line in outputs]

    # Each chain
    for index in sorted(chains):
        chain = chains[index]
        name = f"scan_chain_{index}"
        length, text = compare(index, streams[index], outputs, chain["flops"])
        if chain["status"] != "ok":
            result(name, "FAIL", f"trace from scan_out[{index}] stops {chain['flops']} flops back, where "
                                 f"{chain['detail']}; in simulation {text}")
            continue
        span = f"scan_in[{index}] to scan_out[{index}], {chain['flops']} flops from {chain['first']} to {chain['last']}"
        if chain["inversions"] % 2:
            text = f"{chain['inversions']} inversions on the path; {text}"
        if length == chain["flops"] and text.endswith("bits compared") and chain["inversions"] % 2 == 0:
            result(name, "PASS", f"{span}, length {length} in simulation, {text} without a mismatch or unknown")
        else:
            result(name, "FAIL", f"{span}, {text}")

    # Chain count and coverage
    chained = sum(chain["flops"] for chain in chains.values() if chain["status"] == "ok")
    problems = []
    if ports != (CHAIN_COUNT, CHAIN_COUNT) or chain_count != CHAIN_COUNT:
        problems.append(f"{ports[0]} scan inputs and {ports[1]} scan outputs, {CHAIN_COUNT} expected")
    broken = [str(index) for index, chain in sorted(chains.items()) if chain["status"] != "ok"]
    if broken:
        problems.append(f"not reaching their scan input: chain {', '.join(broken)}")
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain: {', '.join(unchained[:5])}")
    if shared:
        problems.append(f"{len(shared)} scan flops in more than one chain: {', '.join(shared[:5])}")
    lengths = " ".join(str(chains[index]["flops"]) for index in sorted(chains))
    summary = f"{chain_count} chains of {lengths} flops hold {chained} of the {scan_flops} scan flops"
    if problems or scan_flops == 0:
        result("scan_chains", "FAIL", f"{summary}; {'; '.join(problems)}")
    else:
        result("scan_chains", "PASS", summary)

    # Overall
    text = (f"{cycles} shift cycles of {PERIOD_NS} ns on {database.name}, simulation {simulated:.0f} s, "
            f"check {time.monotonic() - started:.0f} s")
    if failures:
        result("scan_shift", "FAIL", f"{failures} failures, {text}")
        sys.exit(1)
    result("scan_shift", "PASS", text)


if __name__ == "__main__":
    main()
