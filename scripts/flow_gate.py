#!/usr/bin/env python3
# Flow results against the pending list

import argparse
import pathlib
import re
import sys

FINAL = re.compile(r"^Final (\S+) (\S+): setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps, "
                   r"hold WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps$")
PLACED = re.compile(r"^(\S+) place (\S+) slow: WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps$")
CORNERS = ["slow", "fast"]
PLACED_MODES = ["func", "capture"]
COUNTS = {
    "router_violations": re.compile(r"^Router violations: (\d+)$"),
    "antenna_violations": re.compile(r"^Antenna violations: (\d+)$"),
    "unrouted_nets": re.compile(r"^Unrouted nets: (\d+)$"),
}


def read_pending(path):
    keys = set()
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def routed_results(level, log):
    results = []
    seen = []
    for line in log.read_text().splitlines():
        match = FINAL.match(line.strip())
        if match:
            corner = match.group(2)
            results.append((f"flow/{level}/setup/{corner}", float(match.group(3))))
            results.append((f"flow/{level}/hold/{corner}", float(match.group(5))))
            seen.append(f"Final {corner}")
        for name, pattern in COUNTS.items():
            match = pattern.match(line.strip())
            if match:
                results.append((f"flow/{level}/{name}", -int(match.group(1))))
                seen.append(name)
    check_lines(log, seen, [f"Final {corner}" for corner in CORNERS] + list(COUNTS))
    return results


def placed_results(level, report):
    results = []
    seen = []
    for line in report.read_text().splitlines():
        match = PLACED.match(line.strip())
        if not match or match.group(1) != level:
            raise ValueError(f"{report}: unparsed line '{line}'")
        results.append((f"flow/{level}/place_setup/{match.group(2)}", float(match.group(3))))
        seen.append(match.group(2))
    check_lines(report, seen, PLACED_MODES)
    return results


def check_lines(source, seen, expected):
    """Stop unless every expected line is there exactly once, and no other"""
    missing = [name for name in expected if name not in seen]
    if missing:
        raise ValueError(f"{source} has no line for {', '.join(missing)}")
    repeated = sorted({name for name in seen if seen.count(name) > 1})
    if repeated:
        raise ValueError(f"{source} repeats {', '.join(repeated)}")
    unexpected = sorted(set(seen) - set(expected))
    if unexpected:
        raise ValueError(f"{source} has lines for {', '.join(unexpected)}, which are not judged")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", choices=["place", "final"], default="final")
    parser.add_argument("--min-slack", type=float, default=0.0,
                        help="least setup slack in ps that passes unpending at the place stage")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    pending = read_pending(pathlib.Path(args.pending))
    failures = 0
    judged = 0
    for level in args.levels:
        # Read the furthest stage that the run asks for
        if args.stage == "final":
            source = pathlib.Path(args.build, level, "logs", "finish.log")
            reader = routed_results
        else:
            source = pathlib.Path(args.build, level, "place_timing.txt")
            reader = placed_results
        if not source.exists():
            print(f"FAIL {level}: {source} is missing")
            failures += 1
            judged += 1
            continue
        try:
            results = reader(level, source)
        except ValueError as error:
            print(f"FAIL {level}: {error}")
            failures += 1
            judged += 1
            continue

        # Judge each figure, where one under its limit must be pending
        # Slack counts down from zero, and a count of faults is taken as its negative
        limit = args.min_slack if args.stage == "place" else 0.0
        for key, value in results:
            judged += 1
            shown = -value if isinstance(value, int) else value
            if value >= (limit if isinstance(value, float) else 0):
                print(f"pass {key}: {shown:g}")
            elif key in pending:
                print(f"open {key}: {shown:g} (pending)")
            else:
                print(f"FAIL {key}: {shown:g} is not pending")
                failures += 1

    print(f"flow gate: {judged - failures} within limits or pending, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
