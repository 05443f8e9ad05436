import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))
from feed_stacks import to_top

TOP = CASES / "checks_stacks_top.def"
SOURCES = CASES / "checks_stacks_sources.toml"


def stacks(def_file=TOP, sources=SOURCES, copies=4):
    command = [sys.executable, str(ROOT / "scripts" / "feed_stacks.py"), "--def", str(def_file),
               "--lef", str(CASES / "checks_stacks_tech.lef"), "--lef", str(CASES / "checks_stacks_block.lef"),
               "--macro", "checks_block", "--copies", str(copies), "--sources", str(sources)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)


# a copy of a case with each old text, which must be there exactly once, replaced
def edited(tmp_path, case, *changes):
    text = case.read_text()
    for old, new in changes:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    path = tmp_path / case.name
    path.write_text(text)
    return path


# block of 10 by 6 um placed at (15, 10) um
@pytest.mark.parametrize("orientation, expected", [("N", (17000, 11100)), ("FN", (23000, 11100)),
                                                   ("FS", (17000, 14900)), ("S", (23000, 14900))])
def test_orientations_take_the_point_into_the_top(orientation, expected):
    assert to_top((2000, 1100), (15000, 10000), orientation, (10000, 6000)) == expected


def test_stacks_in_all_four_orientations_pass():
    result = stacks()
    assert result.returncode == 0, result.stdout + result.stderr
    for line in ["u_block0 N at (1.000, 1.000) VDD: 2 checked, 0 missing",
                 "u_block1 FN at (15.000, 1.000) VSS: 1 checked, 0 missing",
                 "u_block2 FS at (1.000, 10.000) VDD: 2 checked, 0 missing",
                 "u_block3 S at (15.000, 10.000) VDD: 2 checked, 0 missing"]:
        assert line in result.stdout
    assert "PASS  checks_stacks_top: 12 of 12 feed points of checks_block in 4 instances" in result.stdout


def test_wrong_orientation_misses_the_stacks(tmp_path):
    result = stacks(edited(tmp_path, TOP, ("( 15000 1000 ) FN", "( 15000 1000 ) N")))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "u_block1 N at (15.000, 1.000) VDD: 2 checked, 2 missing" in result.stdout
    assert "(2.000, 1.100) in checks_block, (17.000, 2.100) in checks_stacks_top: no V6 via of VDD, " \
           "no V7 via of VDD" in result.stdout


def test_missing_v6_fails(tmp_path):
    result = stacks(edited(tmp_path, TOP, ("      NEW M6 0 + SHAPE STRIPE ( 8000 14900 ) stack_v6\n", "")))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "u_block2 FS at (1.000, 10.000) VDD: 2 checked, 1 missing" in result.stdout
    assert "  (7.000, 1.100) in checks_block, (8.000, 14.900) in checks_stacks_top: no V6 via of VDD" \
           in result.stdout.splitlines()
    assert "MISS  checks_stacks_top: 11 of 12 feed points" in result.stdout


def test_missing_v7_from_the_lef_fails(tmp_path):
    result = stacks(edited(tmp_path, TOP, ("      NEW M7 0 + SHAPE STRIPE ( 23000 14900 ) VIA78\n", "")))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "u_block3 S at (15.000, 10.000) VDD: 2 checked, 1 missing" in result.stdout
    assert "  (2.000, 1.100) in checks_block, (23.000, 14.900) in checks_stacks_top: no V7 via of VDD" \
           in result.stdout.splitlines()


def test_point_moved_along_its_strap_fails_in_every_instance(tmp_path):
    result = stacks(sources=edited(tmp_path, SOURCES, ('["M6", 3.0, 4.1]', '["M6", 3.5, 4.1]')))
    assert result.returncode == 1, result.stdout + result.stderr
    for name in ["u_block0 N", "u_block1 FN", "u_block2 FS", "u_block3 S"]:
        assert f"{name} at" in result.stdout
    assert result.stdout.count("VSS: 1 checked, 1 missing") == 4
    assert "(3.500, 4.100) in checks_block, (21.500, 11.900) in checks_stacks_top: no V6 via of VSS, " \
           "no V7 via of VSS" in result.stdout
    assert "MISS  checks_stacks_top: 8 of 12 feed points" in result.stdout


def test_point_off_its_own_strap_fails(tmp_path):
    result = stacks(sources=edited(tmp_path, SOURCES, ('["M6", 7.0, 1.1]', '["M6", 7.0, 1.5]')))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "(7.000, 1.500) in checks_block, (8.000, 2.500) in checks_stacks_top: off its own VDD pin, " \
           "no V6 via of VDD, no V7 via of VDD, no M8 wire of VDD" in result.stdout


def test_stack_on_the_wrong_net_is_a_short(tmp_path):
    stack = ("      NEW M6 0 + SHAPE STRIPE ( 18000 2100 ) stack_v6\n"
             "      NEW M7 0 + SHAPE STRIPE ( 18000 2100 ) stack_v7\n")
    vss = "    - VSS ( * VSS ) + USE GROUND\n"
    result = stacks(edited(tmp_path, TOP, (stack, ""), (vss, vss + stack.replace("NEW M6", "+ ROUTED M6", 1))))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "u_block1 FN at (15.000, 1.000) VDD: 2 checked, 1 missing" in result.stdout
    assert "(7.000, 1.100) in checks_block, (18.000, 2.100) in checks_stacks_top: no V6 via of VDD, " \
           "no V7 via of VDD, V6 via of VSS (short), V7 via of VSS (short)" in result.stdout


def test_unreadable_special_wire_stops_the_check(tmp_path):
    result = stacks(edited(tmp_path, TOP, ("( 0 5100 ) ( 30000 5100 )", "( 0 5100 ) ( 30000 5100 20 )")))
    assert result.returncode == 2
    assert "cannot read DEF line 39 in SPECIALNETS: + ROUTED M8 400" in result.stderr
    assert "PASS" not in result.stdout


def test_via_with_a_cut_pattern_stops_the_check(tmp_path):
    result = stacks(edited(tmp_path, TOP, ("+ ROWCOL 2 2  ;", "+ ROWCOL 2 2  + PATTERN 2_F_1_1 ;")))
    assert result.returncode == 2
    assert "cannot read DEF line 8 in VIAS: - stack_v6" in result.stderr


def test_missing_instance_stops_the_check(tmp_path):
    result = stacks(edited(tmp_path, TOP, ("COMPONENTS 5 ;", "COMPONENTS 4 ;"),
                           ("    - u_block3 checks_block + FIXED ( 15000 10000 ) S ;\n", "")))
    assert result.returncode == 2
    assert "checks_stacks_top holds 3 instances of checks_block, not 4" in result.stderr


def test_empty_point_list_stops_the_check(tmp_path):
    result = stacks(sources=edited(tmp_path, SOURCES, ('[["M6", 3.0, 4.1]]', "[]")))
    assert result.returncode == 2
    assert "gives no feed points for VSS" in result.stderr


def test_missing_def_stops_the_check():
    result = stacks(CASES / "no_such_top.def")
    assert result.returncode == 2
    assert "does not exist" in result.stderr
