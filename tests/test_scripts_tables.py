import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
GOOD = CASES / "tables"

sys.path.insert(0, str(ROOT / "scripts"))
import tables
from netlist_sim import CheckError


def run_tables(out, *words, build=GOOD / "layouts", signoff=GOOD / "signoff", designs=GOOD / "designs"):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "tables.py"), *map(str, words),
                           "--build", str(build), "--signoff", str(signoff), "--designs", str(designs),
                           "--out", str(out)],
                          cwd=ROOT, capture_output=True, text=True, timeout=120)


def rows(path):
    return [" ".join(line.split()) for line in path.read_text().splitlines()]


def test_capacitance_and_margins_of_a_small_layout(tmp_path):
    result = run_tables(tmp_path, "capacitance", "margins", "--level", "case_part")
    assert result.returncode == 0, result.stdout + result.stderr
    capacitance = rows(tmp_path / "capacitance.rst")
    assert "all 4 2 50.0 +4.8 missed" in capacitance
    assert "clock 2 1 50.0 +25.0" in capacitance
    assert "signal 2 1 50.0 +4.8" in capacitance
    assert "M3 1 0 0.0 -14.3" in capacitance
    assert "``clk_leaf`` clock M5 25.0 5.00 4.00 +25.0" in capacitance
    assert any(line.startswith("1 long net is missing") for line in capacitance)
    margins = rows(tmp_path / "margins.rst")
    assert "placement 60 +75.0 met not timed ``4_place.figures``" in margins
    assert "clock tree 45 +44.0 missed +6.5 ``5_cts.figures``" in margins
    assert "sign-off 0 +30.0 met +8.0 sign-off" in margins
    assert "WNS at SS +40.0 +30.0 +10.0 25 met" in margins


def test_idle_power_and_gating_count_the_partitions(tmp_path):
    result = run_tables(tmp_path, "power", "--level", "case_part", "--level", "case_top")
    assert result.returncode == 0, result.stdout + result.stderr
    power = rows(tmp_path / "power.rst")
    assert "idle over sustained (%) 13.3 25.0 at most 15" in power
    assert "idle result met missed" in power
    assert "ungated clock, idle (mW) 0.330 0.420" in power
    assert "flops behind gates 3 8" in power
    assert "share behind gates (%) 100.0 88.9 at least 90" in power
    assert "gating result met missed" in power


def test_signoff_run_without_fast_hold_stops(tmp_path):
    result = run_tables(tmp_path, "margins", "--level", "case_part", signoff=CASES / "tables_no_hold" / "signoff")
    assert result.returncode == 2
    assert "has no hold figure at the fast corner" in result.stderr
    assert not (tmp_path / "margins.rst").exists()


def test_stage_made_again_stops(tmp_path):
    result = run_tables(tmp_path, "capacitance", "--level", "case_part", build=CASES / "tables_replaced" / "layouts")
    assert result.returncode == 2
    assert "final.sha256 names 6_grt.odb" in result.stderr
    assert "since replaced" in result.stderr


def test_idle_run_of_another_layout_stops(tmp_path):
    signoff = tmp_path / "signoff"
    for run in ("case_part", "case_part.idle"):
        (signoff / run).mkdir(parents=True)
    text = (GOOD / "signoff" / "case_part" / "report.json").read_text()
    (signoff / "case_part" / "report.json").write_text(text)
    digest = hashlib.sha256((GOOD / "layouts" / "case_part" / "final.def").read_bytes()).hexdigest()
    (signoff / "case_part.idle" / "report.json").write_text(text.replace(digest, "0" * 64))
    result = run_tables(tmp_path, "power", "--level", "case_part", signoff=signoff)
    assert result.returncode == 2
    assert "the idle run is older than the layout" in result.stderr


def copy_cases(tmp_path):
    for folder in ("layouts", "signoff"):
        shutil.copytree(GOOD / folder, tmp_path / folder)
    return tmp_path / "layouts", tmp_path / "signoff"


def test_eco_level_takes_the_stages_of_its_base(tmp_path):
    result = run_tables(tmp_path, "capacitance", "margins", "--level", "case_part", "--level", "case_top_eco")
    assert result.returncode == 0, result.stdout + result.stderr
    base = f"``{GOOD / 'layouts' / 'case_top'}``"
    margins = rows(tmp_path / "margins.rst")
    assert f"placement 60 +110.0 met not timed ``4_place.figures`` of {base}" in margins
    assert f"clock tree 45 +50.0 met +8.0 ``5_cts.figures`` of {base}" in margins
    assert f"global route 35 +38.0 met +9.0 ``6_grt.figures`` of {base}" in margins
    assert "sign-off 0 +27.5 met +8.5 sign-off" in margins
    assert "WNS at SS +38.0 +27.5 +10.5 25 met" in margins
    assert "no placement, clock tree or global route of its own" in " ".join(margins)
    assert any(line.startswith(f"case_top_eco ``{GOOD / 'layouts' / 'case_top_eco'}`` {base} ") for line in margins)
    capacitance = rows(tmp_path / "capacitance.rst")
    assert "all 4 2 50.0 +3.4 missed" in capacitance
    assert "clock 1 1 100.0 -3.2" in capacitance
    assert "``reset_n`` signal M6 60.0 8.00 10.00 -20.0" in capacitance
    assert "(such as ``eco_clear``)." in capacitance
    assert f"The estimate is that of {base}," in " ".join(capacitance)


def test_eco_level_counts_flops_by_its_module(tmp_path):
    result = run_tables(tmp_path, "power", "--level", "case_part", "--level", "case_top", "--level", "case_top_eco")
    assert result.returncode == 0, result.stdout + result.stderr
    power = rows(tmp_path / "power.rst")
    assert "idle over sustained (%) 13.3 25.0 24.8 at most 15" in power
    assert "ungated clock, sustained (mW) 0.350 0.450 0.460" in power
    assert "flops 3 9 10" in power
    assert "flops behind gates 3 8 9" in power
    assert "share behind gates (%) 100.0 88.9 90.0 at least 90" in power
    assert "The flops of ``case_top_eco`` include 2 copies of ``case_part``." in power


def test_eco_before_its_partition_stops(tmp_path):
    result = run_tables(tmp_path, "power", "--level", "case_top_eco", "--level", "case_part")
    assert result.returncode == 2
    assert "case_top_eco holds case_part, which must come before it" in result.stderr


def test_partition_module_of_two_levels_stops():
    netlist = GOOD / "signoff" / "case_top" / "layout" / "final.v"
    assert tables.partitions_of(netlist, "case_top", {"case_part": "case_part", "case_top": "case_top"},
                                "case_top") == {"case_part": 2}
    try:
        tables.partitions_of(netlist, "case_top", {"case_part_a": "case_part", "case_part_b": "case_part"},
                             "case_top")
    except CheckError as error:
        assert "case_part, which is the module of case_part_a and case_part_b" in str(error)
    else:
        raise AssertionError("two levels of one partition module were taken")


def test_partition_of_the_top_grade():
    netlist = GOOD / "signoff" / "case_top" / "layout" / "final.v"
    modules = {"case_part": "case_part", "case_part_1100": "case_part"}
    assert tables.partitions_of(netlist, "case_top", modules, "case_top_1100") == {"case_part_1100": 2}
    assert tables.partitions_of(netlist, "case_top", modules, "case_top") == {"case_part": 2}
    assert tables.partitions_of(netlist, "case_top", modules, "case_top_eco") == {"case_part": 2}
    assert tables.partitions_of(netlist, "case_top", modules, "case_top_1100_eco") == {"case_part_1100": 2}
    modules["case_part_compact"] = "case_part"
    assert tables.partitions_of(netlist, "case_top", modules, "case_top_compact") == {"case_part_compact": 2}
    assert tables.partitions_of(netlist, "case_top", modules, "case_top") == {"case_part": 2}
    assert tables.partitions_of(netlist, "case_top", modules, "case_top_1100_eco") == {"case_part_1100": 2}


# Compact levels beside the base ones, as in the project's build: each has
# its own stages and runs and builds the base's module. The compact
# partition leaves one flop ungated and the compact top's global route reads
# 12 ps less, so a table that took the base's figures would show it.
def compact_cases(tmp_path):
    layouts, signoff = copy_cases(tmp_path)
    designs = tmp_path / "designs"
    shutil.copytree(GOOD / "designs", designs)
    for level in ("case_part", "case_top"):
        compact = f"{level}_compact"
        shutil.copytree(layouts / level, layouts / compact)
        for stamp in (layouts / compact).glob("*.sha256"):
            stamp.write_text(stamp.read_text().replace(f"build/{level}/", f"build/{compact}/"))
        for run in (level, f"{level}.idle"):
            shutil.copytree(signoff / run, signoff / run.replace(level, compact))
            report = signoff / run.replace(level, compact) / "report.json"
            report.write_text(report.read_text().replace(f"build/{level}/", f"build/{compact}/"))
        shutil.copyfile(designs / f"{level}.json", designs / f"{compact}.json")
    netlist = signoff / "case_part_compact" / "layout" / "final.v"
    netlist.write_text(netlist.read_text().replace("\\c$_DFF_P_  (.CLK(gated_clk)", "\\c$_DFF_P_  (.CLK(clk_leaf)"))
    figures = layouts / "case_top_compact" / "6_grt.figures"
    figures.write_text(figures.read_text().replace("wns_ss_ps 38.0", "wns_ss_ps 26.0"))
    return layouts, signoff, designs


def test_compact_levels_take_their_own_stages_and_partition(tmp_path):
    layouts, signoff, designs = compact_cases(tmp_path)
    levels = ["--level", "case_part", "--level", "case_top", "--level", "case_part_compact",
              "--level", "case_top_compact"]
    result = run_tables(tmp_path / "out", "margins", "power", *levels, build=layouts, signoff=signoff,
                        designs=designs)
    assert result.returncode == 0, result.stdout + result.stderr
    power = rows(tmp_path / "out" / "power.rst")
    assert "flops 3 9 3 9" in power
    assert "flops behind gates 3 8 2 6" in power
    assert "The flops of ``case_top`` include 2 copies of ``case_part``." in power
    assert "The flops of ``case_top_compact`` include 2 copies of ``case_part_compact``." in power
    margins = rows(tmp_path / "out" / "margins.rst")
    assert "global route 35 +38.0 met +9.0 ``6_grt.figures``" in margins
    assert "global route 35 +26.0 missed +9.0 ``6_grt.figures``" in margins
    assert "no placement, clock tree or global route of its own" not in " ".join(margins)
    assert any(line.startswith(f"case_top_compact ``{layouts / 'case_top_compact'}`` none ") for line in margins)
    result = run_tables(tmp_path / "out", "capacitance", "--level", "case_part_compact", build=layouts,
                        signoff=signoff, designs=designs)
    assert result.returncode == 0, result.stdout + result.stderr
    capacitance = rows(tmp_path / "out" / "capacitance.rst")
    assert "all 4 2 50.0 +4.8 missed" in capacitance
    assert "The estimate is that of" not in " ".join(capacitance)


def test_eco_on_a_replaced_base_stops(tmp_path):
    layouts, signoff = copy_cases(tmp_path)
    (layouts / "case_top" / "final.odb").write_text("stand-in for the top's final database, routed again\n")
    result = run_tables(tmp_path / "out", "margins", "--level", "case_top_eco", build=layouts, signoff=signoff)
    assert result.returncode == 2
    assert "eco.sha256 names final.odb" in result.stderr
    assert "since replaced" in result.stderr
    assert not (tmp_path / "out" / "margins.rst").exists()


def test_eco_report_without_its_own_layout_stops(tmp_path):
    layouts, signoff = copy_cases(tmp_path)
    path = signoff / "case_top_eco" / "report.json"
    report = json.loads(path.read_text())
    del report["inputs"]["build/case_top_eco/final.def"]
    path.write_text(json.dumps(report))
    result = run_tables(tmp_path / "out", "margins", "--level", "case_top_eco", build=layouts, signoff=signoff)
    assert result.returncode == 2
    assert "names 0 final.def inputs of" in result.stderr


def test_eco_report_against_another_base_stops(tmp_path):
    layouts, signoff = copy_cases(tmp_path)
    path = signoff / "case_top_eco" / "report.json"
    report = json.loads(path.read_text())
    report["inputs"]["build/case_top/final.def"] = "0" * 64
    path.write_text(json.dumps(report))
    result = run_tables(tmp_path / "out", "power", "--level", "case_part", "--level", "case_top_eco",
                        build=layouts, signoff=signoff)
    assert result.returncode == 2
    assert "compared the ECO with another base" in result.stderr


def test_commit_of_sources(tmp_path):
    environment = {**os.environ, "GIT_AUTHOR_NAME": "case", "GIT_AUTHOR_EMAIL": "case@localhost",
                   "GIT_COMMITTER_NAME": "case", "GIT_COMMITTER_EMAIL": "case@localhost"}

    def git(*words):
        return subprocess.run(["git", "-C", str(tmp_path), *words], env=environment, check=True,
                              capture_output=True, text=True).stdout.strip()

    def commit(name, text):
        (tmp_path / name).write_text(text)
        git("add", name)
        git("commit", "-q", "-m", f"change {name}")
        return git("rev-parse", "--short=7", "HEAD")

    def digest(text):
        return hashlib.sha256(text.encode()).hexdigest()

    git("init", "-q")
    first = commit("stage.tcl", "place\n")
    second = commit("config.tcl", "density 0.6\n")
    third = commit("stage.tcl", "place again\n")
    assert tables.source_commit({"stage.tcl": digest("place\n")}, tmp_path)[0] == first
    assert tables.source_commit({"stage.tcl": digest("place\n"), "config.tcl": digest("density 0.6\n")},
                                tmp_path) == (second, "2 tracked sources, changed since")
    assert tables.source_commit({"stage.tcl": digest("place again\n"), "config.tcl": digest("density 0.6\n")},
                                tmp_path) == (third, "2 tracked sources, unchanged at HEAD")
    commit_found, note = tables.source_commit({"stage.tcl": digest("placed by hand\n")}, tmp_path)
    assert commit_found is None
    assert re.search(r"no commit holds the 1 tracked source", note)
