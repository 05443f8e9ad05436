import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "check_layout"


def check(layout, config="config.tcl", chains="scan_chains.txt"):
    return subprocess.run(
        [sys.executable, str(ROOT / "flow" / "check_layout.py"),
         "--def", str(CASES / layout), "--config", str(CASES / config),
         "--figures", str(CASES / "floorplan.figures"), "--chains", str(CASES / chains),
         "--lef", str(CASES / "cells.lef")],
        capture_output=True, text=True, timeout=60)


def test_layout_that_meets_the_targets_passes():
    result = check("good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "45 passed, 0 failed" in result.stdout


def test_layout_that_breaks_the_targets_fails():
    result = check("bad.def")
    assert result.returncode == 1, result.stdout + result.stderr
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert failures == [
        "FAIL  no cell within 1.0 um of macro way0 (1, such as buffer0)",
        "FAIL  macro way3 is placed as rotated",
        "FAIL  pair 1 (way2, way3) faces pin edge to pin edge",
        "FAIL  every pin on its edge and layer (1 not, such as scan_in[1] on top)",
        "FAIL  supply wiring on M7 within M6",
        "FAIL  chain scan_in[0] forks or stops after 1 flops",
        "FAIL  every scan flop is in a chain (2 are not)",
    ]


def test_unreadable_settings_stop_the_check():
    result = check("good.def", config="unreadable_config.tcl")
    assert result.returncode == 2
    assert "cannot read" in result.stderr


def test_missing_chain_report_stops_the_check():
    result = check("good.def", chains="no_such_report.txt")
    assert result.returncode == 2
    assert "no_such_report.txt" in result.stderr


def check_top(layout, views="top_views"):
    return subprocess.run(
        [sys.executable, str(ROOT / "flow" / "check_layout.py"),
         "--def", str(CASES / layout), "--config", str(CASES / "top_config.tcl"),
         "--figures", str(CASES / "floorplan.figures"), "--chains", str(CASES / "top_chains.txt"),
         "--lef", str(CASES / "cells.lef"), "--lef", str(CASES / "top_cells.lef"),
         "--views", str(CASES / views)],
        capture_output=True, text=True, timeout=60)


def test_top_that_meets_the_targets_passes():
    result = check_top("top_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "54 passed, 0 failed" in result.stdout


def test_top_that_breaks_the_targets_fails():
    result = check_top("top_bad.def")
    assert result.returncode == 1, result.stdout + result.stderr
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert failures == [
        "FAIL  partition u_bank1 is placed as R0, MY wanted",
        "FAIL  east channel -4.900 um within 12 um",
        "FAIL  centre south channel 12.592 um within 12 um",
        "FAIL  1 ports tok* on the left edge (1 not, such as tok0_tdata[0])",
        "FAIL  every pin on its edge and layer (1 not, such as tok0_tdata[0] on top)",
        "FAIL  chain scan_in[8] runs on clk alone (found clk, pclk)",
    ]


def test_top_without_the_partition_abstract_stops_the_check():
    result = check_top("top_good.def", views="no_such_views")
    assert result.returncode == 2
    assert "no LEF for kpd_bank" in result.stderr
