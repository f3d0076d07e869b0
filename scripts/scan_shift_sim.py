#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

KIT_MODELS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
VARIANTS = ("R", "L", "SL")


def write_cell_models(path):
    """Write the kit's cell models for every threshold flavor, each primitive once."""
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    primitives = {}
    modules = []
    for group in KIT_MODELS:
        source = next(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"^primitive\s+\w+.*?^endprimitive\n?", "", text, flags=re.M | re.S)
        modules.append(text)
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        for variant in VARIANTS:
            for text in modules:
                out.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{variant}"))
            out.write(f"module TAPCELL_ASAP7_75t_{variant};\nendmodule\n")
    print(f"Wrote cell models for {', '.join(VARIANTS)} to {path}")


def run_bench(command, out, expected):
    """Run a bench, echo and log its output, and return the pass and fail counts of its last line, with a shortfall
    of passes against the expected count taken as failures."""
    print(f"Running {command}", flush=True)
    started = time.time()
    summary = None
    with subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as run, \
            open(out / "sim.log", "w") as log:
        for line in run.stdout:
            log.write(line)
            sys.stdout.write(line)
            sys.stdout.flush()
            found = re.fullmatch(r"\s*(\d+) passed, (\d+) failed\s*", line)
            if found:
                summary = (int(found.group(1)), int(found.group(2)))
    seconds = time.time() - started
    if summary is None:
        print(f"Simulation ended with code {run.returncode} after {seconds:.0f} s without a result")
        summary = (0, expected)
    else:
        print(f"Simulation ended with code {run.returncode} after {seconds:.0f} s")
    if run.returncode != 0 and summary[1] == 0:
        summary = (summary[0], 1)
    if summary[0] < expected:
        print(f"Only {summary[0]} checks passed where at least {expected} were expected")
        summary = (summary[0], max(summary[1], expected - summary[0]))
    (out / "result.txt").write_text(f"{summary[0]} passed, {summary[1]} failed\n")
    return summary


def verilog_name(name):
    """Turn a database instance name into the netlist's escaped name."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", plain):
        return plain
    return "\\" + plain + " "


def read_chains(path):
    """Read the chain order into a list of element lists by chain."""
    chains = {}
    with open(path) as order:
        for line in order:
            fields = line.split()
            if not fields:
                continue
            chain, position, kind, name = int(fields[0]), int(fields[1]), fields[2], fields[3]
            chains.setdefault(chain, []).append((position, kind, name, fields[4:]))
    return [sorted(chains[chain]) for chain in sorted(chains)]


def chain_lengths(chains, block_chains):
    """Count the flops of each chain, the blocks' chains included."""
    lengths = []
    for elements in chains:
        flops = 0
        for _, kind, _, extra in elements:
            if kind == "flop":
                flops += 1
            elif kind == "block":
                if block_chains is None:
                    raise SystemExit("a chain runs through a block, but no chain order of the block was given")
                flops += sum(1 for element in block_chains[int(extra[0])] if element[1] == "flop")
        lengths.append(flops)
    return lengths


def break_chain(netlist, out, chains, chain):
    """Copy the netlist with the scan input of one flop in the middle of a chain tied low."""
    flops = [element for element in chains[chain] if element[1] == "flop"]
    victim = flops[len(flops) // 2][2]
    text = netlist.read_text()
    start = text.find(" " + verilog_name(victim))
    if start < 0:
        raise SystemExit(f"cannot find {victim} in {netlist}")
    pin = re.compile(r"\.SI\(([^()]*)\)")
    match = pin.search(text, start)
    text = text[:match.start()] + ".SI(1'b0)" + text[match.end():]
    out.write_text(text)
    print(f"Broke chain {chain}: scan input of {victim} tied low")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--bench", required=True, help="bench top module")
    parser.add_argument("--sources", nargs="+", required=True, help="bench and model sources")
    parser.add_argument("--netlist", type=Path, required=True, help="stitched netlist")
    parser.add_argument("--chains", type=Path, required=True, help="chain order of the netlist")
    parser.add_argument("--block-netlist", type=Path, help="stitched netlist of the blocks")
    parser.add_argument("--block-chains", type=Path, help="chain order of the blocks")
    parser.add_argument("--break-chain", type=int, help="tie one scan input of this chain low")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    args = parser.parse_args()

    # Prepare the run folder
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "result.txt").unlink(missing_ok=True)
    cells = args.out / "cells.v"
    write_cell_models(cells)

    # Count the chains
    chains = read_chains(args.chains)
    block_chains = read_chains(args.block_chains) if args.block_chains else None
    lengths = chain_lengths(chains, block_chains)
    with open(args.out / "chains.txt", "w") as table:
        for chain, flops in enumerate(lengths):
            table.write(f"{chain} {flops}\n")
    print(f"{args.level}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")

    # Break a chain on request
    netlist = args.netlist
    if args.break_chain is not None:
        netlist = args.out / "broken.v"
        break_chain(args.netlist, netlist, chains, args.break_chain)

    # List the sources
    sources = [cells]
    if args.block_netlist:
        sources.append(args.block_netlist)
    sources += [netlist] + [Path(source) for source in args.sources]
    files = args.out / "files.f"
    files.write_text("".join(f"{source.resolve()}\n" for source in sources))

    # Run the bench
    command = args.simulator.format(files=files, top=args.bench)
    command += f" +chains={(args.out / 'chains.txt').resolve()}"
    passed, failed = run_bench(command, args.out, len(lengths))
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1

if __name__ == "__main__":
    sys.exit(main())
