# Own checks on written inputs

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "flat_timing"


def run_flat_check(name):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_flat_timing.py"), str(CASES / name),
                           "--level", "euphorbia_hiz"], capture_output=True, text=True)


def test_flat_timing_met():
    result = run_flat_check("met.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS: flat timing of euphorbia_hiz met in 3 modes at 2 corners (worst setup +4.5 ps, worst hold +8.1 ps)" \
        in result.stdout


@pytest.mark.parametrize("name, message", [
    ("setup_negative.txt", "FAIL: capture at slow: setup WNS -3.2 ps, TNS -12.8 ps"),
    ("hold_rounded_negative.txt", "FAIL: shift at fast: hold WNS -0.0 ps"),
    ("line_missing.txt", "FAIL: shift at fast: no line in the report"),
    ("no_path.txt", "FAIL: func at fast: no setup path timed"),
    ("unparsed_line.txt", "FAIL: line 7 not understood: Error: sta crashed"),
    ("repeated_line.txt", "FAIL: line 7 repeats func at slow"),
    ("absent.txt", "FAIL: no flat timing report"),
])
def test_flat_timing_fails(name, message):
    result = run_flat_check(name)
    assert result.returncode != 0
    assert message in result.stdout + result.stderr


def run_flow_gate(case, *options):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "flow_gate.py"), "--build", str(ROOT / "tests" / "cases" / case),
                           "--pending", str(ROOT / "signoff" / "pending"), *options, "hiz_tile"],
                          capture_output=True, text=True)


def test_flow_gate_place_met():
    result = run_flow_gate("flow_gate_place_met", "--stage", "place", "--min-slack", "-36")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pass flow/hiz_tile/place_setup/capture: -20.4" in result.stdout


@pytest.mark.parametrize("case, options, message", [
    ("flow_gate", [], "FAIL flow/hiz_tile/setup/slow: -12.5 is not pending"),
    ("flow_gate_corner_missing", [], "has no line for Final fast"),
    ("flow_gate_place_under", ["--stage", "place", "--min-slack", "-36"],
     "FAIL flow/hiz_tile/place_setup/capture: -36.5 is not pending"),
    ("flow_gate_place_mode_missing", ["--stage", "place", "--min-slack", "-36"], "has no line for capture"),
])
def test_flow_gate_fails(case, options, message):
    result = run_flow_gate(case, *options)
    assert result.returncode != 0
    assert message in result.stdout


def write_boundary_lines(path, change=None, drop=None):
    """Write flat and abstract lines for every mode, corner, direction and check, the abstract 0.6 ps above flat"""
    slacks = {("into", "setup"): 30.2, ("into", "hold"): 12.4, ("out", "setup"): 8.3, ("out", "hold"): 15.0}
    with open(path, "w") as file:
        for mode in ("func", "capture", "shift"):
            for corner in ("slow", "fast"):
                for (direction, check), slack in slacks.items():
                    key = (mode, corner, direction, check)
                    endpoint = "u_tile_3/rec_data[12]" if direction == "into" else "u_broadcast.credit_count[3][1]/D"
                    file.write(f"flat {mode} {corner} {direction} {check} {slack:.1f} {endpoint}\n")
                    if key == drop:
                        continue
                    abstract = slack + (change[1] if change and key == change[0] else 0.6)
                    file.write(f"abstract {mode} {corner} {direction} {check} {abstract:.1f} {endpoint}\n")
    return path


def run_boundary_compare(path):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "boundary_compare.py"), str(path)],
                          capture_output=True, text=True)


def test_boundary_close(tmp_path):
    result = run_boundary_compare(write_boundary_lines(tmp_path / "close.lines"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pass: 24 comparisons, the abstract differs from flat timing by at most 0.6 ps, tolerance 2 ps" in result.stdout


@pytest.mark.parametrize("change, drop, message", [
    ((("func", "fast", "into", "hold"), 3.1), None, "FAIL over 2 ps: func fast into hold differs by +3.1 ps"),
    ((("shift", "slow", "out", "setup"), -2.5), None, "FAIL over 2 ps: shift slow out setup differs by -2.5 ps"),
    (None, ("shift", "slow", "out", "setup"), "FAIL missing: abstract shift slow out setup"),
])
def test_boundary_fails(tmp_path, change, drop, message):
    result = run_boundary_compare(write_boundary_lines(tmp_path / "bad.lines", change, drop))
    assert result.returncode != 0
    assert message in result.stdout


@pytest.mark.parametrize("output, expected, counts", [
    ("3 passed, 0 failed", 3, (3, 0)),
    ("0 passed, 0 failed", 3, (0, 3)),
    ("no summary", 2, (0, 2)),
])
def test_scan_bench_counts(tmp_path, output, expected, counts):
    sys.path.insert(0, str(ROOT / "scripts"))
    import scan_shift_sim
    command = f"{sys.executable} -c \"print('{output}')\""
    assert scan_shift_sim.run_bench(command, tmp_path, expected) == counts
