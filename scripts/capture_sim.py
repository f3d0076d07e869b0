#!/usr/bin/env python3
"""Capture simulation"""

import argparse
import re
import sys
from pathlib import Path

from scan_shift_sim import read_chains, run_bench, write_cell_models


def domains(chains, block_chains):
    """Give each flop position of each chain its root clock: a for axi_clk, c for clk."""
    table = []
    for elements in chains:
        letters = []
        for _, kind, _, extra in elements:
            if kind == "flop":
                letters.append("a" if extra[0].startswith("u_axi_clk_ctrl.") else "c")
            elif kind == "block":
                letters += ["c" for element in block_chains[int(extra[0])] if element[1] == "flop"]
        table.append("".join(letters))
    return table


def open_gate(netlist, out):
    """Copy the netlist with the clock gate of the clk controller held open."""
    text = netlist.read_text()
    start = text.find(" \\u_clk_ctrl.u_gate.u_cell ")
    if start < 0:
        raise SystemExit(f"cannot find the clock gate of u_clk_ctrl in {netlist}")
    match = re.compile(r"\.ENA\(([^()]*)\)").search(text, start)
    out.write_text(text[:match.start()] + ".ENA(1'b1)" + text[match.end():])
    print("Held the clock gate of u_clk_ctrl open")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="bench top module")
    parser.add_argument("--sources", nargs="+", required=True, help="bench and model sources")
    parser.add_argument("--netlist", type=Path, required=True, help="stitched netlist of the top")
    parser.add_argument("--chains", type=Path, required=True, help="chain order of the top")
    parser.add_argument("--block-netlist", type=Path, required=True, help="stitched netlist of the tile")
    parser.add_argument("--block-chains", type=Path, required=True, help="chain order of the tile")
    parser.add_argument("--open-gate", action="store_true", help="hold the clock gate of clk open")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    args = parser.parse_args()

    # Prepare the run folder
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "result.txt").unlink(missing_ok=True)
    cells = args.out / "cells.v"
    write_cell_models(cells)

    # Write the chain lengths and the root clock of every position
    table = domains(read_chains(args.chains), read_chains(args.block_chains))
    with open(args.out / "chains.txt", "w") as out:
        for chain, letters in enumerate(table):
            out.write(f"{chain} {len(letters)} {letters}\n")
    axi = sum(letters.count("a") for letters in table)
    print(f"{len(table)} chains of {min(map(len, table))} to {max(map(len, table))} flops, {axi} of them on axi_clk")

    # Hold the gate open on request
    netlist = args.netlist
    if args.open_gate:
        netlist = args.out / "open_gate.v"
        open_gate(args.netlist, netlist)

    # List the sources
    sources = [cells, args.block_netlist, netlist] + [Path(source) for source in args.sources]
    files = args.out / "files.f"
    files.write_text("".join(f"{source.resolve()}\n" for source in sources))

    # Run the bench
    command = args.simulator.format(files=files, top=args.bench)
    command += f" +chains={(args.out / 'chains.txt').resolve()}"
    passed, failed = run_bench(command, args.out, 1)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1

if __name__ == "__main__":
    sys.exit(main())
