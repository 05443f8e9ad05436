import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


@pytest.fixture(scope="module")
def simulator():
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/checks.mk", "checks-simulator"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    return result.stdout.strip()


def reset_run(simulator, tmp_path, design, *more, clock="clk:1", reset="rst_n:8"):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "reset_xcheck.py"), "--design", str(CASES / design),
         "--clock", clock, "--reset", reset, "--output", "busy", "--cycles", "50",
         "--out", str(tmp_path), "--simulator", simulator, "--timeout", "120", *more],
        cwd=ROOT, capture_output=True, text=True, timeout=300)


def test_gate_opened_by_reset_passes(simulator, tmp_path):
    result = reset_run(simulator, tmp_path, "checks_reset_good.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "u_count_gate: 4 flops, 4 reset bits" in result.stdout
    assert result.stdout.rstrip().endswith("RESET CHECK PASS")


def test_odd_period_keeps_its_length(simulator, tmp_path):
    result = reset_run(simulator, tmp_path, "checks_reset_good.json", clock="clk:0.909", reset="rst_n:7.272")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "RELEASE 25.452 ns" in result.stdout
    bench = (tmp_path / "reset_xcheck_tb.sv").read_text()
    assert "#0.454 clk = running ? ~clk : clk;" in bench
    assert "#0.455 clk = running ? ~clk : clk;" in bench


def test_gate_without_reset_in_its_enable_fails(simulator, tmp_path):
    result = reset_run(simulator, tmp_path, "checks_reset_gate_without_reset.json")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "CLOSED 28.250 ns u_count_gate" in result.stdout
    assert result.stdout.rstrip().endswith("RESET CHECK FAIL")


def test_output_that_is_not_a_port_stops_the_check(simulator, tmp_path):
    result = reset_run(simulator, tmp_path, "checks_reset_good.json", "--output", "ready")
    assert result.returncode == 2
    assert "no output of checks_reset matches ready" in result.stderr


def test_missing_netlist_stops_the_check(simulator, tmp_path):
    result = reset_run(simulator, tmp_path, "checks_reset_good.json", "--netlist", str(CASES / "no_such_netlist.v"))
    assert result.returncode == 2
    assert "no_such_netlist.v does not exist" in result.stderr


def test_netlist_that_does_not_match_the_rtl_stops_the_check(simulator, tmp_path):
    result = reset_run(simulator, tmp_path, "checks_reset_good.json", "--netlist", str(CASES / "checks_reset_renamed.v"))
    assert result.returncode == 2
    assert "4 of 4 reset register bits" in result.stderr
    assert "the netlist does not match the RTL" in result.stderr
