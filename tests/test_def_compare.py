import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
BASE = CASES / "def_compare_base.def"


def compare(tmp_path, *changes, nets=("first_out",)):
    text = BASE.read_text()
    for old, new in changes:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    after = tmp_path / "after.def"
    after.write_text(text)
    listed = tmp_path / "nets.txt"
    listed.write_text("".join(f"{net}\n" for net in nets))
    command = [sys.executable, str(ROOT / "flow" / "common" / "def_compare.py"), str(BASE), str(after),
               "--lef", str(CASES / "def_compare_tech.lef"), "--nets", str(listed)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_same_design_passes(tmp_path):
    result = compare(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "layers changed: none" in result.stdout


def test_listed_net_rerouted_passes_with_its_layers(tmp_path):
    result = compare(tmp_path, ("+ ROUTED M2 ( 180 400 ) ( 600 * )", "+ ROUTED M2 ( 180 400 ) ( 600 * )\n"
                                "      NEW M3 ( 390 400 ) ( * 700 )"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "layers changed: M3" in result.stdout
    assert "net first_out: changed M3, rewritten M3" in result.stdout


def test_other_net_moved_fails(tmp_path):
    result = compare(tmp_path, ("+ ROUTED M2 ( 620 450 ) ( 1030 * )", "+ ROUTED M2 ( 620 451 ) ( 1030 * )"))
    assert result.returncode == 1
    assert "1 nets outside the list changed, such as second_out" in result.stderr


def test_other_net_reconnected_fails(tmp_path):
    result = compare(tmp_path, ("( u_third Y ) + USE SIGNAL ;", "( u_third Y ) ( u_first A ) + USE SIGNAL ;"))
    assert result.returncode == 1
    assert "such as third_out" in result.stderr


def test_supply_net_changed_fails(tmp_path):
    result = compare(tmp_path, ("( 0 540 ) ( 2000 540 )", "( 0 540 ) ( 1900 540 )"))
    assert result.returncode == 1
    assert "such as VDD (special)" in result.stderr


def test_moved_cell_fails(tmp_path):
    result = compare(tmp_path, ("PLACED ( 972 270 )", "PLACED ( 1026 270 )"))
    assert result.returncode == 1
    assert "sections changed: COMPONENTS" in result.stderr


def test_wire_split_at_a_point_is_no_change(tmp_path):
    result = compare(tmp_path, ("+ ROUTED M2 ( 180 400 ) ( 600 * )",
                                "+ ROUTED M2 ( 180 400 ) ( 390 * )\n      NEW M2 ( 390 400 ) ( 600 * )"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "layers changed: none" in result.stdout
    assert "layers with rewritten wiring: M2" in result.stdout


# the via's M2 box lies inside the wire, so the M2 mask stays as it was
def test_via_taken_out_changes_its_layers_and_masks(tmp_path):
    result = compare(tmp_path, ("      NEW M2 ( 390 400 ) VIA23\n", ""))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "layers changed: M2 V2 M3" in result.stdout
    assert "layers whose mask changed: V2 M3" in result.stdout
