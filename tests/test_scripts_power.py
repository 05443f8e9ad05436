import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

from netlist_sim import CheckError  # noqa: E402
from power_estimate import filter_vcd  # noqa: E402


def judge(workload, idle, annotation="power_estimate_annotated.txt", idle_annotation=None):
    words = ["--workload", CASES / annotation, CASES / workload,
             "--idle", CASES / (idle_annotation or annotation), CASES / idle]
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "power_estimate.py"), "judge", *map(str, words)],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_ratio_of_the_cell_groups():
    result = judge("power_estimate_workload.json", "power_estimate_idle.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "idle over sustained 10.00% (within the specification's 15%)" in result.stdout
    assert "workload  73576 of 73576 (100.0%)      0.5000      0.9000         0.6000   2.0000   0.0200   6.0000" \
        in result.stdout
    assert "POWER ESTIMATE PASS" in result.stdout


# the estimate reports a ratio over the limit and still passes, since it
# only says whether its own figure can be trusted
def test_ratio_over_the_limit_is_reported():
    result = judge("power_estimate_workload.json", "power_estimate_idle_high.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "idle over sustained 18.00% (over the specification's 15%)" in result.stdout


def test_dump_of_the_wrong_scope_fails():
    result = judge("power_estimate_workload.json", "power_estimate_idle.json",
                   idle_annotation="power_estimate_wrong_scope.txt")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  idle: activity read for 663 of 73576 pins (0.9%), under 50%" in result.stdout
    assert "POWER ESTIMATE FAIL" in result.stdout


def test_groups_that_miss_the_total_stop_the_estimate():
    result = judge("power_estimate_workload.json", "power_estimate_unbalanced.json")
    assert result.returncode == 2
    assert "the groups add up to 1.2000 mW, the report's total is 1.5000 mW" in result.stderr


def test_report_without_a_clock_group_stops_the_estimate():
    result = judge("power_estimate_workload.json", "power_estimate_no_clock.json")
    assert result.returncode == 2
    assert "no total of the group Clock" in result.stderr


def test_text_report_stops_the_estimate():
    result = judge("power_estimate_text.json", "power_estimate_idle.json")
    assert result.returncode == 2
    assert "the power report is not JSON" in result.stderr


def test_annotation_without_counts_stops_the_estimate():
    result = judge("power_estimate_workload.json", "power_estimate_idle.json",
                   annotation="power_estimate_no_count.txt")
    assert result.returncode == 2
    assert "no count of unannotated pins" in result.stderr


def test_dump_keeps_the_scope_and_the_ports_of_a_cut_instance(tmp_path):
    target = tmp_path / "bank0.vcd"
    kept = filter_vcd(CASES / "power_estimate_bench.vcd", target, "kpd_tb/dut/u_bank0", cut=["u_inner"])
    text = target.read_text()
    assert kept == 5
    assert "$scope module kpd_tb $end" in text and "$scope module dut $end" in text
    assert "busy" in text and "net7" in text and "_42_" in text
    assert "state" not in text and "u_deep" not in text and "u_bank1" not in text
    assert text.count("$scope") == text.count("$upscope")
    values = text.split("$enddefinitions $end")[1].split()
    assert "0%" not in values and "1&" not in values
    assert [word for word in values if word.startswith("#")] == ["#0", "#500", "#1000", "#2000"]


def test_dump_without_the_scope_fails(tmp_path):
    with pytest.raises(CheckError, match="no signal under the scope kpd_tb/dut/u_bank2"):
        filter_vcd(CASES / "power_estimate_bench.vcd", tmp_path / "bank2.vcd", "kpd_tb/dut/u_bank2")
