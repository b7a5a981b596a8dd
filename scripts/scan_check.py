#!/usr/bin/env python3
# ============================================================================
# scan_check.py : gate-level scan shift check of a placed level
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
BENCH = ROOT / "tb/scan_check/scan_check_tb.sv"
EXPORT = ROOT / "scripts/scan_check.tcl"
PARTITION = "d2d_link"
PARTITION_CHAINS = 10

CHAIN_LINE = re.compile(
    r"chain (\d+) clock (\S+) in (\w+)\[(\d+)\] out (\w+)\[(\d+)\] length (\d+)$")
PORT_LINE = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")
CELL_FLAVOR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
BLOCK = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", re.S | re.M)


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


# ----------------------------------------------------------------------------
# Netlist export
# ----------------------------------------------------------------------------

def export(odb, name, out):
    if not odb.is_file():
        raise CheckError(f"no database {odb}")
    verilog = out / f"{name}.v"
    cells = out / f"{name}_cells.txt"
    for path in (verilog, cells):
        path.unlink(missing_ok=True)

    environment = dict(os.environ, SCAN_ODB=str(odb), SCAN_VERILOG=str(verilog), SCAN_CELLS=str(cells))
    command = ["openroad", "-threads", "1", "-exit", "-no_init", "-no_splash", str(EXPORT)]
    with open(out / f"export_{name}.log", "w") as channel:
        result = subprocess.run(command, env=environment, stdout=channel, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not verilog.is_file() or not cells.is_file():
        raise CheckError(f"netlist export of {odb} failed, see {out}/export_{name}.log")

    flops = set()
    masters = {}
    for line in cells.read_text().splitlines():
        kind, value, *count = line.split(" ")
        if kind == "flop":
            flops.add(value)
        else:
            masters[value] = int(count[0])
    log(f"netlist {verilog.name}: {sum(masters.values())} cells, {len(flops)} scan flops")
    return verilog, flops, masters


def netlist_ports(verilog):
    ports = {}
    with open(verilog) as channel:
        for line in channel:
            if line.startswith("endmodule"):
                break
            match = PORT_LINE.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports[name] = (direction, width)
    return ports


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

def read_chains(report):
    if not report.is_file():
        raise CheckError(f"no chain report {report}")
    chains = {}
    current = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if match:
            index, clock, in_port, in_bit, out_port, out_bit, length = match.groups()
            index = int(index)
            if (in_port, int(in_bit), out_port, int(out_bit)) != ("scan_in", index, "scan_out", index):
                raise CheckError(f"{report}:{number}: chain {index} is not on scan_in[{index}] and scan_out[{index}]")
            if index in chains:
                raise CheckError(f"{report}:{number}: chain {index} given twice")
            current = {"clock": clock, "length": int(length), "flops": []}
            chains[index] = current
        elif line.startswith("  ") and current is not None and " " not in line.strip():
            current["flops"].append(line.strip())
        else:
            raise CheckError(f"{report}:{number}: unparsed line '{line}'")

    if not chains:
        raise CheckError(f"{report} holds no chain")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{report}: chain {index} has length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
    return chains


# Every flop of the report must be a scan flop of the netlist, on one chain,
# and every scan flop of the netlist must be on a chain.
def match_chains(chains, flops, report, verilog):
    seen = {}
    for index, chain in chains.items():
        for flop in chain["flops"]:
            if flop not in flops:
                raise CheckError(f"chain {index} of {report.name}: {flop} is not a scan flop of {verilog.name}")
            if flop in seen:
                raise CheckError(f"{flop} is on chains {seen[flop]} and {index}")
            seen[flop] = index
    loose = sorted(flops - set(seen))
    if loose:
        raise CheckError(f"{len(loose)} scan flops of {verilog.name} are on no chain of {report.name}, "
                         f"for example {loose[0]}")


def check_ports(ports, chains, verilog):
    for name in ("clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise CheckError(f"{verilog.name} has no port {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        raise CheckError(f"{verilog.name}: scan_in and scan_out differ in width")
    missing = sorted(set(range(width)) - set(chains))
    extra = sorted(set(chains) - set(range(width)))
    if extra:
        raise CheckError(f"chain {extra[0]} of the reports has no port in {verilog.name}")
    if missing:
        raise CheckError(f"scan_in[{missing[0]}] of {verilog.name} is on no chain of the reports")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def model_blocks(paths):
    blocks = {}
    for path in paths:
        for match in BLOCK.finditer(path.read_text()):
            blocks[match.group(2)] = (match.group(1), match.group(0))
    return blocks


# The platform has models of the RVT cells only. The LVT and SLVT cells
# behave alike, so each is the RVT model under its own name.
def write_cell_models(masters, netlists, out):
    platform = model_blocks(sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")))
    own = model_blocks(sorted((ROOT / "tb/scan_check").glob("*.v")))
    macros = {path.stem: path for path in (ROOT / "rtl/macros").glob("*.sv")}

    lines = ["`timescale 1ns/10ps", ""]
    for name, (kind, text) in platform.items():
        if kind == "primitive":
            lines += [text, ""]

    sources = []
    for master in sorted(masters):
        flavor = CELL_FLAVOR.match(master)
        if master in netlists:
            continue
        if master in own:
            lines += ["`celldefine", own[master][1], "`endcelldefine", ""]
            log(f"model of {master} from tb/scan_check")
        elif master in macros:
            sources.append(macros[master])
        elif flavor and f"{flavor.group(1)}_ASAP7_75t_R" in platform:
            text = platform[f"{flavor.group(1)}_ASAP7_75t_R"][1]
            text = text.replace(f"{flavor.group(1)}_ASAP7_75t_R", master, 1)
            lines += ["`celldefine", text, "`endcelldefine", ""]
        else:
            raise CheckError(f"no simulation model for {master}")

    cells = out / "cells.v"
    cells.write_text("\n".join(lines))
    return sources + [cells]


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def write_bench_files(design, ports, chains, out):
    indexes = sorted(chains)
    lines = [
        f"localparam int CHAINS     = {len(indexes)};",
        f"localparam int PORTS      = {ports['scan_in'][1]};",
        f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains.values())};",
        "",
    ]
    for function, kind, field in (("chain_length", "int", "length"), ("chain_clock", "string", "clock")):
        lines.append(f"function automatic {kind} {function}(int chain);")
        lines.append("  case (chain)")
        for position, index in enumerate(indexes):
            value = chains[index][field]
            lines.append(f"    {position}: return {value};" if kind == "int" else f'    {position}: return "{value}";')
        default = "0" if kind == "int" else '""'
        lines.append(f"    default: return {default};")
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")
    lines.append("function automatic int chain_port(int chain);")
    lines.append("  case (chain)")
    for position, index in enumerate(indexes):
        lines.append(f"    {position}: return {index};")
    lines.append("    default: return 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    (out / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    # Test ports from the bench, every other input held at 0
    driven = {"clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en", "scan_in", "scan_out"}
    connections = []
    for name, (direction, width) in ports.items():
        if name in driven:
            connections.append(f"  .{name} ({name})")
        elif direction == "input":
            connections.append(f"  .{name} ({width}'b0)")
    if "pclk" not in ports and any(chain["clock"] == "pclk" for chain in chains.values()):
        raise CheckError("a chain is on pclk but the netlist has no pclk")
    text = f"{design} dut (\n" + ",\n".join(connections) + "\n);\n"
    (out / "scan_dut.svh").write_text(text)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run(command, logfile, timeout, what):
    log(f"{what}: {' '.join(str(part) for part in command[:3])} ...")
    start = time.monotonic()
    with open(logfile, "w") as channel:
        try:
            result = subprocess.run([str(part) for part in command], stdout=channel,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} ran past {timeout} s, see {logfile}")
    seconds = time.monotonic() - start
    log(f"{what}: {seconds:.0f} s")
    if result.returncode != 0:
        raise CheckError(f"{what} ended with code {result.returncode}, see {logfile}")
    return seconds


def simulate(sources, out, timeout):
    image = out / "scan_check.vvp"
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_check_tb", "-I", out, BENCH] + sources,
        out / "compile.log", timeout, "compile")
    run(["vvp", "-n", image], out / "simulate.log", timeout, "simulate")
    return (out / "simulate.log").read_text().splitlines()


def judge(lines, chains):
    results = [line for line in lines if re.match(r"(FAIL )?chain \d+ ", line)]
    for line in results:
        log(line)
    if not any(line.startswith("SCAN SHIFT ") for line in lines):
        raise CheckError("simulation ended before its report")
    if len(results) != len(chains):
        raise CheckError(f"simulation reported {len(results)} chains of {len(chains)}")
    failed = [line for line in results if line.startswith("FAIL")]
    if failed:
        raise CheckError(f"{len(failed)} of {len(chains)} chains do not return the pattern")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of d2d_link or d2d_top")
    parser.add_argument("--odb", type=Path, required=True, help="database of the level")
    parser.add_argument("--chains", type=Path, required=True, help="its scan_chains.txt")
    parser.add_argument("--link-odb", type=Path, help="partition database, for the top")
    parser.add_argument("--link-chains", type=Path, help="partition scan_chains.txt, for the top")
    parser.add_argument("--out", type=Path, required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        if (arguments.link_odb is None) != (arguments.link_chains is None):
            raise CheckError("--link-odb and --link-chains go together")

        chains = read_chains(arguments.chains)
        verilog, flops, masters = export(arguments.odb, "level", out)
        match_chains(chains, flops, arguments.chains, verilog)
        netlists = {}
        sources = [verilog]

        # The partition's chain j is the top's chain 10k+j in each copy k.
        if arguments.link_odb is not None:
            link_chains = read_chains(arguments.link_chains)
            link_verilog, link_flops, link_masters = export(arguments.link_odb, PARTITION, out)
            match_chains(link_chains, link_flops, arguments.link_chains, link_verilog)
            copies = masters.get(PARTITION, 0)
            if copies == 0:
                raise CheckError(f"{verilog.name} holds no {PARTITION}")
            if max(link_chains) >= PARTITION_CHAINS:
                raise CheckError(f"{arguments.link_chains.name} has chain {max(link_chains)}, "
                                 f"past the partition's {PARTITION_CHAINS}")
            for copy in range(copies):
                for index, chain in link_chains.items():
                    top_index = PARTITION_CHAINS * copy + index
                    if top_index in chains:
                        raise CheckError(f"chain {top_index} is both the top's and partition {copy}'s")
                    chains[top_index] = chain
            netlists[PARTITION] = link_verilog
            sources.append(link_verilog)
            masters = {**masters, **link_masters}

        ports = netlist_ports(verilog)
        check_ports(ports, chains, verilog)
        design = re.search(r"^module (\w+)", verilog.read_text(errors="replace"), re.M).group(1)
        sources = write_cell_models(masters, netlists, out) + sources
        write_bench_files(design, ports, chains, out)
        lines = simulate(sources, out, arguments.timeout)
        judge(lines, chains)
    except CheckError as error:
        log(f"FAIL {error}")
        log(f"SCAN CHECK FAIL ({time.monotonic() - start:.0f} s)")
        return 1

    log(f"SCAN CHECK PASS: {len(chains)} chains ({time.monotonic() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
