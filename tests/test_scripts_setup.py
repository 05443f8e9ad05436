import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FILES = {"setup.tcl": "set kpd_vts {RVT SLVT}\nset kpd_swap_pairs {folder}/vt_swap_pairs.txt\n",
         "rc.tcl": "set_layer_rc -layer M2 -resistance 0.046\n"}


def write_setup(folder, changes=None):
    folder.mkdir(parents=True)
    for name, text in {**FILES, **(changes or {})}.items():
        (folder / name).write_text(text.replace("{folder}", str(folder.resolve())))
    return folder


# the stamp names the set-up as the checkout that built the level has it
def write_stamp(path, setup):
    lines = ["text platform asap7", f"{'0' * 64}  build/kpd_bank/4_place.odb"]
    lines += [f"{hashlib.sha256((setup / name).read_bytes()).hexdigest()}  build/setup/{name}" for name in sorted(FILES)]
    path.write_text("\n".join(lines) + "\n")
    return path


def match(setup, stamp, build):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "setup_match.py"), "--level", "case",
                           "--setup", str(setup), "--stamp", str(stamp), "--build", str(build)],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_same_set_up_in_another_folder_passes(tmp_path):
    built = write_setup(tmp_path / "built" / "setup")
    stamp = write_stamp(tmp_path / "final.sha256", built)
    result = match(write_setup(tmp_path / "checked"), stamp, tmp_path / "built")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  case: the set-up" in result.stdout
    assert "(rc.tcl, setup.tcl as the final stage read them)" in result.stdout


def test_set_up_with_another_vt_mix_fails(tmp_path):
    built = write_setup(tmp_path / "built" / "setup")
    stamp = write_stamp(tmp_path / "final.sha256", built)
    other = write_setup(tmp_path / "grade", {"setup.tcl": "set kpd_vts {RVT LVT SLVT}\n"})
    result = match(other, stamp, tmp_path / "built")
    assert result.returncode == 1, result.stdout + result.stderr
    assert (f"MISS  case: the set-up {other} is not the one that laid out case: its setup.tcl differs from the "
            "build/setup/setup.tcl that the final stage read") in result.stdout


def test_set_up_without_a_file_of_the_stamp_fails(tmp_path):
    built = write_setup(tmp_path / "built" / "setup")
    stamp = write_stamp(tmp_path / "final.sha256", built)
    checked = write_setup(tmp_path / "checked")
    (checked / "rc.tcl").unlink()
    result = match(checked, stamp, tmp_path / "built")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "is not the one that laid out case: it has no rc.tcl" in result.stdout


def test_set_up_changed_since_the_stage_stops(tmp_path):
    built = write_setup(tmp_path / "built" / "setup")
    stamp = write_stamp(tmp_path / "final.sha256", built)
    (built / "rc.tcl").write_text("set_layer_rc -layer M2 -resistance 0.050\n")
    result = match(write_setup(tmp_path / "checked"), stamp, tmp_path / "built")
    assert result.returncode == 2
    assert "is not the file that" in result.stderr
    assert "run the level's final stage again" in result.stderr
