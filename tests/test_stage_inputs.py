import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "stage_inputs.py"


def tree(folder):
    (folder / "flow").mkdir(parents=True)
    (folder / "flow" / "place.tcl").write_text("global_placement -density 0.65\n")
    (folder / "build" / "setup").mkdir(parents=True)
    real = (folder / "build" / "setup").resolve()
    (folder / "build" / "setup" / "setup.tcl").write_text(f"set kpd_swap_pairs {real}/vt_swap_pairs.txt\n")
    reference = folder / "reference.txt"
    lines = ["# reference"]
    for name, text in (("flow/place.tcl", "global_placement -density 0.65\n"),
                       ("build/setup/setup.tcl", "set kpd_swap_pairs build/setup/vt_swap_pairs.txt\n")):
        lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  {name}")
    reference.write_text("\n".join(lines) + "\n")
    return reference


def check(folder, reference):
    return subprocess.run([sys.executable, str(SCRIPT), "check", "--reference", str(reference), "--root", str(folder)],
                          capture_output=True, text=True)


def test_recorded_inputs_pass_with_the_setup_folder_anywhere(tmp_path):
    reference = tree(tmp_path)
    result = check(tmp_path, reference)
    assert result.returncode == 0, result.stdout
    assert "all 2 files as recorded" in result.stdout


def test_changed_input_fails(tmp_path):
    reference = tree(tmp_path)
    (tmp_path / "flow" / "place.tcl").write_text("global_placement -density 0.70\n")
    result = check(tmp_path, reference)
    assert result.returncode == 1
    assert "flow/place.tcl: changed" in result.stdout


def test_missing_input_fails(tmp_path):
    reference = tree(tmp_path)
    (tmp_path / "build" / "setup" / "setup.tcl").unlink()
    result = check(tmp_path, reference)
    assert result.returncode == 1
    assert "build/setup/setup.tcl: missing" in result.stdout


def test_empty_reference_fails(tmp_path):
    tree(tmp_path)
    empty = tmp_path / "empty.txt"
    empty.write_text("# nothing\n")
    result = check(tmp_path, empty)
    assert result.returncode == 1
