import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
SOLVER = "openroad -no_init -no_splash -threads 1 -exit"


def estimate(*words):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "ir_estimate.py"), *map(str, words)],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)


def row(power, sources, out):
    return estimate("level", "--level", "case", "--def", CASES / "checks_ir_row.def",
                    "--lef", KIT_LEF / "asap7_tech_1x_201209.lef", "--lef", KIT_LEF / "asap7sc7p5t_28_R_1x_220121a.lef",
                    "--rc", CASES / "checks_ir_rc.tcl", "--power", CASES / power, "--sources", CASES / sources,
                    "--limit", "1.0", "--solver", SOLVER, "--out", out)


def figure(text, name):
    match = re.search(rf"^FIGURE case {name} ([0-9.]+)$", text, re.M)
    assert match, text
    return float(match.group(1))


# 10 uW at 0.7 V through 3.312 um of an 18 nm M1 rail at 1.268 ohm a square
def test_row_drop_is_the_rail_resistance(tmp_path):
    result = row("checks_ir_row_power.tsv", "checks_ir_row_sources.toml", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    expected = 100 * (1e-5 / 0.7) * 1.268 * (3.321 - 0.009) / 0.018 / 0.7
    for net in ("VDD", "VSS"):
        assert abs(figure(result.stdout, f"ir_drop_{net}_pct") - expected) < 0.1 * expected
    assert "PASS  case: drop on VDD" in result.stdout


def test_row_over_the_limit_fails(tmp_path):
    result = row("checks_ir_row_power_high.tsv", "checks_ir_row_sources.toml", tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"^MISS  case: drop on VSS 1\.[0-9]+% .* limit 1%$", result.stdout, re.M), result.stdout


def test_feed_point_off_the_wires_stops(tmp_path):
    result = row("checks_ir_row_power.tsv", "checks_ir_row_sources_off.toml", tmp_path)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "the solver stopped" in result.stderr
    assert "is on no wire of VDD" in (tmp_path / "solver.log").read_text()


def judged(voltages):
    return estimate("level", "--level", "case", "--power", CASES / "checks_ir_top_power.tsv",
                    "--macro", "fakeregfile_32x46=1.5", "--macro", "fakeregfile_128x64=3.0",
                    "--partition", f"kpd_bank={CASES / 'checks_ir_bank_power.tsv'}",
                    "--sources", CASES / "checks_ir_row_sources.toml", "--limit", "1.5", "--voltages", CASES / voltages)


def test_macros_count_with_the_requirements_power():
    result = judged("checks_ir_voltages")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FIGURE case partition_kpd_bank_mw 8.500" in result.stdout
    assert "FIGURE case macros_mw 1.500" in result.stdout
    assert "FIGURE case partitions_mw 17.000" in result.stdout
    assert "FIGURE case power_mw 20.500" in result.stdout
    assert "MISS  case: drop on VDD 1.60% (11.2 mV at u_bank0 (60.0000, 40.0000)), limit 1.5%" in result.stdout
    assert "PASS  case: drop on VSS 1.41% (9.9 mV at u_bank0 (60.0000, 40.0000)), limit 1.5%" in result.stdout


def test_cut_voltage_file_stops():
    result = judged("checks_ir_voltages_cut")
    assert result.returncode == 2
    assert "cannot read 'u_cell,VSS,M1,1.0000'" in result.stderr


def test_summed_drop_over_the_limit_fails():
    result = estimate("sum", "--level", "case", "--limit", "2.5",
                      CASES / "checks_ir_result_top.json", CASES / "checks_ir_result_bank.json")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MISS  case: drop on VDD summed over 2 levels 2.60%, limit 2.5%" in result.stdout
    assert "PASS  case: drop on VSS summed over 2 levels 1.70%, limit 2.5%" in result.stdout
