#!/usr/bin/env python3
"""Manifest of the hand-off views: every file with its size, SHA-256, the commit and the step that made it.

It fails when a listed folder is empty or a file named in the expected list is missing, so that a hand-off
with a view left out does not pass.
"""

import argparse
import hashlib
import os
import subprocess
import sys

# Each hand-off file of a level, and the step that makes it
EXPECTED = {
    "LEVEL.gds": "stream-out of the routed layout (flow/gds.py), each tile's own stream-out placed unchanged at the top",
    "LEVEL.lef": "abstract with pins and obstructions (flow/block_views.tcl)",
    "LEVEL_slow.lib": "timing abstract at SS, 0.63 V, 100 C (flow/block_views.tcl, a session of its own)",
    "LEVEL_typical.lib": "timing abstract at TT (flow/block_views.tcl, a session of its own)",
    "LEVEL_fast.lib": "timing abstract at FF (flow/block_views.tcl, a session of its own)",
    "LEVEL.v": "routed netlist without supply pins (flow/finish.tcl)",
    "LEVEL_pg.v": "routed netlist with supply pins (flow/handoff.tcl)",
    "LEVEL.spef": "parasitics of the routed layout, the kit's one extraction corner (flow/finish.tcl)",
    "LEVEL_func.sdc": "functional mode, references named (flow/handoff_sdc.tcl)",
    "LEVEL_shift.sdc": "shift mode, references named (flow/handoff_sdc.tcl)",
    "LEVEL_capture.sdc": "capture mode, references named (flow/handoff_sdc.tcl)",
}

# Files of the top alone
TOP_ONLY = {
    "euphorbia_hiz_virus.vcd": "virus run's activity of every signal over its power window (scripts/virus_activity.sh)",
    "euphorbia_hiz_virus_window.txt": "the power window and the clock period of that run (scripts/virus_activity.sh)",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--release", help="release and what it changed, for the header")
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout.strip()
    lines = [f"# Hand-off views of euphorbia-hiz, written by scripts/handoff_manifest.py ('make handoff')",
             f"# commit {commit}{' with uncommitted changes' if dirty else ''}"]
    if args.release:
        lines.append(f"# {args.release}")
    lines.append("# level  file  bytes  sha256  made by")
    header = len(lines)
    missing = []
    for level in args.levels:
        expected = dict(EXPECTED, **(TOP_ONLY if level == "euphorbia_hiz" else {}))
        for pattern, step in expected.items():
            name = pattern.replace("LEVEL", level)
            path = os.path.join(args.folder, level, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                missing.append(path)
                continue
            lines.append(f"{level}  {name}  {os.path.getsize(path)}  {sha256(path)}  {step}")
    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for path in missing:
        print(f"FAIL missing or empty: {path}")
    print(f"{'FAIL' if missing else 'pass'}: {len(lines) - header} files listed in {args.folder}/MANIFEST.txt, {len(missing)} missing")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
