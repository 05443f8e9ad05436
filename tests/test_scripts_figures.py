import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def figures(*words):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "figures.py"), *map(str, words), "--level", "case"],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_slvt_share_over_the_limit_fails():
    result = figures("area", "--def", CASES / "checks_figures_slvt.def", "--lef", CASES / "checks_figures.lef")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FIGURE case slvt_share_pct 50.00" in result.stdout
    assert "FIGURE case utilization_pct 27.02" in result.stdout
    assert "MISS  case: SLVT 50.00% of 4 cells, limit 28%" in result.stdout


def test_fill_cells_are_free_area():
    result = figures("area", "--def", CASES / "checks_figures_filled.def", "--lef", CASES / "checks_figures.lef")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FIGURE case fill_um2 0.3" in result.stdout
    assert "FIGURE case utilization_pct 27.02" in result.stdout
    assert "FIGURE case slvt_share_pct 50.00" in result.stdout


def test_cut_def_stops_the_figures():
    result = figures("area", "--def", CASES / "checks_figures_cut.def", "--lef", CASES / "checks_figures.lef")
    assert result.returncode == 2
    assert "declares 7 components and lists 6" in result.stderr


def test_lvt_cell_without_its_lef_stops_the_figures():
    result = figures("area", "--def", CASES / "checks_figures_lvt.def", "--lef", CASES / "checks_figures.lef")
    assert result.returncode == 2
    assert "INVx1_ASAP7_75t_L of inverter1 is not in the LEF files" in result.stderr


def test_lvt_cell_with_the_grade_lefs_counts():
    result = figures("area", "--def", CASES / "checks_figures_lvt.def", "--lef", CASES / "checks_figures.lef",
                     "--lef", CASES / "checks_figures_lvt.lef")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE case cells 4" in result.stdout
    assert "PASS  case: SLVT 25.00% of 4 cells, limit 28%" in result.stdout


def test_gated_share_under_the_limit_fails():
    result = figures("gating", "--netlist", CASES / "checks_scan_good.v", "--top", "checks_scan")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MISS  case: 2 of 5 flops behind clock gates, 40.00%, limit 90%" in result.stdout


def test_capacitance_off_on_half_the_long_nets_fails():
    result = figures("capacitance", "--estimate", CASES / "checks_figures_estimate.spef",
                     "--extracted", CASES / "checks_figures_extracted.spef", "--def", CASES / "checks_figures_routed.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FIGURE case capacitance_nets 2" in result.stdout
    assert "MISS  case: 50.0% of 2 nets over 20 um within 10%, limit 90%" in result.stdout


def test_idle_power_over_the_limit_fails():
    result = figures("power", "--sustained", CASES / "checks_figures_power_sustained.json",
                     "--idle", CASES / "checks_figures_power_idle.json")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MISS  case: idle standard-cell power 25.00% of sustained, limit 15%" in result.stdout


def test_power_without_macro_figure_is_not_measured():
    result = figures("power", "--sustained", CASES / "checks_figures_power_sustained.json",
                     "--idle", CASES / "checks_figures_power_idle_no_macros.json")
    assert result.returncode == 2
    assert "has no macro_power_mw figure" in result.stderr


def test_power_that_does_not_add_up_stops():
    result = figures("power", "--sustained", CASES / "checks_figures_power_sustained.json",
                     "--idle", CASES / "checks_figures_power_idle_unbalanced.json")
    assert result.returncode == 2
    assert "does not add up" in result.stderr
    assert "FIGURE case idle_share_pct" not in result.stdout


def test_missing_power_report_is_not_measured():
    result = figures("power", "--sustained", CASES / "checks_figures_power_sustained.json",
                     "--idle", CASES / "no_such_report.json")
    assert result.returncode == 2
    assert "idle power not measured" in result.stderr
    assert "FIGURE case idle_share_pct" not in result.stdout


def test_idle_run_of_another_layout_is_not_compared():
    result = figures("power", "--sustained", CASES / "checks_figures_power_sustained.json",
                     "--idle", CASES / "checks_figures_power_idle_other_layout.json")
    assert result.returncode == 2
    assert "read another build/case/final.def than" in result.stderr
    assert "FIGURE case idle_share_pct" not in result.stdout


def test_global_route_far_from_signoff_fails():
    result = figures("margins", "--stages", CASES / "checks_figures_stages", "--signoff", CASES / "checks_figures_signoff.json")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "PASS  case: global route WNS 41.0 ps against a margin of 35 ps" in result.stdout
    assert "MISS  case: global-route WNS 41.0 ps against sign-off 12.0 ps, limit 25 ps" in result.stdout


def test_missing_signoff_report_is_not_measured():
    result = figures("margins", "--stages", CASES / "checks_figures_stages", "--signoff", CASES / "no_such_report.json")
    assert result.returncode == 2
    assert "sign-off WNS not measured" in result.stderr
    assert "not measured" in result.stdout


def test_drop_summed_over_the_levels_fails():
    result = figures("ir", "--report", CASES / "checks_figures_ir_top.json",
                     "--report", CASES / "checks_figures_ir_partition.json")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "PASS  case: drop on VSS summed over 2 levels 2.00%, limit 2.5%" in result.stdout
    assert "MISS  case: drop on VDD summed over 2 levels 2.65%, limit 2.5%" in result.stdout


def test_level_without_drop_is_not_measured():
    result = figures("ir", "--report", CASES / "checks_figures_ir_top.json",
                     "--report", CASES / "checks_figures_ir_not_run.json")
    assert result.returncode == 2
    assert "has no ir items" in result.stderr


def test_partition_run_that_the_top_did_not_place_stops_the_sum():
    result = figures("ir", "--report", CASES / "checks_figures_ir_top.json",
                     "--report", CASES / "checks_figures_ir_other_partition.json")
    assert result.returncode == 2
    assert "is not a run of a partition of" in result.stderr
    assert "the top's run did not read build/case_other_partition/final.gds" in result.stderr
    assert "FIGURE case ir_drop_sum_VDD_pct" not in result.stdout


def test_partition_run_of_another_layout_stops_the_sum():
    result = figures("ir", "--report", CASES / "checks_figures_ir_top.json",
                     "--report", CASES / "checks_figures_ir_rebuilt_partition.json")
    assert result.returncode == 2
    assert "build/case_partition/final.gds differs from the one the top's run read" in result.stderr


def test_top_whose_partitions_drew_no_power_of_their_own_stops_the_sum():
    result = figures("ir", "--report", CASES / "checks_figures_ir_top_levels_failed.json",
                     "--report", CASES / "checks_figures_ir_partition.json")
    assert result.returncode == 2
    assert "the levels check of" in result.stderr
    assert "is 'fail'" in result.stderr


def test_spare_area_beside_the_starting_utilization():
    result = figures("area", "--def", CASES / "checks_figures_spares.def", "--lef", CASES / "checks_figures.lef",
                     "--spares", f"{CASES / 'checks_figures_spares.txt'}:{CASES / 'checks_figures_spares_used.txt'}",
                     "--start", CASES / "checks_figures_spares_start.figures")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE case spare_um2 0.09" in result.stdout
    assert "FIGURE case used_spare_cells 1" in result.stdout
    assert "FIGURE case unused_spare_um2 0.04" in result.stdout
    assert "FIGURE case start_utilization_pct 51.11" in result.stdout
    assert "FIGURE case start_utilization_with_spares_pct 52.73" in result.stdout


def test_unlisted_spare_in_the_layout_stops_the_figures():
    result = figures("area", "--def", CASES / "checks_figures_spares_stray.def", "--lef", CASES / "checks_figures.lef",
                     "--spares", CASES / "checks_figures_spares.txt")
    assert result.returncode == 2
    assert "holds 1 cells named as spares that the list lacks, such as eco_spare_g01_inv0" in result.stderr


def test_spare_list_of_another_layout_stops_the_figures():
    result = figures("area", "--def", CASES / "checks_figures_slvt.def", "--lef", CASES / "checks_figures.lef",
                     "--spares", CASES / "checks_figures_spares.txt")
    assert result.returncode == 2
    assert "the spare list names eco_spare_g00_inv0, which is not in" in result.stderr


def test_gated_share_with_and_without_spares():
    result = figures("gating", "--netlist", CASES / "checks_scan_spares.v", "--top", "checks_scan",
                     "--spares", CASES / "checks_scan_spares.txt")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FIGURE case spare_gated_flops 2" in result.stdout
    assert "MISS  case: 4 of 7 flops behind clock gates, 57.14%, limit 90%" in result.stdout
    assert "MISS  case: without the 2 spare flops 2 of 5 flops behind clock gates, 40.00%, limit 90%" in result.stdout


def test_gating_with_a_spare_list_of_another_netlist_stops():
    result = figures("gating", "--netlist", CASES / "checks_scan_good.v", "--top", "checks_scan",
                     "--spares", CASES / "checks_scan_spares.txt")
    assert result.returncode == 2
    assert "the spare list names eco_spare_g00_icg, which is not in" in result.stderr


def spare_power(idle):
    return figures("power", "--sustained", CASES / "checks_figures_spares" / "sustained" / "report.json",
                   "--idle", CASES / idle / "report.json", "--spares", CASES / "checks_figures_spares_power.txt",
                   "--liberty", CASES / "checks_figures_spares.lib")


# the spares' own rows give 2.01 uW, the buffer that feeds a spare gate alone
# 3 uW, and their pins take 3 of the 9 fF on the leaf net of the buffer that
# switches 9 uW
def test_spare_share_of_idle_power():
    result = spare_power("checks_figures_spares/idle")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE case idle_spare_feeder_uw 3.00" in result.stdout
    assert "FIGURE case idle_spare_pin_load_uw 3.00" in result.stdout
    assert "FIGURE case idle_spare_power_uw 8.01" in result.stdout
    assert "FIGURE case idle_spare_share_pct 8.01" in result.stdout
    assert "FIGURE case idle_share_without_spares_pct 9.27" in result.stdout


def test_idle_run_without_a_spare_stops_the_spare_share():
    result = spare_power("checks_figures_spares_missing_row")
    assert result.returncode == 2
    assert "has no power of the spare eco_spare_g01_icg" in result.stderr
    assert "FIGURE case idle_share_without_spares_pct" not in result.stdout


def floorplan(*words, configs=("checks_figures_base_config.tcl", "checks_figures_compact_config.tcl")):
    options = [word for name in configs for word in ("--config", CASES / name)]
    return figures("floorplan", *words, *options)


def test_compact_starting_utilization_passes():
    result = floorplan("--def", CASES / "checks_figures_top.def", "--start", CASES / "checks_figures_start_65.figures")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  case: starting utilization 65.00% against 65% within 0.5 points" in result.stdout


def test_base_starting_utilization_misses_the_compact_target():
    result = floorplan("--def", CASES / "checks_figures_top.def", "--start", CASES / "checks_figures_start_54.figures")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MISS  case: starting utilization 54.00% against 65% within 0.5 points" in result.stdout


def test_base_settings_keep_the_base_target():
    result = floorplan("--def", CASES / "checks_figures_top.def", "--start", CASES / "checks_figures_start_54.figures",
                       configs=("checks_figures_base_config.tcl",))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  case: starting utilization 54.00% against 54% within 0.5 points" in result.stdout


def test_settings_without_a_tolerance_stop_the_floorplan():
    result = floorplan("--def", CASES / "checks_figures_top.def", "--start", CASES / "checks_figures_start_65.figures",
                       configs=("checks_figures_compact_config.tcl",))
    assert result.returncode == 2
    assert "no flow setting utilization_tolerance in" in result.stderr


def test_top_channels_and_outline_within_the_settings():
    result = floorplan("--def", CASES / "checks_figures_top.def", "--lef", CASES / "checks_figures_partition.lef",
                       "--partition", "checks_partition")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE case die_um2 600.0" in result.stdout
    assert "PASS  case: die 30.000 x 20.000 um is 1.5000:1, 0.00% from 1.5:1, limit 0.5%" in result.stdout
    assert "PASS  case: centre south channel 4.000 um, limit 12 um" in result.stdout


def test_wide_centre_channel_fails():
    result = floorplan("--def", CASES / "checks_figures_top_wide.def", "--lef", CASES / "checks_figures_partition.lef",
                       "--partition", "checks_partition")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MISS  case: centre north channel 17.000 um, limit 12 um" in result.stdout
    assert "PASS  case: north channel 6.000 um, limit 12 um" in result.stdout


def test_die_off_its_aspect_fails(tmp_path):
    design = tmp_path / "short.def"
    design.write_text((CASES / "checks_figures_top.def").read_text().replace("( 30000 20000 )", "( 30000 19800 )"))
    result = floorplan("--def", design, "--lef", CASES / "checks_figures_partition.lef", "--partition", "checks_partition")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MISS  case: die 30.000 x 19.800 um is 1.5152:1, 1.01% from 1.5:1, limit 0.5%" in result.stdout


def test_top_without_its_four_partitions_stops():
    result = floorplan("--def", CASES / "checks_figures_slvt.def", "--lef", CASES / "checks_figures.lef",
                       "--lef", CASES / "checks_figures_partition.lef", "--partition", "checks_partition")
    assert result.returncode == 2
    assert "holds 0 instances of checks_partition, not 4" in result.stderr


def test_rail_with_too_few_feed_points_fails():
    result = figures("feeds", "--sources", CASES / "checks_figures_feeds.toml", "--def", CASES / "checks_figures_top.def",
                     "--config", CASES / "checks_figures_base_config.tcl", "--config", CASES / "checks_figures_compact_config.tcl")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "PASS  case: VDD fed at 4 of 5 points on M9 wires of its own net, least 4" in result.stdout
    assert "VDD point (5.000, 25.000) outside the die" in result.stdout
    assert "VSS point (15.000, 13.000) on no M9 wire of VSS" in result.stdout
    assert "VSS point (20.000, 3.000) given twice" in result.stdout
    assert "MISS  case: VSS fed at 2 of 4 points on M9 wires of its own net, least 4" in result.stdout


def test_feed_points_without_a_least_count_stop():
    result = figures("feeds", "--sources", CASES / "checks_figures_feeds.toml", "--def", CASES / "checks_figures_top.def",
                     "--config", CASES / "checks_figures_base_config.tcl")
    assert result.returncode == 2
    assert "no flow setting feed_points_least in" in result.stderr
