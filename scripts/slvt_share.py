#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, default=25.0, help="most SLVT cells, in percent")
    args = parser.parse_args()

    failures = 0
    for path in args.netlists:
        # Count logic cells by threshold flavour
        counts = collections.Counter()
        for line in open(path):
            match = CELL.match(line)
            if match and not match.group(1).startswith(PHYSICAL):
                counts[match.group(2)] += 1
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL {path}: no kit cell found")
            failures += 1
            continue

        # Judge the share against the limit
        share = 100.0 * counts["SL"] / total
        verdict = "pass" if share <= args.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {path}: {total} cells, SLVT {share:.1f}%, LVT {100.0 * counts['L'] / total:.1f}%, "
              f"RVT {100.0 * counts['R'] / total:.1f}% (SLVT at most {args.limit:g}%)")

    print(f"SLVT share: {len(args.netlists) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
