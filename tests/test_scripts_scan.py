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


def shift(simulator, tmp_path, netlist, chains, *more):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "scan_shift.py"),
         "--netlist", str(CASES / netlist), "--chains", str(CASES / chains),
         "--top", "checks_scan", "--out", str(tmp_path), "--simulator", simulator, "--timeout", "120", *more],
        cwd=ROOT, capture_output=True, text=True, timeout=300)


def test_sound_chains_pass(simulator, tmp_path):
    result = shift(simulator, tmp_path, "checks_scan_good.v", "checks_scan_chains.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 passed, 0 failed" in result.stdout


def test_chain_that_skips_a_flop_fails(simulator, tmp_path):
    result = shift(simulator, tmp_path, "checks_scan_skipped_flop.v", "checks_scan_chains.txt")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAILED scan_in[0] to scan_out[0] on clk: 3 cycles, inverting" in result.stdout
    assert "ok     scan_in[1]" in result.stdout


def test_wrong_polarity_fails(simulator, tmp_path):
    result = shift(simulator, tmp_path, "checks_scan_good.v", "checks_scan_chains_wrong_polarity.txt")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAILED scan_in[1] to scan_out[1] on clk: 2 cycles, inverting, 81 bits checked, 81 wrong" in result.stdout


def test_cut_chain_list_stops_the_check(simulator, tmp_path):
    result = shift(simulator, tmp_path, "checks_scan_good.v", "checks_scan_chains_cut.txt")
    assert result.returncode == 2
    assert "gives 3 flops and lists 2" in result.stderr


def test_missing_netlist_stops_the_check(simulator, tmp_path):
    result = shift(simulator, tmp_path, "no_such_netlist.v", "checks_scan_chains.txt")
    assert result.returncode == 2
    assert "no_such_netlist.v does not exist" in result.stderr


def test_spare_flops_are_listed_apart(simulator, tmp_path):
    result = shift(simulator, tmp_path, "checks_scan_spares.v", "checks_scan_chains.txt",
                   "--spares", str(CASES / "checks_scan_spares.txt"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 spare flops outside the chains:\n  eco_spare_g00_sdf0\n  eco_spare_g00_sdf1\n" in result.stdout
    assert "2 passed, 0 failed" in result.stdout


def test_flop_outside_the_chains_fails(simulator, tmp_path):
    result = shift(simulator, tmp_path, "checks_scan_spares.v", "checks_scan_chains.txt")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "2 passed, 0 failed" in result.stdout
    assert "FAILED eco_spare_g00_sdf0, a SDFHx1_ASAP7_75t_R, is in no chain and is not a listed spare" in result.stdout
    assert "FAILED eco_spare_g00_sdf1" in result.stdout


def test_used_spare_flop_outside_the_chains_fails(simulator, tmp_path):
    result = shift(simulator, tmp_path, "checks_scan_spares.v", "checks_scan_chains.txt",
                   "--spares", f"{CASES / 'checks_scan_spares.txt'}:{CASES / 'checks_scan_spares_used.txt'}")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "1 spare flops outside the chains:\n  eco_spare_g00_sdf0\n" in result.stdout
    assert "FAILED eco_spare_g00_sdf1, a SDFHx1_ASAP7_75t_R, is in no chain and is not a listed spare" in result.stdout


def test_spare_flop_in_a_chain_fails(simulator, tmp_path):
    result = shift(simulator, tmp_path, "checks_scan_spare_in_chain.v", "checks_scan_chains_spare.txt",
                   "--spares", str(CASES / "checks_scan_spares.txt"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "1 spare flops outside the chains:\n  eco_spare_g00_sdf1\n" in result.stdout
    assert "ok     scan_in[1] to scan_out[1] on clk: 3 cycles, inverting" in result.stdout
    assert "FAILED eco_spare_g00_sdf0, a listed spare, is in chain scan_in[1]" in result.stdout


def test_spare_list_of_another_layout_stops_the_check(simulator, tmp_path):
    result = shift(simulator, tmp_path, "checks_scan_good.v", "checks_scan_chains.txt",
                   "--spares", str(CASES / "checks_scan_spares.txt"))
    assert result.returncode == 2
    assert "the spare list names eco_spare_g00_icg, which is not in the netlist" in result.stderr


def shift_top(simulator, tmp_path, netlist):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "scan_shift.py"),
         "--netlist", str(CASES / netlist), "--chains", str(CASES / "checks_scan_top_chains.txt"),
         "--top", "checks_scan_top", "--out", str(tmp_path), "--simulator", simulator, "--timeout", "120",
         "--partition", f"checks_part={CASES / 'checks_scan_part.v'}:scan_in:scan_out:clk:ctl_bank_id:2"],
        cwd=ROOT, capture_output=True, text=True, timeout=300)


def test_partition_chains_wired_through_pass(simulator, tmp_path):
    result = shift_top(simulator, tmp_path, "checks_scan_top.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ok     scan_in[3] to scan_out[3] on clk through a checks_part stand-in: 4 cycles" in result.stdout
    assert "5 passed, 0 failed" in result.stdout


def test_crossed_partition_chains_fail(simulator, tmp_path):
    result = shift_top(simulator, tmp_path, "checks_scan_top_crossed.v")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAILED scan_in[2] to scan_out[2]" in result.stdout
    assert "FAILED scan_in[3] to scan_out[3]" in result.stdout
    assert "3 passed, 2 failed" in result.stdout
