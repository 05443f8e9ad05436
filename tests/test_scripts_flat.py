import os
import shlex
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


@pytest.fixture(scope="module")
def router():
    setup = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/checks.mk", "build/setup/setup.json"],
                           cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert setup.returncode == 0, setup.stdout + setup.stderr
    grade = subprocess.run(["make", "-s", "--no-print-directory", "build/setup_1100/setup.json"],
                           cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert grade.returncode == 0, grade.stdout + grade.stderr
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/checks.mk", "checks-router"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    return shlex.split(result.stdout.strip())


def flat(router, top, constraints, top_parasitics="checks_flat.spef", bank="checks_flat_bank.v", setup="build/setup",
         bank_constraints="checks_flat_bank.sdc"):
    environment = dict(os.environ, SETUP_DIR=setup, FLAT_THREADS="2", FLAT_STEP="time", FLAT_CORNER="SS",
                       KPD_MODE="func", FLAT_TOP_NETLIST=str(CASES / top),
                       FLAT_BANK_NETLIST=str(CASES / bank), FLAT_SDC=str(CASES / constraints),
                       FLAT_BANK_SDC=str(CASES / bank_constraints),
                       FLAT_PROPAGATED="0", FLAT_TOP_SPEF=str(CASES / top_parasitics), FLAT_TOP_PARASITICS="case",
                       FLAT_BANK_SPEF=str(CASES / "checks_flat.spef"), FLAT_BANK_PARASITICS="case")
    result = subprocess.run([*router, "scripts/flat_timing.tcl"], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=300)
    lines = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("FLAT ")]
    return result.returncode, lines


def test_met_paths_across_the_banks_pass(router):
    status, lines = flat(router, "checks_flat_top.v", "checks_flat.sdc")
    assert status == 0, lines
    assert "FLAT func SS into_banks setup_wns_ps 70.7 setup_tns_ps 0.0 hold_wns_ps 925.6 hold_tns_ps 0.0 endpoints 4" in lines
    assert lines[-1] == "FLAT PASS func SS"


def test_failing_path_across_the_banks_fails(router):
    status, lines = flat(router, "checks_flat_top.v", "checks_flat_tight.sdc")
    assert status != 0
    assert lines[-1].startswith("FLAT FAIL func SS: all setup -24.3 ps, into_banks setup -24.3 ps")
    assert "FLAT PATH func SS into_banks setup start a end y[0] slack_ps -24.3" in lines
    assert "FLAT func SS into_banks failing_endpoints setup 4 hold 0" in lines


def test_top_with_missing_banks_stops(router):
    status, lines = flat(router, "checks_flat_top_one_bank.v", "checks_flat.sdc")
    assert status != 0
    assert "FLAT ERROR the top holds 1 bank instances, not 4" in lines


def test_missing_parasitics_stop(router):
    status, lines = flat(router, "checks_flat_top.v", "checks_flat.sdc", "no_such.spef")
    assert status != 0
    assert any(line.startswith("FLAT ERROR") and "no_such.spef does not exist" in line for line in lines)


def test_lvt_bank_under_the_grade_setup_passes(router):
    status, lines = flat(router, "checks_flat_top.v", "checks_flat.sdc", bank="checks_flat_bank_lvt.v",
                         setup="build/setup_1100")
    assert status == 0, lines
    assert lines[-1] == "FLAT PASS func SS"


def test_lvt_bank_under_a_setup_without_lvt_stops(router):
    status, lines = flat(router, "checks_flat_top.v", "checks_flat.sdc", bank="checks_flat_bank_lvt.v")
    assert status != 0
    assert "FLAT ERROR no Liberty file of the set-up holds INVx1_ASAP7_75t_L (4 instances)" in lines


def test_bank_derate_reaches_the_banks_cells(router):
    status, lines = flat(router, "checks_flat_top.v", "checks_flat_tight.sdc", bank_constraints="checks_flat_bank_general.sdc")
    assert status != 0
    assert lines[-1].startswith("FLAT FAIL func SS: all setup -24.0 ps")
    status, lines = flat(router, "checks_flat_top.v", "checks_flat_tight.sdc")
    assert any(line.startswith("FLAT macro derate from") and "-late 1.10 on INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL (4 cells)" in line
               for line in lines), lines
    assert lines[-1].startswith("FLAT FAIL func SS: all setup -24.3 ps")


def test_bank_constraints_without_macro_derate_stop(router):
    status, lines = flat(router, "checks_flat_top.v", "checks_flat.sdc", bank_constraints="checks_flat.sdc")
    assert status != 0
    assert any(line.startswith("FLAT ERROR") and line.endswith("checks_flat.sdc holds no macro derate") for line in lines)


def test_macro_derate_on_no_cell_of_the_netlist_stops(router):
    status, lines = flat(router, "checks_flat_top.v", "checks_flat.sdc", bank_constraints="checks_flat_bank_macro.sdc")
    assert status != 0
    assert any(line.startswith("FLAT ERROR") and "fakeregfile_128x64" in line and "matches no cell of the flat netlist" in line
               for line in lines)
