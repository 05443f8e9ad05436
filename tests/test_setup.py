import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
GENERATOR = ROOT / "flow" / "setup" / "make_setup.py"


def kit_copy(folder, replace=None, drop=None):
    """A platform folder of links to the kit, with one file swapped or left out."""
    folder.mkdir()
    for entry in KIT.iterdir():
        if entry.name == drop:
            continue
        source = replace if entry.name == "setRC.tcl" and replace else entry
        (folder / entry.name).symlink_to(source)
    return folder


def run(platform, out):
    return subprocess.run([sys.executable, str(GENERATOR), "--platform", str(platform), "--out", str(out)],
                          capture_output=True, text=True, timeout=600)


def test_unparsed_rc_line_fails(tmp_path):
    platform = kit_copy(tmp_path / "asap7", replace=ROOT / "tests" / "cases" / "setup_unparsed_rc.tcl")
    result = run(platform, tmp_path / "setup")
    assert result.returncode == 1
    assert "setRC.tcl:4: line not understood" in result.stderr
    assert not (tmp_path / "setup").exists()


def test_missing_kit_file_fails(tmp_path):
    platform = kit_copy(tmp_path / "asap7", drop="rcx_patterns.rules")
    result = run(platform, tmp_path / "setup")
    assert result.returncode == 1
    assert "rcx_patterns.rules: missing or empty kit file" in result.stderr


@pytest.fixture(scope="module")
def setup(tmp_path_factory):
    out = tmp_path_factory.mktemp("kit") / "setup"
    result = run(KIT, out)
    assert result.returncode == 0, result.stderr
    return json.loads((out / "setup.json").read_text())


def test_kit_list_is_kept(setup):
    patterns = [rule["pattern"] for rule in setup["dont_use"]]
    assert patterns[:4] == ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"]
    assert all(rule["reason"] for rule in setup["dont_use"])


def test_cells_without_layout_are_listed_but_not_passed_on(setup):
    rules = {rule["pattern"]: rule for rule in setup["dont_use"]}
    assert not rules["DFFHQNV2Xx*_ASAP7_75t_*"]["read"]
    assert rules["DFFHQx4_ASAP7_75t_*"]["read"]


def test_flop_without_scan_twin_is_barred(setup):
    rules = {rule["pattern"]: rule for rule in setup["dont_use"]}
    assert "DFFHQx4_ASAP7_75t_R" in rules["DFFHQx4_ASAP7_75t_*"]["matches"]
    assert "DFFHQNx1_ASAP7_75t_*" not in rules


def test_swap_pairs_leave_flops_rvt(setup):
    pairs = dict(setup["vt"]["swap_pairs"])
    assert pairs["NAND2x2_ASAP7_75t_R"] == "NAND2x2_ASAP7_75t_SL"
    assert not any(name.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")) for name in pairs)


def test_partition_stays_below_m7(setup):
    bank = setup["layers"]["kpd_bank"]
    assert bank["signal_layers"][-1] == "M6" and bank["clock_layers"][-1] == "M6"
    assert setup["layers"]["kpd_top"]["signal_layers"][-1] == "M7"


@pytest.fixture(scope="module")
def grade_setup(tmp_path_factory):
    out = tmp_path_factory.mktemp("kit") / "setup_1100"
    result = subprocess.run([sys.executable, str(GENERATOR), "--platform", str(KIT), "--out", str(out),
                             "--vts", "RVT", "LVT", "SLVT"], capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stderr
    return out


def test_grade_adds_lvt_with_the_same_dont_use_rules(setup, grade_setup):
    data = json.loads((grade_setup / "setup.json").read_text())
    assert [(rule["pattern"], rule["reason"]) for rule in data["dont_use"]] == \
        [(rule["pattern"], rule["reason"]) for rule in setup["dont_use"]]
    assert data["vt"]["swap_first"] == "LVT"
    assert "LVT" not in data["vt"]["unused"]
    pairs = dict(data["vt"]["lvt_swap_pairs"])
    assert pairs["NAND2x1_ASAP7_75t_R"] == "NAND2x1_ASAP7_75t_L"
    assert not any(name.startswith(("DFF", "SDF", "ICG")) for name in pairs)
    tcl = (grade_setup / "setup.tcl").read_text()
    assert "set kpd_libs(SS,LVT)" in tcl and "set kpd_lvt_cells *_ASAP7_75t_L" in tcl
    assert "KPD_CELL_LEF_LVT" in (grade_setup / "setup.mk").read_text()


def test_vt_mix_without_rvt_fails(tmp_path):
    result = subprocess.run([sys.executable, str(GENERATOR), "--platform", str(KIT), "--out", str(tmp_path / "setup"),
                             "--vts", "LVT", "SLVT"], capture_output=True, text=True, timeout=600)
    assert result.returncode == 1
    assert "starts with RVT" in result.stderr
