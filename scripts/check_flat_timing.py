#!/usr/bin/env python3
# Flat timing verdict

import argparse
import math
import re
import sys

LINE = re.compile(r"^(?P<level>\S+) flat (?P<mode>\S+) (?P<corner>\S+): setup WNS (?P<setup>\S+) ps, TNS (?P<setup_tns>\S+) ps, "
                  r"hold WNS (?P<hold>\S+) ps, TNS (?P<hold_tns>\S+) ps$")

# OpenSTA gives a slack of 1e30 where no path is timed
NO_PATH = 1e6


def main():
    parser = argparse.ArgumentParser(description="Fail unless every mode and corner of a flat timing report has setup "
                                                 "and hold slack of zero or more")
    parser.add_argument("report")
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "capture", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()

    # Read every line
    try:
        with open(args.report) as file:
            lines = [line.rstrip("\n") for line in file]
    except OSError as error:
        sys.exit(f"FAIL: no flat timing report ({error})")
    found = {}
    errors = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            errors.append(f"line {number} not understood: {line}")
            continue
        if match["level"] != args.level:
            errors.append(f"line {number} is of level {match['level']}, not {args.level}")
            continue
        key = (match["mode"], match["corner"])
        if key in found:
            errors.append(f"line {number} repeats {key[0]} at {key[1]}")
            continue
        try:
            figures = {name: float(match[name]) for name in ("setup", "setup_tns", "hold", "hold_tns")}
            figures["negative"] = {name for name in ("setup", "hold") if match[name].startswith("-")}
        except ValueError:
            errors.append(f"line {number} has a figure that is not a number: {line}")
            continue
        found[key] = figures

    # Judge each mode and corner
    judged = []
    for mode in args.modes:
        for corner in args.corners:
            figures = found.pop((mode, corner), None)
            if figures is None:
                errors.append(f"{mode} at {corner}: no line in the report")
                continue
            judged.append(figures)
            verdicts = []
            for check in ("setup", "hold"):
                slack = figures[check]
                if not math.isfinite(slack) or abs(slack) >= NO_PATH:
                    errors.append(f"{mode} at {corner}: no {check} path timed (WNS {slack:g} ps)")
                    verdicts.append(f"{check} no path")
                # The report rounds to 0.1 ps, so a slack printed as -0.0 was negative
                elif slack < 0 or check in figures["negative"]:
                    errors.append(f"{mode} at {corner}: {check} WNS {slack:.1f} ps, TNS {figures[check + '_tns']:.1f} ps")
                    verdicts.append(f"{check} {slack:+.1f} ps violated")
                else:
                    verdicts.append(f"{check} {slack:+.1f} ps met")
            print(f"{args.level} flat {mode} {corner}: {', '.join(verdicts)}")
    for mode, corner in found:
        errors.append(f"{mode} at {corner} is in the report but not asked for")

    # Verdict
    if errors:
        for error in errors:
            print(f"FAIL: {error}")
        sys.exit(1)
    worst_setup = min(figures["setup"] for figures in judged)
    worst_hold = min(figures["hold"] for figures in judged)
    print(f"PASS: flat timing of {args.level} met in {len(args.modes)} modes at {len(args.corners)} corners "
          f"(worst setup {worst_setup:+.1f} ps, worst hold {worst_hold:+.1f} ps)")


if __name__ == "__main__":
    main()
