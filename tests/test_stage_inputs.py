import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "stage_inputs.py"
GRADE_1100 = ROOT / "tests" / "stage_inputs_1100.txt"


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


def grade_setup(folder):
    setup = folder / "build" / "setup_1100"
    setup.mkdir(parents=True)
    (setup / "setup.tcl").write_text(f"set kpd_swap_pairs {setup.resolve()}/lvt_swap_pairs.txt\n")


def test_grade_setup_is_recorded_from_a_release_build_and_checked_anywhere(tmp_path):
    release = tmp_path / "release" / "build"
    grade_setup(release.parent)
    source = release / "eco" / "count_clear" / "src" / "rtl"
    source.mkdir(parents=True)
    (source / "kpd_top.sv").write_text("module kpd_top;\nendmodule\n")
    stamp = tmp_path / "4_place.sha256"
    stamp.write_text("text router\n" + "".join(f"{'0' * 64}  {name}\n" for name in
                                              ("build/setup_1100/setup.tcl", "build/kpd_top_1100/3_scan.odb")))
    reference = tmp_path / "reference.txt"
    written = subprocess.run([sys.executable, str(SCRIPT), "write", "--commit", "HEAD", "--release", "case",
                              "--build", str(release), "--out", str(reference),
                              "--extra", "build/eco/count_clear/src/rtl/kpd_top.sv", "--", str(stamp)],
                             capture_output=True, text=True)
    assert written.returncode == 0, written.stderr
    assert "build/kpd_top_1100/3_scan.odb" not in reference.read_text()

    checkout = tmp_path / "checkout"
    grade_setup(checkout)
    shutil.copytree(release / "eco", checkout / "build" / "eco")
    result = check(checkout, reference)
    assert result.returncode == 0, result.stdout
    assert "all 2 files as recorded" in result.stdout

    (checkout / "build" / "setup_1100" / "setup.tcl").write_text("set kpd_swap_pairs build/setup/vt_swap_pairs.txt\n")
    result = check(checkout, reference)
    assert result.returncode == 1
    assert "build/setup_1100/setup.tcl: changed" in result.stdout


# the committed grade inputs as recorded, laid out with a reference of
# their lines alone, since the built set-up and sources are not at hand here
def committed_inputs(folder):
    lines = []
    for line in GRADE_1100.read_text().splitlines():
        if line.startswith("#") or line.split("  ", 1)[1].startswith("build/"):
            continue
        name = line.split("  ", 1)[1]
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, folder / name)
        lines.append(line)
    reference = folder / "reference.txt"
    reference.write_text("\n".join(lines) + "\n")
    return reference, len(lines)


def test_one_changed_byte_of_a_grade_input_fails(tmp_path):
    reference, count = committed_inputs(tmp_path)
    assert count > 50
    result = check(tmp_path, reference)
    assert result.returncode == 0, result.stdout
    config = tmp_path / "flow" / "kpd_top_1100" / "config.tcl"
    content = bytearray(config.read_bytes())
    content[len(content) // 2] ^= 0x01
    config.write_bytes(bytes(content))
    result = check(tmp_path, reference)
    assert result.returncode == 1
    assert "flow/kpd_top_1100/config.tcl: changed" in result.stdout
    assert f"1 of {count} files differ from the reference" in result.stdout
