#!/usr/bin/env python3
"""Compare the top's timing with the tile's abstract against flat timing, at the paths across the tile's edges.

Reads the lines that scripts/boundary_timing.tcl writes (view, mode, corner, direction, check, slack in ps, endpoint)
and prints, for each mode, corner, direction and check, the worst slack of either view and the difference. It fails
when a line does not parse, when a view lacks a line that the other has, or when the two differ by more than the
tolerance.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference in ps that passes")
    args = parser.parse_args()
    found = {}
    for number, line in enumerate(open(args.report), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 7 or words[0] not in ("flat", "abstract"):
            raise SystemExit(f"{args.report}:{number}: unparsed line '{line.rstrip()}'")
        view, mode, corner, direction, check, slack, endpoint = words
        found[(view, mode, corner, direction, check)] = (float(slack), endpoint)
    keys = sorted({key[1:] for key in found})
    missing = [(view,) + key for key in keys for view in ("flat", "abstract") if (view,) + key not in found]
    print(f"{'mode':8} {'corner':7} {'direction':9} {'check':6} {'flat':>8} {'abstract':>9} {'difference':>11}")
    worst = 0.0
    outside = []
    for key in keys:
        if ("flat",) + key not in found or ("abstract",) + key not in found:
            continue
        flat = found[("flat",) + key][0]
        abstract = found[("abstract",) + key][0]
        worst = max(worst, abs(abstract - flat))
        print(f"{key[0]:8} {key[1]:7} {key[2]:9} {key[3]:6} {flat:8.1f} {abstract:9.1f} {abstract - flat:+11.1f}")
        if abs(abstract - flat) > args.tolerance:
            outside.append(f"{' '.join(key)} differs by {abstract - flat:+.1f} ps")
    for key in missing:
        print(f"FAIL missing: {' '.join(key)}")
    for item in outside:
        print(f"FAIL over {args.tolerance:g} ps: {item}")
    failed = bool(missing or outside or not keys)
    print(f"{'FAIL' if failed else 'pass'}: {len(keys)} comparisons, the abstract differs from flat timing "
          f"by at most {worst:.1f} ps, tolerance {args.tolerance:g} ps (positive: the abstract reads more slack)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
