#!/usr/bin/env python3
"""Reset X check"""

import argparse
import re
import sys
from pathlib import Path

from scan_shift_sim import run_bench, write_cell_models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--file-list", type=Path, help="RTL file list of the level")
    parser.add_argument("--netlist", type=Path, action="append", help="netlist in place of the RTL, once a file")
    parser.add_argument("--bench", required=True, help="bench top module")
    parser.add_argument("--sources", nargs="+", required=True, help="bench and model sources")
    parser.add_argument("--plusarg", action="append", default=[], help="bench option, such as skip_axi_reset")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    args = parser.parse_args()

    # Prepare the run folder
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "result.txt").unlink(missing_ok=True)
    cells = args.out / "cells.v"
    write_cell_models(cells)

    # List the design, from its RTL or a netlist
    if args.netlist:
        design = args.netlist
    else:
        lines = [re.sub(r"(//|#).*", "", line).strip() for line in args.file_list.read_text().splitlines()]
        design = [Path(line) for line in lines if line]
    sources = [cells] + design + [Path(source) for source in args.sources]
    missing = [str(source) for source in sources if not source.exists()]
    if missing:
        print(f"Missing sources: {', '.join(missing)}")
        print("0 passed, 1 failed")
        return 1
    files = args.out / "files.f"
    files.write_text("".join(f"{source.resolve()}\n" for source in sources))
    print(f"{args.level}: {len(design)} design files")

    # Run the bench
    command = args.simulator.format(files=files, top=args.bench)
    command += "".join(f" +{plusarg}" for plusarg in args.plusarg)
    passed, failed = run_bench(command, args.out, 1)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
